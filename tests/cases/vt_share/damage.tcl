# every LVT cell of the partition becomes its SLVT twin
foreach inst [$block getInsts] {
  if {[regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
