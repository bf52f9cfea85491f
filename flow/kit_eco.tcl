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

# The kit's fast corner reads hold up to 1.5 ps worse than the signed
# database: on the partition with spares (run 020) 226 endpoints fell under
# the build's 10 ps, and repairing them all back to 10 ps put 217 buffers
# into the routed partition, whose incremental global route then overflowed
# (GRT-0116). Sign-off read the margin-6 partition's worst hold 6.1 ps below
# the stage's own figure (run 020), so the kit update repairs to 8 ps.
set eco_hold_margin [expr {min($eco_hold_margin, 8)}]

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

# The incremental global route after the hold repair overflowed on the
# partition with spares (GRT-0116, run 020), over wires that the signed
# database keeps. The overflow is reported and left to the detailed router,
# whose violations the stage counts.
rename global_route grt_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion -congestion_report_file $::build/kit.congestion.rpt
  }
  grt_global_route {*}$args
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
