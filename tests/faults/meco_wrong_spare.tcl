set folder build/$::env(LEVEL)
set file [open $folder/connections.txt]
set found ""
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] ne "gate"} continue
  foreach word [lrange $line 2 end] {
    if {[regexp {^(\w+)=(pin|port):} $word -> pin]} {
      set found [list [lindex $line 1] $pin]
      break
    }
  }
  if {$found ne ""} break
}
close $file
if {$found eq ""} {
  error "no spare gate input in $folder/connections.txt"
}
lassign $found spare pin
read_db $folder/final.odb
set block [ord::get_db_block]
set inst [$block findInst $spare]
regexp {^(spare_\d+)_} $spare -> cluster
set tie [$block findNet ${cluster}_low]
if {$inst eq "NULL" || $tie eq "NULL"} {
  error "no spare $spare or tie net ${cluster}_low"
}
set iterm [$inst findITerm $pin]
$inst setDoNotTouch 0
$tie setDoNotTouch 0
puts "fault: $spare/$pin moves from [[$iterm getNet] getName] to [$tie getName]"
$iterm disconnect
$iterm connect $tie
write_db $folder/final.odb
