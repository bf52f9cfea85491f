# The kit update as an ECO on a level's signed database: every banned cell
# is swapped for permitted cells of the same function, then slew, setup and
# hold are repaired on wires extracted with the new capacitance. The
# outline, pins and macros stay where they are, and so does every other
# cell of the signed database: sizing keeps each cell's footprint.
source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/eco.tcl
source $flow_dir/kit_swap.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl
source $flow_dir/$block_name/eco.tcl

# Rebuffering reads the incremental global routes, which a detail-routed
# start does not carry for every net: on the partition with spares (run 020)
# setup repair stopped with RSZ-0074, a route found to 1 of 2 pins. Sizing
# keeps each cell's footprint here, so setup repair sizes and swaps pins
# and inserts no buffer.
rename repair_timing rsz_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffering
  }
  rsz_repair_timing {*}$args
}

eco_open $::env(SIGNED) $build/signed.spef
report_stage kit_unrepaired
report_hold kit_unrepaired

swap_banned_cells $::env(KIT)/banned.txt
eco_repair 1
eco_close 1

report_stage kit
report_hold kit
report_vt_mix $build/kit.cells.rpt
save_stage eco_edit
