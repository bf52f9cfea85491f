# One buffer of the partition becomes the banned buffer, the last name of
# the banned list.
read_db $::env(ODB)
set file [open $::env(BANNED)]
set banned [split [string trim [read $file]] \n]
close $file
set target [[ord::get_db] findMaster [lindex $banned end]]

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match BUFx*_ASAP7_75t_* $master] && $master ni $banned} {
    $inst swapMaster $target
    puts "damaged: [$inst getName] from $master to [$target getName]"
    break
  }
}
write_db $::env(OUT)
