# At the update's 8% more capacitance, segments of the planned repeaters
# that sizing already took to the ladder's top still reach 0.318 to 0.33 ns
# of slew at SS, and a repeater cannot grow in place, so such a segment
# takes a buffer halfway along it.
proc split_slow_segments {target_ps cell} {
  set split {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $target_ps} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set from [db_inst [get_cells -of_objects $driver]]
    if {[$from getPlacementStatus] ne "FIRM"} continue
    lassign [$from getLocation] from_x from_y
    set to_pin [db_iterm $pin]
    lassign [$to_pin getAvgXY] found to_x to_y
    set name segment_split_[llength $split]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin -buffer_name $name -net_name ${name}_net
    set output [[$to_pin getNet] getFirstOutput]
    if {$output eq "NULL"} {
      error "eco: no buffer drives [get_full_name $pin] after its split"
    }
    set inst [$output getInst]
    $inst setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
    $inst setPlacementStatus PLACED
    puts "eco: [$inst getName] halfway to [get_full_name $pin], at [format %.1f $slew] ps"
    lappend split [get_full_name $pin]
  }
  puts "eco: [llength $split] slow segments split"
  return $split
}

# A placement buffer whose load is slow takes the next size of the ladder
# in flow/cng_top/eco2.tcl, as before the update: in run 017 repair_design
# left place1202 (BUFx2) at 0.438 ns on a 74 um wire, which sign-off found.
# The planned repeaters are held LOCKED meanwhile, since they keep size and
# place (their segments are split above). It runs after any repair, so that
# a size that no longer fits goes back in eco_close.
proc upsize_slow_placed_drivers {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set count [eco_round2_prepare]
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  return $count
}

# A placement buffer can meet the slew limit at its output and still miss it
# at the far end of a wide tree, which no size mends: after the update,
# place1253 (BUFx24, the merge's read slot) reads 83 ps at its output and
# 0.326 ns at SS at the farthest of its 170 loads, which lie within 6 x 12 um
# (run 022). Such a net's loads are halved along the longer side of their
# box until each group holds at most max_loads pins, and each group takes a
# buffer at its centre, so that the driver takes only the group buffers.
# Returns the loads of the nets split.
proc split_wide_nets {target_ps cell max_loads} {
  set nets {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin slew_max] <= $target_ps} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    if {[[db_inst [get_cells -of_objects $driver]] getPlacementStatus] eq "FIRM"} continue
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] <= $max_loads} continue
    dict set nets [get_full_name $net] [list $net $loads]
  }
  set reached {}
  set count 0
  dict for {name entry} $nets {
    lassign $entry net loads
    set points {}
    foreach load $loads {
      lassign [[db_iterm $load] getAvgXY] found x y
      lappend points [list $load $x $y]
      lappend reached [get_full_name $load]
    }
    set groups [load_groups $points $max_loads]
    foreach group $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point load x y
        lappend pins $load
        incr sum_x $x
        incr sum_y $y
      }
      set buffer wide_split_$count
      incr count
      insert_buffer -buffer_cell $cell -net $net -load_pins $pins -buffer_name $buffer -net_name ${buffer}_net
      set output [[[db_iterm [lindex $pins 0]] getNet] getFirstOutput]
      if {$output eq "NULL"} {
        error "eco: no buffer drives [get_full_name [lindex $pins 0]] after the split of $name"
      }
      set inst [$output getInst]
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    puts "eco: $name split into [llength $groups] groups of its [llength $loads] loads"
  }
  puts "eco: [dict size $nets] wide nets split"
  return $reached
}

# halves of the points {pin x y} along the longer side of their box, until
# each holds at most max points
proc load_groups {points max} {
  if {[llength $points] <= $max} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $max] \
    [load_groups [lrange $sorted $half end] $max]]
}
