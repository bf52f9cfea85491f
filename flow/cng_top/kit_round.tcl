source [file join [file dirname [file dirname [file normalize [info script]]]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/eco.tcl
source $flow_dir/kit_swap.tcl
source $flow_dir/release_drc.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl
source $flow_dir/$block_name/eco.tcl
source $flow_dir/$block_name/eco2.tcl
source $flow_dir/$block_name/kit_steps.tcl

# The top's own ECO wrappers give each tie load a new tie cell and split far
# clock leaves, which removes and moves signed cells, so the shared repair
# and close stand in for them.
source $flow_dir/eco.tcl
rename eco_close eco_close_shared
proc eco_close {args} {
  adopt_fenced_cells
  eco_close_shared {*}$args
}

set round $::env(ROUND)
eco_open $::env(START_ODB) $::env(START_SPEF)
report_stage kit${round}_unrepaired
report_hold kit${round}_unrepaired

# what the last check left open
if {$round > 1} {
  set file [open $::env(CHECK)]
  set check [read $file]
  close $file
  foreach key {verdict setup_ps hold_ps slew_pins capacitance_violations drc_report} {
    if {![dict exists $check $key]} {
      error "eco: no $key in $::env(CHECK)"
    }
  }
  if {[dict get $check verdict] ne "open"} {
    error "eco: round $round follows a check that is not open"
  }
}

# A later round may run no repair, so a resized cell that no longer fits
# takes back its size from the start of the round.
set ::eco_sizes $::eco_cells
if {$round == 1} {
  swap_banned_cells $::env(KIT)/banned.txt
}

# 95% of the libraries' max_transition of 0.32 ns
set split [split_slow_segments [expr {0.95 * 320.0}] BUFx4f_ASAP7_75t_L]
# groups of at most 48 loads: place1253's 170 take four buffers at the
# ladder's top
lappend split {*}[split_wide_nets [expr {0.95 * 320.0}] BUFx12f_ASAP7_75t_L 48]

# The first round repairs slew, setup and hold. A later round repairs only
# what the check left open, so that the fewest nets route again: a slew pin
# goes to repair_design only when no split reached it.
if {$round == 1} {
  set steps $::eco_steps
} else {
  set steps {}
  set missed {}
  foreach pin [dict get $check slew_pins] {
    if {$pin ni $split} {
      lappend missed $pin
    }
  }
  if {[llength $missed] || [dict get $check capacitance_violations]} {
    lappend steps design
  }
  if {[dict get $check setup_ps] < 0} {
    lappend steps setup
  }
  if {[dict get $check hold_ps] < 0} {
    lappend steps hold
  }
}
puts "eco: round $round repairs: [expr {[llength $steps] ? $steps : "none"}]"
if {[llength $steps]} {
  set ::eco_steps $steps
  eco_repair 1
}

upsize_slow_placed_drivers
set released 0
if {$round > 1} {
  set released [release_routing_violations [dict get $check drc_report]]
}
eco_close 1
guide_released_nets

if {$round > 1 && !$released && [cell_states] eq $::eco_cells} {
  error "eco: round $round changed no cell, and the check before it is open"
}

report_stage kit$round
report_hold kit$round
report_vt_mix $build/kit$round.cells.rpt
save_stage $::env(STAGE)_edit
