# A round of the top's closing loop (flow/close_loop.sh) after its second
# ECO round. It repairs only what the last check of the routed wires left
# open, and the nets at the router's violations lose their wires and take
# guides of their own (flow/release_drc.tcl). New cells may move in
# legalization; the cells of the start keep their places.
source [file join [file dirname [file dirname [file normalize [info script]]]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/eco.tcl
source $flow_dir/release_drc.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl
source $flow_dir/$block_name/eco.tcl
source $flow_dir/$block_name/eco2.tcl

# the shared repair and close, over the first round's wrappers
source $flow_dir/eco.tcl
rename eco_close eco_close_shared
proc eco_close {args} {
  adopt_fenced_cells
  eco_close_shared {*}$args
}

set stage $::env(STAGE)
eco_open $::env(START_ODB) $::env(START_SPEF)
report_stage ${stage}_unrepaired
report_hold ${stage}_unrepaired

set file [open $::env(CHECK)]
set check [read $file]
close $file
foreach key {verdict setup_ps hold_ps slew_pins capacitance_violations drc_violations drc_report} {
  if {![dict exists $check $key]} {
    error "eco: no $key in $::env(CHECK)"
  }
}
if {[dict get $check verdict] ne "open"} {
  error "eco: $stage follows a check that is not open"
}

# repair
set steps {}
if {[llength [dict get $check slew_pins]] || [dict get $check capacitance_violations]} {
  lappend steps design
}
if {[dict get $check setup_ps] < 0} {
  lappend steps setup
}
if {[dict get $check hold_ps] < 0} {
  lappend steps hold
}
puts "eco: $stage repairs: [expr {[llength $steps] ? $steps : "none"}]"
if {[llength [dict get $check slew_pins]]} {
  eco_round2_prepare
}
if {[llength $steps]} {
  set ::eco_steps $steps
  eco_repair 0
}

# nets at the router's violations
set released [release_routing_violations [dict get $check drc_report]]
if {[dict get $check drc_violations] > 0 && !$released} {
  error "eco: [dict get $check drc_violations] router violations name no signal net"
}

eco_close 0
guide_released_nets
if {![llength $steps] && !$released} {
  error "eco: $stage changed nothing, and the check before it is open"
}

report_stage $stage
report_hold $stage
save_stage ${stage}_edit
