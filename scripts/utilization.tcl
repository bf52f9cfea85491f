# usage: openroad -no_init -exit scripts/utilization.tcl, with ODB set to the partition's database
# The core is sized for 54% at placement, and the clock tree and hold repair
# then add cells in the same outline (about two points for 5,844 flops, an
# estimate), so the final database is held one point wider than the placed
# one in the floorplan check.
set target_pct 54.0
set tolerance_pct 3.0

if {![file readable $::env(ODB)]} {
  puts "UTILIZATION FAIL: missing $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# cells, taps and macros, fill and decap aside
set area {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {[string match TAPCELL* $name]} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    dict set area cells [expr {[dict get $area cells] + $size}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [tcl::mathop::+ {*}[dict values $area]]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
  [dict get $area cells] [dict get $area taps] [dict get $area macros] $core_area]

set figure [format "%s %.1f%% against %.0f%% +- %.0f points" [$block getName] $utilization $target_pct $tolerance_pct]
if {abs($utilization - $target_pct) > $tolerance_pct} {
  puts "UTILIZATION FAIL: $figure"
  exit 1
}
puts "UTILIZATION PASS: $figure"
