set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / $::dbu}]
}

proc pin_xy {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  return [list [to_microns $x] [to_microns $y]]
}

# partitions, north to south
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] yMax] $inst]
  }
}
set partitions [lmap entry [lsort -integer -decreasing -index 0 $partitions] {lindex $entry 1}]

# H-tree nodes
# A leaf lies midway between the clock pins of a pair, which face one
# channel, and every node above lies midway between its two children. The
# wire from the root to every partition pin is then equally long.
set leaves {}
foreach {north south} $partitions {
  set north_y [lindex [pin_xy $north core_clk] 1]
  set south_y [lindex [pin_xy $south core_clk] 1]
  if {$north_y - $south_y > 12.0} {
    error "[$north getName] and [$south getName] do not face one channel"
  }
  lappend leaves [expr {($north_y + $south_y) / 2}]
}
set levels [list $leaves]
while {[llength [lindex $levels 0]] > 1} {
  set upper {}
  foreach {north south} [lindex $levels 0] {
    lappend upper [expr {($north + $south) / 2}]
  }
  set levels [linsert $levels 0 $upper]
}

foreach level $levels {
  foreach y $level {
    foreach inst $partitions {
      set box [$inst getBBox]
      if {[to_dbu $y] > [$box yMin] - [to_dbu $row_height] && [to_dbu $y] < [$box yMax] + [to_dbu $row_height]} {
        error [format "clock node at y = %.3f lies on [$inst getName]" $y]
      }
    }
  }
}

set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]
set hub_x [to_microns [expr {([$hub_box xMin] + [$hub_box xMax]) / 2}]]
set hub_y [to_microns [expr {([$hub_box yMin] + [$hub_box yMax]) / 2}]]
if {abs([lindex $levels 0 0] - $hub_y) > 1.0} {
  error [format "root at y = %.3f is off the hub centre at %.3f" [lindex $levels 0 0] $hub_y]
}

# M7 straps
# A trunk keeps clear of every M7 strap between its top and bottom leaves,
# those of the channels and those over the partitions.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend straps [list [to_microns [$box xMin]] [to_microns [$box xMax]] \
        [to_microns [$box yMin]] [to_microns [$box yMax]]]
    }
  }
}

