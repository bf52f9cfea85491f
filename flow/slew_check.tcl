# Slew on a routed database's extracted wires (ODB, SPEF), read in a session
# of its own after an ECO round's routing: no round judges the wires that
# its own routing lays. Fails on any pin over its limit (the libraries' or
# the constraints'), on parasitics that miss a driver, and on no limit at
# all; prints the pins over the rounds' target as notes.
source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl

load_libraries
read_db [file join $build $::env(ODB)]
set ::clock_tree_built 1
read_constraints func
read_spef [file join $build $::env(SPEF)]

# A driver without parasitics counts only where its net has a load: the
# clock tree's dummy loads (clkload*) drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "slew: no count of unannotated drivers in: $annotation"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
puts "slew: $listed drivers without parasitics, [llength $unannotated] of them with loads"
if {[llength $unannotated] > 0} {
  error "slew: drivers with loads and no parasitics in [file tail $::env(SPEF)]: [lrange $unannotated 0 9]"
}
if {[sta::max_slew_check_limit] >= 1e30} {
  error "slew: no slew limit is set"
}

set target [expr {0.95 * 320.0}]
set near 0
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  set slew [get_property $pin slew_max]
  if {$slew > $target} {
    puts "slew: note: [get_full_name $pin] at [format %.1f $slew] ps, over the target of [format %.1f $target] ps"
    incr near
  }
}
set count [sta::max_slew_violation_count]
puts "slew: $count pins over their limit, $near over the target, worst slack [format %.1f [sta::max_slew_check_slack]] ps"
if {$count > 0} {
  report_check_types -max_slew -violators -digits 1
  error "slew: $count pins over their limit in [file tail $::env(ODB)]"
}
