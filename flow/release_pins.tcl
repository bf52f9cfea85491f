# The nets of pins that the detailed router found no access point to lose
# their wires, and route again from their guides.
set build $::env(BUILD)
read_db $build/$::env(ODB)
set block [ord::get_db_block]
# the router prints names with escaped brackets, which a Tcl list would
# unescape
foreach pin [regexp -all -inline {\S+} $::env(PINS)] {
  set index [string last / $pin]
  set inst_name [string range $pin 0 [expr {$index - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "release: no instance $inst_name"
  }
  set net [[$inst findITerm [string range $pin [expr {$index + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "release: [$net getName] at $pin"
  }
}
write_db $build/$::env(ODB)
