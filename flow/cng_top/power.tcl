# Cell rows in the channels take M1 and M2 rails with M5 and M6 straps. M7
# straps cross the partitions and land on their M6 supply pins, and M8 and M9
# carry the supply from the bumps.
define_core_grid core M9

# M8 and M9 straps are 1.6 um wide at the 1.0 um spacing that straps of 1 um
# and more need, so each rail covers 31% of each layer, and every 16 um pad
# lands on at least three straps of its rail. Straps at the 2.0 um maximum
# width would need a pitch at which some pads land on two.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

# Sign-off takes each partition's current at the middle of every M6 supply
# pin, where a pin 0.288 um wide drops 1.3 mV per um and mA. A VSS and a VDD
# strap of 0.544 um on M7 therefore straddle each partition's centre line,
# 0.32 um to either side, and the rest follow at 10.8 um, which gives 10% of
# M7 to the supply. Channels and hub take the same columns, so each becomes
# one strap along the die. An offset places the centre of a pair's VSS
# strap, and its VDD strap follows at the spacing.
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 10.8
set m7_first [expr {$port_width / 2 - ($m7_width + $m7_spacing) / 2}]
set m7_first [expr {$m7_first - floor($m7_first / $m7_pitch) * $m7_pitch}]
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m7_core_first [expr {$port_x + $m7_first - $core_x}]
set m7_core_first [expr {$m7_core_first - floor($m7_core_first / $m7_pitch) * $m7_pitch}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_core_first

# Default vias from M6 to M7 stand too close for the V6 spacing rule, and
# default vias from M8 to M9 break the V8 rules. At a cut pitch of 0.078 um
# each M6 pin takes 28 cuts under an M7 strap.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells cng_port -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_first
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
pdngen

# The partition grid's M7 straps end at each partition's first and last M6
# supply pin, 1.8 um inside its face edge and 4.4 um inside its plain edge,
# and the core grid's pieces end short of the partitions. Global routes
# beside a strap then stepped one cell sideways where the strap ended,
# inside the partition where no horizontal layer is open (665 cells of
# overflow, run 010). Each column of strap pieces of one net becomes one
# strap from the lowest piece to the highest, which also gives the supply a
# straight path along the die.
proc join_straps {layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set count 0
  foreach net_name {VDD VSS} {
    set columns {}
    set target ""
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        dict lappend columns "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
        set target $swire
      }
    }
    dict for {key spans} $columns {
      if {[llength $spans] < 2} continue
      lassign $key x0 x1
      set low [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
      set high [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
      odb::dbSBox_create $target $layer $x0 $low $x1 $high STRIPE
      incr count
    }
  }
  puts "pdn: $count $layer_name columns joined"
}
join_straps M7

# Where a partition's M7 strap ends a few nanometres inside an M8 strap,
# pdngen still puts a one-row via array on the sliver, and its cuts stand
# outside M8 (V7.AUX.1, 20 markers at the south end of partition 7, run
# 014). Every supply via from M7 up must lie inside a strap of its net on
# both of its layers, and the others go. Vias below M7 land on the
# partitions' pins or on the stacks' own enclosures, and are not judged.
proc remove_stray_vias {} {
  set block [ord::get_db_block]
  set removed 0
  foreach net_name {VDD VSS} {
    set shapes {}
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias $box
        } else {
          dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box $vias {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ni {M7 M8}} continue
      set inside 1
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        set name [$layer getName]
        if {![dict exists $shapes $name]} {
          set inside 0
          break
        }
        set found 0
        foreach shape [dict get $shapes $name] {
          lassign $shape x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set found 1
            break
          }
        }
        if {!$found} {
          set inside 0
          break
        }
      }
      if {!$inside} {
        puts [format "pdn: via %s of %s at (%.3f, %.3f) removed" [$via getName] $net_name \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "pdn: $removed supply vias outside their layers removed"
}
remove_stray_vias
