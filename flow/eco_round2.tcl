# The second ECO round, on the first round's routed database extracted
# again. The first round times the cells and nets that it adds on
# estimated wires, and in run 015 two hold endpoints behind one of its
# clock-leaf buffers (-8.4 ps at FF) and two slew pins on repeater inputs
# (0.337 ns at SS) met sign-off's extraction only. This round repairs slew,
# setup and hold on the extracted wires of every net, new ones included.
# The block's first-round edits (tie cells, clock-leaf buffers, straight
# guides at the router's violations) are not made again: its new cells
# join their fences, and nothing else of the block's eco.tcl changes the
# round. The block's eco2.tcl, where there is one, has a step of its own
# ahead of the repair, eco_round2_prepare. After the kit update, sizing keeps each cell's footprint and no
# cell of the start moves, as in the update's first round.
source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/eco.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl
source $flow_dir/$block_name/eco.tcl
# the shared repair and close again, over the block's first-round wrappers
source $flow_dir/eco.tcl
set own [file join $flow_dir $block_name eco2.tcl]
if {[file exists $own]} {
  source $own
}
if {[info procs adopt_fenced_cells] ne ""} {
  rename eco_close eco_close_shared
  proc eco_close {args} {
    adopt_fenced_cells
    eco_close_shared {*}$args
  }
}

eco_open $build/eco1.odb $build/eco1.spef
report_stage eco2_unrepaired
report_hold eco2_unrepaired

if {[info procs eco_round2_prepare] ne ""} {
  eco_round2_prepare
}
set keep [info exists ::env(KIT)]
eco_repair $keep
eco_close $keep

report_stage eco2
report_hold eco2
save_stage eco2_edit
