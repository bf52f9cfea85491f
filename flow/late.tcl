# macro clock pins, taken off their nets ahead of the tree
proc detach_macro_clocks {} {
  set detached {}
  foreach name $::macro_masters {
    foreach inst [macro_insts $name] {
      foreach pin $::macro_clock_pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend detached $iterm [$net getName]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Each macro gets a clock buffer of its own beside its clock pins, fed from
# the tree's first level. The macro is then clocked ahead of the registers,
# which covers the SRAM's 50 ps hold on its inputs, and its read paths, the
# partition's longest, gain the same time.
proc attach_macro_clocks {detached} {
  if {![llength $detached]} {
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_clock_buffer]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach {iterm root_name} $detached {
    set inst [$iterm getInst]
    set key [$inst getName]
    if {![dict exists $nets $key]} {
      set root [$block findNet $root_name]
      set trunk ""
      foreach sink [$root getITerms] {
        if {[$sink isInputSignal] && [string match BUF* [[[$sink getInst] getMaster] getName]]} {
          set trunk [[[$sink getInst] findITerm Y] getNet]
          break
        }
      }
      if {$trunk eq ""} {
        error "no tree on $root_name for $key"
      }
      set index [dict size $nets]
      set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
      set net [odb::dbNet_create $block clknet_macro_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $trunk
      [$buffer findITerm Y] connect $net
      lassign [$iterm getAvgXY] found x y
      set box [$inst getBBox]
      set reach [expr {int(($::sram_halo + 1.0) * $dbu)}]
      set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $reach - [$master getWidth] : [$box xMax] + $reach}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set nets $key $net
      puts "clock: $key from [$trunk getName] by clkbuf_macro_$index"
    }
    $iterm connect [dict get $nets $key]
  }
}

# -max_wire_length with a block's own limit, or nothing where it sets none
proc wire_limit {name} {
  if {[info exists ::$name]} {
    return [list -max_wire_length [set ::$name]]
  }
  return {}
}

# Shift paths are timed too, so that scan stitching gets its hold repair.
proc timing_repair_constraints {} {
  unset_case_analysis [get_ports scan_en]
}

# Hold repair may use the kit's delay cells, which the platform keeps from
# logic, and must leave setup as it is.
proc repair_hold {} {
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  repair_timing -hold -hold_margin $::hold_margin -setup_margin 0 -max_buffer_percent 40
  set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
}

proc report_hold {stage} {
  set file [open $::build/$stage.timing.rpt a]
  foreach corner $::corners {
    puts $file [format "%s hold %s wns %.1f ps" $stage $corner [sta::worst_slack -min -scene $corner]]
  }
  close $file
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $::build/$stage.hold.rpt
}

# Every port that switches must meet a buffer or an inverter, never logic
# or a register.
proc is_logic {inst} {
  return [expr {![regexp {^(BUF|HB|INV|CKINV|TIE)} [[$inst getMaster] getName]]}]
}

# the point of the core nearest a port, where its buffer goes
proc port_inside {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc buffer_bare_ports {cell} {
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || [sta::is_clock_src [sta::get_port_pin $port]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 0
    set pins {}
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        set bare [expr {$bare || [is_logic [$iterm getInst]]}]
      }
    } else {
      # Each output needs a driver of its own: outputs that share a net or a
      # tie cell join at the top's nets through the partition's metal.
      set driver [$net getFirstOutput]
      set shared [expr {[llength [$net getBTerms]] > 1
        || ($driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]])}]
      set bare [expr {$shared || ($driver ne "NULL" && [is_logic [$driver getInst]])}]
      set pins [list -load_pins $port]
    }
    if {$bare} {
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] {*}$pins \
        -buffer_name port_buffer_$count -net_name port_net_$count -location [port_inside $bterm]
      incr count
    }
  }
  puts "ports: $count buffers added"
}

# The global router takes the top routing layer over a hardened block as
# blocked. With one layer more, fully derated so that nothing routes on it,
# the top routing layer opens over the partitions.
proc global_route_layers {} {
  foreach {layer adjustment} $::routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[llength $::hard_blocks]} {
    set above M[expr {[string range $::max_layer 1 end] + 1}]
    set_routing_layers -signal $::min_layer-$above -clock $::min_clock_layer-$above
    set_global_routing_layer_adjustment $above 1.0
  }
}
