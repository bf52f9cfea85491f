# Every signal net named at a violation of the detailed router's REPORT
# loses its wire and routes again. Call it between the incremental global
# route's start and end. The incremental global route gives no new guides
# to a net that only lost its wire, and on its old guides the router laid
# the top's two shorted nets into the same shorts round after round (run
# 020), so guide_released_nets gives each released net guides of its own
# once the global route has ended.
proc release_routing_violations {report} {
  set file [open $report]
  set released {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name in {VDD VSS} || [dict exists $released $name]} continue
      set net [find_db_net $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set released $name 1
      puts "eco: $name loses its wire, at a router violation"
    }
  }
  close $file
  set ::released_nets [dict keys $released]
  return [dict size $released]
}

# Guides of a released net, a gcell wide, that keep M1 to M6 off the
# partitions, whose views block those layers:
#
# * A load is reached along M7 at the driver's x and along M2, M4 and M6 in
#   the load's gcell row, as the first ECO round's straight guides do.
#   Where that row crosses a partition, the row runs along the driver's
#   gcell row instead, and the column at the load's x. A column over a
#   partition is M7 alone, elsewhere M3, M5 and M7.
# * A partition pin is reached from the gcell just outside the partition's
#   edge, in the channel, by a guide on the pin's own layer.
#
# A net with a port, or whose loads neither row reaches, keeps the guides
# that it has. The two shorted nets of run 020 routed on such guides with 0
# violations.

# gcell size and origin of the block's grid, in database units
proc released_grid {} {
  set grid [[ord::get_db_block] getGCellGrid]
  set lines [$grid getGridX]
  if {[llength $lines] < 2} {
    error "eco: the block has no gcell grid"
  }
  set origin [lindex $lines 0]
  set cell [expr {[lindex $lines 1] - $origin}]
  if {[lindex [$grid getGridY] 0] != $origin || [lindex [$grid getGridY] 1] - $origin != $cell} {
    error "eco: the gcell grid is not square from one origin"
  }
  return [list $cell $origin]
}

# the gcell line at or below v
proc released_snap {v} {
  lassign $::released_cell cell origin
  return [expr {$origin + int(floor(double($v - $origin) / $cell)) * $cell}]
}

# A box crosses a partition where it overlaps one by half a gcell or more
# each way: a gcell row beside a partition's edge that it overlaps by less
# keeps most of its tracks outside.
proc released_crosses {box} {
  lassign $box xl yl xh yh
  set half [expr {[lindex $::released_cell 0] / 2}]
  foreach partition $::released_partitions {
    lassign $partition pxl pyl pxh pyh
    if {min($xh, $pxh) - max($xl, $pxl) >= $half && min($yh, $pyh) - max($yl, $pyl) >= $half} {
      return 1
    }
  }
  return 0
}

# a gcell box on LAYER (index into M1 to M7) with VIA (the layer it climbs
# to), TERM where it holds a pin
proc released_box {name layer via box term} {
  upvar $name boxes
  set key [list $layer $via $box]
  if {![dict exists $boxes $key] || $term} {
    dict set boxes $key $term
  }
}

# guides from M2 to M7 at a gcell, and from M1 where it holds a cell's pin
proc released_stack {name x y term} {
  upvar $name boxes
  set cell [lindex $::released_cell 0]
  set box [list $x $y [expr {$x + $cell}] [expr {$y + $cell}]]
  if {$term} {
    released_box boxes 0 1 $box 1
  }
  foreach index {1 2 3 4 5} {
    released_box boxes $index [expr {$index + 1}] $box 0
  }
  released_box boxes 6 6 $box 0
}

