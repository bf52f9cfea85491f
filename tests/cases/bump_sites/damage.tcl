# VDD's M9 straps between x = 100 and 140 um lose their shapes, so the pads
# of the middle column over them land on too few straps.
set dbu [$block getDbUnitsPerMicron]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    if {[$box xMin] > 100 * $dbu && [$box xMax] < 140 * $dbu} {
      odb::dbSBox_destroy $box
    }
  }
}
