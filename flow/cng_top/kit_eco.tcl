# The kit update's ECO of the top, in two rounds (ROUND 1 or 2), in place of
# flow/kit_eco.tcl. The top's first-round wrappers of eco.tcl give each tie
# load a new tie cell and split far clock leaves, which removes and moves
# cells of the signed database, so the shared repair and close stand in for
# them. At the update's 8% more capacitance, segments of the planned
# repeaters that sizing already took to the ladder's top still reach 0.318
# to 0.33 ns of slew at SS, and a repeater cannot grow in place, so such a
# segment takes a buffer halfway along it.
source [file join [file dirname [file dirname [file normalize [info script]]]] lib.tcl]
source $flow_dir/late.tcl
source $flow_dir/eco.tcl
source $flow_dir/kit_swap.tcl
source $flow_dir/$block_name/setup.tcl
source $flow_dir/$block_name/backend.tcl
source $flow_dir/$block_name/eco.tcl
source $flow_dir/$block_name/eco2.tcl
source $flow_dir/eco.tcl
rename eco_close eco_close_shared
proc eco_close {args} {
  adopt_fenced_cells
  eco_close_shared {*}$args
}

proc split_slow_segments {target_ps cell} {
  set block [ord::get_db_block]
  set count 0
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $target_ps} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set from [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set to [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$from eq "NULL" || $to eq "NULL" || [$from getPlacementStatus] ne "FIRM"} continue
    lassign [$from getLocation] from_x from_y
    set to_pin [$to findITerm [get_property $pin lib_pin_name]]
    lassign [$to_pin getAvgXY] found to_x to_y
    set name segment_split_$count
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin -buffer_name $name -net_name ${name}_net
    foreach iterm [[$to_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    $inst setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
    $inst setPlacementStatus PLACED
    puts "eco: [$inst getName] halfway to [get_full_name $pin], at [format %.1f $slew] ps"
    incr count
  }
  puts "eco: $count slow segments split"
}

# A placement buffer whose load is slow takes the next size of the second
# round's ladder (flow/cng_top/eco2.tcl), as before the update: in run 017
# repair_design left place1202 (BUFx2) at 0.438 ns on a 74 um wire, which
# sign-off found. The planned repeaters are held LOCKED meanwhile, since
# they keep size and place (their segments are split above). It runs after
# the repair, so that a size that no longer fits goes back in eco_close.
proc upsize_slow_placed_drivers {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  eco_round2_prepare
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
}

set round $::env(ROUND)
if {$round == 1} {
  eco_open $::env(SIGNED) $build/signed.spef
} else {
  eco_open $build/eco1.odb $build/eco1.spef
}
report_stage kit${round}_unrepaired
report_hold kit${round}_unrepaired

if {$round == 1} {
  swap_banned_cells $::env(KIT)/banned.txt
}
# 95% of the libraries' max_transition of 0.32 ns
split_slow_segments [expr {0.95 * 320.0}] BUFx4f_ASAP7_75t_L
eco_repair 1
upsize_slow_placed_drivers
eco_close 1

report_stage kit$round
report_hold kit$round
report_vt_mix $build/kit$round.cells.rpt
save_stage [expr {$round == 1 ? "eco_edit" : "eco2_edit"}]
