set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / $::dbu}]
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

# A buffer may not stand in an SRAM's halo. It moves off to the side of the
# SRAM that lies nearer, so a branch stays within a few microns of its place.
proc clear_of_macros {x width} {
  foreach name $::macro_masters {
    foreach inst [macro_insts $name] {
      set box [$inst getBBox]
      set left [expr {[to_microns [$box xMin]] - $::sram_halo - $width / 2}]
      set right [expr {[to_microns [$box xMax]] + $::sram_halo + $width / 2}]
      if {$x > $left && $x < $right} {
        set x [expr {$x - $left < $right - $x ? $left : $right}]
      }
    }
  }
  return $x
}

# trunk
# The root stands at the clock pin on the face edge. Its net runs up to
# mid-height and along the partition to one branch buffer in the middle of
# each half, so the west and east halves see equal wire.
set core [$block getCoreArea]
set core_left [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set core_bottom [to_microns [$core yMin]]
set middle_y [expr {([to_microns [$core yMin]] + [to_microns [$core yMax]]) / 2}]
set half_width [expr {($core_right - $core_left) / 2}]

set root_cell BUFx24_ASAP7_75t_L
set branch_cell BUFx16f_ASAP7_75t_L
set branch_width [to_microns [[[ord::get_db] findMaster $branch_cell] getWidth]]

set clock_port core_clk
set port_net [$block findNet $clock_port]
set pin_x [to_microns [expr {([[[$block findBTerm $clock_port] getBBox] xMin] + [[[$block findBTerm $clock_port] getBBox] xMax]) / 2}]]

set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

set root [place_buffer ${clock_port}_root $root_cell $pin_x [expr {$core_bottom + $row_height}]]
[$root findITerm A] connect $port_net
set root_net [drive $root ${clock_port}_root]
set trunk_insts [list $root]

set branches {}
foreach side {west east} center [list [expr {$core_left + $half_width / 2}] [expr {$core_right - $half_width / 2}]] {
  set x [clear_of_macros $center $branch_width]
  set buffer [place_buffer ${clock_port}_$side $branch_cell $x $middle_y]
  [$buffer findITerm A] connect $root_net
  dict set branches $side [drive $buffer ${clock_port}_$side]
  lappend trunk_insts $buffer
}

# Every register and clock gate joins the branch of its own half.
set divide_x [expr {$core_left + $half_width}]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set side [expr {[to_microns $x] < $divide_x ? "west" : "east"}]
  $iterm connect [dict get $branches $side]
}

