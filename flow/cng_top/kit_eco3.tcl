# The kit update's third ECO round at the top, on the second round's routed
# database extracted again. Each round judged slew on the wires it started
# from, and none on the wires of its own routing: in run 018 the second
# round sized up repeater_1626 (BUFx8 to BUFx10), the router laid its net
# again beside the 95.6 um segment from repeater_1492 to repeater_1491, the
# segment's coupling rose by 3.7 fF, and sign-off read 0.3224 ns at
# repeater_1491/A at SS, over the libraries' 0.32 ns. This round splits each
# planned segment, and sizes up each placement buffer, whose load is over
# the rounds' target on the routed wires, with the first two rounds' steps.
# It repairs nothing else, so that the fewest nets route again, and
# flow/slew_check.tcl reads its routed result.
#
# The steps' procedures stand in flow/cng_top/kit_eco.tcl, ahead of its
# body, whose first line reads ROUND. That file is sourced here with ROUND
# unset, and stops there. Moving the procedures to a file of their own would
# change the first two rounds' script, and with it their stamps, and rebuild
# both rounds (about 110 minutes) for the same result.
source [file join [file dirname [file dirname [file normalize [info script]]]] lib.tcl]
unset -nocomplain ::env(ROUND)
if {![catch {source $flow_dir/$block_name/kit_eco.tcl} message]} {
  error "eco: kit_eco.tcl ran its body without ROUND"
}
if {$message ne {can't read "::env(ROUND)": no such variable}} {
  error "eco: kit_eco.tcl stopped on: $message"
}
foreach name {split_slow_segments upsize_slow_placed_drivers eco_open eco_close} {
  if {[info procs $name] eq ""} {
    error "eco: kit_eco.tcl defined no $name"
  }
}

eco_open $build/eco2.odb $build/eco2.spef
report_stage kit3_unrepaired
report_hold kit3_unrepaired

# No repair runs, so a resized cell that no longer fits takes back its size
# from the start of the round.
set ::eco_sizes $::eco_cells
# 95% of the libraries' max_transition of 0.32 ns, as in the first two rounds
split_slow_segments [expr {0.95 * 320.0}] BUFx4f_ASAP7_75t_L
upsize_slow_placed_drivers
eco_close 1

report_stage kit3
report_hold kit3
report_vt_mix $build/kit3.cells.rpt
save_stage eco3_edit