proc free_column {x low high taken} {
  set clearance 0.5
  set separation 2.0
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x - $step * $::site_width}] [expr {$x + $step * $::site_width}]] {
      set free 1
      foreach strap $::straps {
        lassign $strap left right bottom top
        if {$top < $low || $bottom > $high} continue
        if {$candidate > $left - $clearance && $candidate < $right + $clearance} {
          set free 0
        }
      }
      foreach other $taken {
        if {abs($candidate - $other) < $separation} {
          set free 0
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  error [format "no free M7 column near x = %.3f" $x]
}

proc place_buffer {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  set site [to_dbu $::site_width]
  set row [to_dbu $::row_height]
  $inst setLocation [expr {round(([to_dbu $x] - [$master getWidth] / 2.0) / $site) * $site}] \
    [expr {round(([to_dbu $y] - $row / 2.0) / $row) * $row}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# trunks
# Each trunk has a buffer at its port, the root at the hub centre, one
# buffer in each channel between pairs and one in each pair channel. The
# hub's tap hangs from the root's net at the hub centre, so the hub and the
# partitions share the root and its slope.
set trunk_cells {
  core_clk {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  ring_clk {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}
set tap_cell BUFx12f_ASAP7_75t_L

set core_left [to_microns [[$block getCoreArea] xMin]]
set columns {}
set trunk_insts {}
set taps {}
dict for {clock cells} $trunk_cells {
  set port_net [$block findNet $clock]
  set pin_x [lindex [pin_xy [lindex $partitions 0] $clock] 0]
  set x [free_column $pin_x [lindex $levels end end] [lindex $levels end 0] $columns]
  lappend columns $x
  puts [format "clock: %s trunk at x = %.3f, partition pins at x = %.3f" $clock $x $pin_x]

  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
    $iterm disconnect
  }

  set port_y [to_microns [[[$block findBTerm $clock] getBBox] yMin]]
  set buffer [place_buffer ${clock}_port [lindex $cells 0] [expr {$core_left + 1.0}] $port_y]
  [$buffer findITerm A] connect $port_net
  lappend trunk_insts $buffer

  set inputs [list [drive $buffer ${clock}_port]]
  set depth 0
  foreach level $levels cell [lrange $cells 1 end] {
    set outputs {}
    foreach y $level input $inputs {
      set name ${clock}_trunk_${depth}_[expr {[llength $outputs] / 2}]
      set buffer [place_buffer $name $cell $x $y]
      [$buffer findITerm A] connect $input
      set net [drive $buffer $name]
      lappend trunk_insts $buffer
      lappend outputs $net $net
    }
    set inputs $outputs
    incr depth
  }
  foreach inst $partitions net $inputs {
    [$inst findITerm $clock] connect $net
  }

  # hub tap at the hub centre
  set tap [place_buffer ${clock}_hub $tap_cell $hub_x $hub_y]
  [$tap findITerm A] connect [$block findNet ${clock}_trunk_0_0]
  set net [drive $tap ${clock}_hub]
  foreach iterm $sinks {
    $iterm connect $net
  }
  dict set taps $clock $tap
}

adopt_fenced_cells
detailed_placement -max_displacement $legalize_displacement
foreach inst $trunk_insts {
  lassign [$inst getLocation] x y
  puts [format "clock: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [to_microns $x] [to_microns $y]]
  $inst setPlacementStatus FIRM
}

# hub trees
# The tree builder gets the taps and every gated net by name. A net behind a
# clock gate gets no tree unless it is listed.
set hub_nets {}
dict for {clock tap} $taps {
  lappend hub_nets [[[$tap findITerm Y] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend hub_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# The tree builder balances the gated branches against the free registers
# only on paths of a clock that starts on the tap's own net, so each tap
# carries a clock of its own while the trees are built.
dict for {clock tap} $taps {
  create_clock -name ${clock}_hub -period [get_property [get_clocks $clock] period] \
    [get_pins [$tap getName]/Y]
}
# The names go as one string, since a Tcl list braces those with escapes.
# Leaf clusters are small, since the clock pins may see 60 ps of slew at the
# typical corner after routing.
clock_tree_synthesis -clk_nets [join $hub_nets] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 15 \
  -apply_ndr none
dict for {clock tap} $taps {
  delete_clock [get_clocks ${clock}_hub]
}

# An arrival is the rising edge's latency at one corner, midway between its
# early and late values, in ps.
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {min {} max {}}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        dict lappend times $side [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength [dict get $times min]] || ![llength [dict get $times max]]} {
    error "no clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2 * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A partition's own tree is its mean register latency at each corner, which
# comes with its timing views. The clock tree paths of the view give only the
# earliest and the latest register, and the SRAMs run well ahead of the rest.
proc view_latency {master clock corner} {
  set name $::env(FLOW_BUILD)/$master/views/$master.$corner.latency
  if {![dict exists $::view_latencies $name]} {
    set file [open $name]
    dict set ::view_latencies $name [read $file]
    close $file
  }
  set latencies [dict get $::view_latencies $name]
  if {![dict exists $latencies $clock]} {
    error "$name gives no latency for $clock"
  }
  return [dict get $latencies $clock]
}
set view_latencies {}

# the hub's registers of one clock
proc hub_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {$cell ni $::hard_blocks && ![string match ICG* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc partition_arrival {clock corner} {
  set times {}
  foreach inst $::partitions {
    lappend times [expr {[clock_arrival [get_pins [$inst getName]/$clock] $corner]
      + [view_latency [[$inst getMaster] getName] $clock $corner]}]
  }
  return [mean $times]
}

proc registers_arrival {pins corner} {
  return [mean [lmap pin $pins {clock_arrival $pin $corner}]]
}

# delay stages
# Stages go in at the hub centre, ahead of the side that comes early. The gap
# is the mean over both corners, since the stages slow down more than the
# partitions' trees at the slow corner and the two gaps straddle it.
set delay_cell BUFx2_ASAP7_75t_L
set delay_count 0

proc insert_stage {loads} {
  set name clock_delay_[incr ::delay_count]
  set stage [place_buffer $name $::delay_cell $::hub_x $::hub_y]
  [$stage findITerm A] connect [[lindex $loads 0] getNet]
  set net [drive $stage $name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$stage findITerm A]]
}

proc mean_gap {early late} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set gaps {}
  foreach corner $::corners {
    lappend gaps [expr {[{*}$late $corner] - [{*}$early $corner]}]
  }
  return [mean $gaps]
}

# Each round inserts as many stages as the last measured step says fit. The
# first guess of the step is long, since a stage too many cannot be undone.
proc close_gap {label early late loads} {
  set gap [mean_gap $early $late]
  set step 30.0
  set stages 0
  while {$gap > $step / 2} {
    set count [expr {max(1, round($gap / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      set loads [insert_stage $loads]
    }
    incr stages $count
    set next [mean_gap $early $late]
    set step [expr {($gap - $next) / $count}]
    if {$step <= 0} {
      error "a delay stage ahead of $label gains nothing"
    }
    set gap $next
  }
  puts [format "clock: %s delayed by %d stages of %.1f ps, %.1f ps left" $label $stages $step $gap]
}

proc balance {label_a arrival_a loads_a label_b arrival_b loads_b} {
  if {[mean_gap $arrival_a $arrival_b] > 0} {
    close_gap $label_a $arrival_a $arrival_b $loads_a
  } else {
    close_gap $label_b $arrival_b $arrival_a $loads_b
  }
}

set_propagated_clock [all_clocks]

# hub against partitions
dict for {clock tap} $taps {
  set hub_pins [hub_registers $clock]
  set hub_loads {}
  set trunk_loads {}
  foreach iterm [[$block findNet ${clock}_trunk_0_0] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ${clock}_trunk_* [[$iterm getInst] getName]]} {
      lappend trunk_loads $iterm
    } else {
      lappend hub_loads $iterm
    }
  }
  balance "$clock hub" [list registers_arrival $hub_pins] $hub_loads \
    "$clock trunk" [list partition_arrival $clock] $trunk_loads
}

# report
estimate_parasitics -placement
sta::worst_slack_cmd max
set lines {}
dict for {clock tap} $taps {
  set hub_pins [hub_registers $clock]
  foreach corner $corners {
    lappend lines "$clock $corner"
    set targets {}
    foreach inst $partitions {
      set pin_arrival [clock_arrival [get_pins [$inst getName]/$clock] $corner]
      set own [view_latency [[$inst getMaster] getName] $clock $corner]
      lappend targets [expr {$pin_arrival + $own}]
      lappend lines [format "  %-8s pin %6.1f ps, own tree %6.1f ps, registers %6.1f ps" \
        [$inst getName] $pin_arrival $own [lindex $targets end]]
    }
    set times [lmap pin $hub_pins {clock_arrival $pin $corner}]
    set hub_mean [mean $times]
    lappend lines [format "  hub      %d registers, mean %6.1f ps, %6.1f to %6.1f ps" \
      [llength $times] $hub_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    lappend lines [format "  partitions' registers after the hub's by %.1f ps" [expr {[mean $targets] - $hub_mean}]]
  }
}
set report [open $build/cts.clock.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