# pipeline gates
# Gates of more than a few leaf clusters hang on their branch directly, once
# the trees are built, so their deep trees start early. The tree builder
# must not see them as sinks of the branch.
set direct_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] <= 5 * $clock_cluster_size} continue
  dict set direct_gates [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "clock: [dict size $direct_gates] gates hang on the branches"

adopt_fenced_cells
detailed_placement -max_displacement $legalize_displacement
foreach inst $trunk_insts {
  lassign [$inst getLocation] x y
  puts [format "clock: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [to_microns $x] [to_microns $y]]
  $inst setPlacementStatus FIRM
}

# branch trees
# The tree builder gets the branch nets, every gated net and the ring clock
# by name. A net behind a clock gate gets no tree unless it is listed.
set tree_nets [lmap net [dict values $branches] {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets ring_clk

# The tree builder balances the gated branches against the free registers
# only on paths of a clock that starts on the branch net itself, so each
# branch carries a clock of its own while the trees are built.
dict for {side net} $branches {
  create_clock -name ${clock_port}_$side -period [get_property [get_clocks $clock_port] period] \
    [get_pins ${clock_port}_$side/Y]
}
# The names go as one string, since a Tcl list braces those with escapes.
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none
dict for {side net} $branches {
  delete_clock [get_clocks ${clock_port}_$side]
}
dict for {gate net_name} $direct_gates {
  [[$block findInst $gate] findITerm CLK] connect [$block findNet $net_name]
}

# leaf buffers
# The tree builder leaves some leaf buffers at their H-tree node, up to 50 um
# from their registers, which gave one leaf net 73 ps of slew at TT. Such a
# buffer moves to the centre of its registers, and its dummy load with it.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || [[$inst findITerm Y] getNet] eq "NULL"} continue
  set net [[$inst findITerm Y] getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set xs {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set center_x [to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set center_y [to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lassign [[$inst findITerm Y] getAvgXY] found x y
  if {hypot([to_microns $x] - $center_x, [to_microns $y] - $center_y) > $clock_cluster_diameter} {
    $inst setLocation [expr {round(([to_dbu $center_x] - [[$inst getMaster] getWidth] / 2.0) / [to_dbu $site_width]) * [to_dbu $site_width]}] \
      [expr {round(([to_dbu $center_y] - [to_dbu $row_height] / 2.0) / [to_dbu $row_height]) * [to_dbu $row_height]}]
    foreach iterm [$net getITerms] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        [$iterm getInst] setLocation {*}[$inst getLocation]
      }
    }
    puts [format "clock: %s moved %.1f um to its registers" [$inst getName] [expr {hypot([to_microns $x] - $center_x, [to_microns $y] - $center_y)}]]
  }
}

# A register that the tree builder hangs on an upper net, beside the leaf
# buffers, comes a stage early and may lie far from the driver. It moves to
# the nearest leaf net of the same tree.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend registers $iterm
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  if {![llength $leaves] || ![llength $registers]} continue
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
      set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $leaf
        set nearest $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
  }
}

# group balance
# The tree builder balances gated trees against free registers by whole
# stages, and the gates on the branches not at all. A group of registers
# whose mean arrival at the slow corner comes early gets delay stages at its
# clock input, until it lies within half a stage of the mean of every
# register.
set_propagated_clock [all_clocks]
set delay_cell BUFx2_ASAP7_75t_L
set delay_count 0

# A register's group is its clock gate or, for a free register, the first
# buffer of its tree below the branch. Both are delayed at their clock input.
set branch_names [lmap net [dict values $branches] {$net getName}]

proc group_of {iterm} {
  set net [$iterm getNet]
  set group ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    if {![string match clock_delay_* [$inst getName]]} {
      set group [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {[$net getName] in $::branch_names} {
      return $group
    }
  }
}

proc clock_input {name} {
  set inst [$::block findInst $name]
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# mean register arrival of each group, and of every register, in ps
proc gate_arrivals {} {
  estimate_parasitics -placement
  set times {}
  set every {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set time [expr {[dict get $corners slow] * 1e12}]
    lappend every $time
    set gate [group_of [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]]
    if {$gate ne ""} {
      dict lappend times $gate $time
    }
  }
  return [list [mean $every] [dict map {gate values} $times {mean $values}]]
}

# count stages ahead of the given loads of one net, at the net's driver
proc delay_loads {loads count} {
  set net [[lindex $loads 0] getNet]
  lassign [[$net getFirstOutput] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_[incr ::delay_count]
    set stage [place_buffer $name $::delay_cell [to_microns $x] [to_microns $y]]
    [$stage findITerm A] connect $net
    set net [drive $stage $name]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Groups that share a net, such as the small per-queue gates, take their
# common stages once, ahead of the whole net, and only the rest each.
proc delay_gates {counts} {
  set by_net {}
  dict for {gate count} $counts {
    set pin [clock_input $gate]
    dict lappend by_net [[$pin getNet] getName] $gate
  }
  dict for {net_name gates} $by_net {
    set net [$::block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set shared 0
    if {[llength $loads] == [llength $gates] && [llength $gates] > 1} {
      set shared [tcl::mathfunc::min {*}[lmap gate $gates {dict get $counts $gate}]]
      delay_loads $loads $shared
    }
    foreach gate $gates {
      set rest [expr {[dict get $counts $gate] - $shared}]
      if {$rest > 0} {
        delay_loads [list [clock_input $gate]] $rest
      }
    }
  }
}

# The target rises as groups are delayed, and the latest groups keep their
# arrival.
lassign [gate_arrivals] target arrivals
set step 18.0
foreach round {1 2 3} {
  set added {}
  dict for {gate arrival} $arrivals {
    set count [expr {round(($target - $arrival) / $step)}]
    if {$count > 0} {
      dict set added $gate $count
    }
  }
  if {![dict size $added]} break
  delay_gates $added
  lassign [gate_arrivals] target next
  set gains [lmap {gate count} $added {expr {([dict get $next $gate] - [dict get $arrivals $gate]) / $count}}]
  set step [mean $gains]
  puts [format "clock: round %d, %d groups delayed, %.1f ps a stage, mean %.1f ps" $round [dict size $added] $step $target]
  set arrivals $next
}

# SRAMs
# They join the trunk here, ahead of the last estimate, since a netlist edit
# after it leaves the estimator inconsistent for the clock repair that
# follows.
attach_macro_clocks $macro_clock_pins
set macro_clock_pins {}

# Each SRAM's buffer then moves from the root to the branch of its half,
# where the SRAM still leads its registers by more than its 50 ps of input
# hold.
foreach inst [$block getInsts] {
  if {![string match clkbuf_macro_* [$inst getName]]} continue
  lassign [[$inst findITerm A] getAvgXY] found x y
  set input [$inst findITerm A]
  $input disconnect
  $input connect [dict get $branches [expr {[to_microns $x] < $divide_x ? "west" : "east"}]]
}
estimate_parasitics -placement

set values [dict values $arrivals]
puts [format "clock: groups' mean arrivals %.1f to %.1f ps at the slow corner, registers' mean %.1f ps" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