# The gcell at which the guides meet a pin, with the pin's own guides:
# a cell's gcell, or the gcell outside a partition's edge at its pin.
proc released_point {name iterm} {
  upvar $name boxes
  set cell [lindex $::released_cell 0]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "eco: pin [$iterm getName] has no shape"
    }
    set x [released_snap $x]
    set y [released_snap $y]
    released_stack boxes $x $y 1
    return [list $x $y]
  }
  set pin [$iterm getBBox]
  set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set part [$inst getBBox]
  set layer_name [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {![regexp {^M([1-7])$} $layer_name -> number]} {
    error "eco: partition pin [$iterm getName] is on $layer_name"
  }
  set layer [expr {$number - 1}]
  set sides [list \
    bottom [expr {$cy - [$part yMin]}] top [expr {[$part yMax] - $cy}] \
    left [expr {$cx - [$part xMin]}] right [expr {[$part xMax] - $cx}]]
  set side bottom
  foreach {edge distance} $sides {
    if {$distance < [dict get $sides $side]} {
      set side $edge
    }
  }
  set px [released_snap $cx]
  set py [released_snap $cy]
  switch $side {
    bottom {
      set x $px
      set y [expr {[released_snap [$part yMin]] - $cell}]
    }
    top {
      set x $px
      set y [released_snap [expr {[$part yMax] + $cell - 1}]]
    }
    left {
      set x [expr {[released_snap [$part xMin]] - $cell}]
      set y $py
    }
    right {
      set x [released_snap [expr {[$part xMax] + $cell - 1}]]
      set y $py
    }
  }
  released_box boxes $layer $layer [list [expr {min($x, $px)}] [expr {min($y, $py)}] \
    [expr {max($x, $px) + $cell}] [expr {max($y, $py) + $cell}]] 1
  released_stack boxes $x $y 0
  return [list $x $y]
}

# the boxes from the driver's gcell to a load's, or an empty list where
# neither row is clear of the partitions
proc released_path {name driver load} {
  upvar $name boxes
  set cell [lindex $::released_cell 0]
  lassign $driver dx dy
  lassign $load lx ly
  set left [expr {min($dx, $lx)}]
  set right [expr {max($dx, $lx) + $cell}]
  set low [expr {min($dy, $ly)}]
  set high [expr {max($dy, $ly) + $cell}]
  foreach {row_y column_x corner} [list $ly $dx [list $dx $ly] $dy $lx [list $lx $dy]] {
    set row [list $left $row_y $right [expr {$row_y + $cell}]]
    if {[released_crosses $row]} continue
    set column [list $column_x $low [expr {$column_x + $cell}] $high]
    foreach index {1 3 5} {
      released_box boxes $index $index $row 0
    }
    set columns [expr {[released_crosses $column] ? {6} : {2 4 6}}]
    foreach index $columns {
      released_box boxes $index $index $column 0
    }
    released_stack boxes {*}$corner 0
    return [list row [expr {$row_y == $ly ? "load" : "driver"}] column_layers [lmap i $columns {expr {$i + 1}}]]
  }
  return {}
}

proc guide_released_net {net} {
  set name [$net getName]
  if {[llength [$net getBTerms]]} {
    puts "eco: $name keeps its guides, since it reaches a port"
    return 0
  }
  set boxes {}
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set point [released_point boxes $iterm]
    if {[$iterm isOutputSignal]} {
      if {$driver ne ""} {
        error "eco: net $name has two drivers"
      }
      set driver $point
    } else {
      lappend loads $point
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    puts "eco: $name keeps its guides, since it has no driver or no load"
    return 0
  }
  set paths {}
  foreach load $loads {
    set path [released_path boxes $driver $load]
    if {![llength $path]} {
      puts "eco: $name keeps its guides, since neither row to its load at $load is clear of the partitions"
      return 0
    }
    lappend paths $path
  }
  $net clearGuides
  set tech [ord::get_db_tech]
  set layers [lmap index {1 2 3 4 5 6 7} {$tech findLayer M$index}]
  dict for {key term} $boxes {
    lassign $key layer via box
    set guide [odb::dbGuide_create $net [lindex $layers $layer] [lindex $layers $via] [odb::new_Rect {*}$box] 0]
    $guide setIsConnectedToTerm $term
  }
  puts "eco: $name takes [dict size $boxes] guides of its own, [join $paths {; }]"
  return 1
}

# after the round's global route has ended
proc guide_released_nets {} {
  if {![info exists ::released_nets]} {
    return 0
  }
  set ::released_cell [released_grid]
  set ::released_partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::released_partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  foreach name $::released_nets {
    # the close renames a net that shares a cell's name
    if {[catch {find_db_net $name} net]} {
      set net [find_db_net ${name}_net]
    }
    incr count [guide_released_net $net]
  }
  puts "eco: $count of [llength $::released_nets] released nets guided anew"
  return $count
}
