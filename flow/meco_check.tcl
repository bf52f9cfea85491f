# Setup at the slow corner and hold at the fast one on the metal-only ECO's
# extracted wires, with the detailed router's violations. Fails on any miss.
source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl

set drc_report [file join $build meco.drc.rpt]
if {![file exists $drc_report]} {
  error "meco: no detailed routing report $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file

load_libraries
read_db [file join $build $::env(ODB)]
set ::clock_tree_built 1
read_constraints func
read_spef [file join $build $::env(SPEF)]

set setup [sta::worst_slack -max -scene slow]
set hold [sta::worst_slack -min -scene fast]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/meco.paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build/meco.hold.rpt

# slack at each load of the touched nets
set file [open $build/meco.nets]
set names [split [string trim [read $file]] "\n"]
close $file
set pins {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets -quiet [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$net eq ""} {
    error "meco: the timer has no net $name"
  }
  lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==input"]
}
proc slack_text {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.1f $value]
  }
  return $value
}
set file [open $build/meco.touched.rpt w]
foreach pin $pins {
  puts $file [format "%-70s setup %10s ps  hold %10s ps" [get_full_name $pin] \
    [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
}
close $file

# The stage's extraction reads a few paths of the start below sign-off's
# (the partition's port_index budget at -2.2 ps against +15.7 ps signed,
# run 020), so the whole layout is held to the start's figures, which the
# log gives to 0.1 ps, and every load of a touched net to zero.
set file [open $build/slack.log]
set text [read $file]
close $file
if {![regexp {meco: start setup ([-+.0-9]+) ps at the slow corner, hold ([-+.0-9]+) ps} $text -> start_setup start_hold]} {
  error "meco: no start figures in $build/slack.log"
}
set missed 0
foreach pin $pins {
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < 0} {
      puts "meco: [get_full_name $pin] misses by [format %.1f $slack] ps ($property)"
      incr missed
    }
  }
}
puts [format "meco: setup %+.1f ps at the slow corner (start %+.1f), hold %+.1f ps at the fast corner (start %+.1f), %d missing loads of touched nets, %d routing violations" \
  $setup $start_setup $hold $start_hold $missed $violations]
if {$setup < min(0.0, $start_setup) - 0.1 || $hold < min(0.0, $start_hold) - 0.1 || $missed > 0 || $violations > 0} {
  error "meco: the ECO misses timing or routes with violations"
}
