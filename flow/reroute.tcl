# The detailed router on an edited routed database, in a session of its own:
# run in the session that had read the constraints and parasitics and made
# the edits, it counted some 650,000 violations on a routed partition that
# had none, and none in a session that only read the database. Nets without
# wires route on their guides, and the router keeps the other wires unless
# a violation makes it move them.
source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl

load_libraries
read_db $build/$::env(ODB)
set_wire_parasitics
# the wires that the round kept, by the size of their encoding
proc wire_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    dict set states [$net getName] [list [$wire length] [$wire count]]
  }
  return $states
}

set kept [wire_states]
detailed_route -output_drc $build/$::env(STAGE).drc.rpt -droute_end_iter 64 -verbose 1
set moved 0
dict for {name state} [wire_states] {
  if {[dict exists $kept $name] && [dict get $kept $name] ne $state} {
    incr moved
  }
}
puts "reroute: $moved of [dict size $kept] kept wires changed by the router"
check_antennas -report_file $build/$::env(STAGE).antenna.rpt
save_stage routed
