# Setup slack of every signal net of the start database (ODB, SPEF), as the
# worst over its loads, for the mapping to tap each signal where its loads
# can best carry one more. Also the start's own setup and hold, to set the
# stage's result beside.
source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl

load_libraries
read_db [file join $build $::env(ODB)]
set ::clock_tree_built 1
read_constraints func
read_spef [file join $build $::env(SPEF)]

set file [open $::env(OUT) w]
set count 0
foreach net [get_nets *] {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    puts $file "[get_full_name $net] [format %.1f $worst]"
    incr count
  }
}
close $file
puts [format "meco: start setup %+.1f ps at the slow corner, hold %+.1f ps at the fast corner, %d nets with slack" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] $count]
