# Planned repeaters on the nets that cross the partitions
# A net between the partitions' face edges and the hub runs on M7 over up to
# three partitions, where no cell can stand. Placement repair left such nets
# to buffers that legalization pushed far from the wire, and the feedback
# buses reached the hub FIFOs with up to 0.529 ns of slew (run 012). Each
# net gets a repeater in every pair channel that it crosses, so that no wire
# runs longer than two partition pitches, the specification's maximum
# repeater spacing. The channels between pairs hold no pins and take no
# repeater: with one there for every passing bus, the channel of partitions
# 1 and 2 held most of the global route's overflow (run 015). Repeaters are
# fixed in place.
set repeater_cell BUFx4f_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# stations, north to south: each channel between partitions, with the hub
# band and its two channels as one
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] yMax] $inst]
  }
}
set partitions [lmap entry [lsort -integer -decreasing -index 0 $partitions] {lindex $entry 1}]
set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]
set stations {}
set pair_stations {}
foreach north [lrange $partitions 0 end-1] south [lrange $partitions 1 end] {
  set low [[$south getBBox] yMax]
  set high [[$north getBBox] yMin]
  if {$low >= [$hub_box yMin] && $high <= [$hub_box yMax]} {
    set low [$hub_box yMin]
    set high [$hub_box yMax]
  }
  lappend stations [list $low $high]
  lappend pair_stations [expr {[$north getOrient] eq "R0" && [$south getOrient] eq "MX" || ($low < [$hub_box yMax] && $high > [$hub_box yMin])}]
}

# a pin's shape reaches into its partition, so a station takes the points
# within reach of its edges
proc station_of {y {reach 0}} {
  set index 0
  foreach station $::stations {
    lassign $station low high
    if {$y >= $low - $reach && $y <= $high + $reach} {
      return $index
    }
    incr index
  }
  return -1
}

# free sites, row by row, in each station
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [station_of [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$index < 0} continue
  dict lappend rows $index [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_repeater {inst station x} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set site [expr {round($::site_width * $::dbu)}]
  set centre [expr {([lindex $::stations $station 0] + [lindex $::stations $station 1]) / 2}]
  set candidates [lsort -integer -index 0 [lmap row [dict get $::rows $station] {
    list [expr {abs([lindex $row 0] - $centre)}] {*}$row
  }]]
  for {set step 0} {$step < 2000} {incr step} {
    foreach offset [list [expr {$step * $site}] [expr {-$step * $site}]] {
      foreach candidate $candidates {
        lassign $candidate distance y low high orient
        set left [expr {$low + (($x - $width / 2 + $offset - $low) / $site) * $site}]
        if {$left < $low || $left + $width > $high} continue
        set free 1
        if {[dict exists $::taken $y]} {
          foreach span [dict get $::taken $y] {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          $inst setOrient $orient
          $inst setLocation $left $y
          $inst setPlacementStatus FIRM
          dict lappend ::taken $y [list $left [expr {$left + $width}]]
          return
        }
      }
    }
  }
  error "repeaters: no free site in station $station near x = [ord::dbu_to_microns $x]"
}

# station and x of every pin of a net; cells off the partitions stand in
# the hub
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      set station [station_of $y [expr {round(2.0 * $::dbu)}]]
      if {$station < 0} {
        return {}
      }
    } else {
      lassign [$inst getLocation] x y
      set station [station_of $y]
      if {$station < 0} {
        return {}
      }
    }
    lappend pins [list $iterm $station $x]
  }
  return $pins
}

# Each chain runs outward from the driver's station: a repeater in every
# station up to the one before the farthest load, each driving the loads
# of its station and the next repeater. A partition's output, which a
# small port buffer drives, gets a repeater of its own beside its pin as
# soon as any load lies beyond its own channel; repair sizes the hub's
# drivers itself.
set master [[ord::get_db] findMaster $repeater_cell]
set count 0
set planned 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set has_partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set has_partition 1
    }
  }
  if {!$has_partition} continue
  set pins [net_pins $net]
  set driver ""
  foreach pin $pins {
    if {[[lindex $pin 0] isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq "" || [string match TIE* [[[[lindex $driver 0] getInst] getMaster] getName]]} continue
  set origin [lindex $driver 1]
  set from_partition [[[[lindex $driver 0] getInst] getMaster] isBlock]
  foreach direction {-1 1} {
    set loads {}
    set far $origin
    foreach pin $pins {
      if {$pin eq $driver} continue
      set distance [expr {([lindex $pin 1] - $origin) * $direction}]
      if {$distance > 0} {
        dict lappend loads [lindex $pin 1] $pin
        set far [expr {$direction > 0 ? max($far, [lindex $pin 1]) : min($far, [lindex $pin 1])}]
      }
    }
    set first [expr {$from_partition ? $origin : $origin + $direction}]
    if {$far == $origin || ($far - $first) * $direction < 1} continue
    incr planned
    # The chain follows the partitions' pins, which stand at one x in
    # every copy.
    set xs {}
    foreach pin [list $driver {*}[concat {*}[dict values $loads]]] {
      if {[[[[lindex $pin 0] getInst] getMaster] isBlock]} {
        lappend xs [lindex $pin 2]
      }
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set next ""
    set carried {}
    for {set station [expr {$far - $direction}]} {($station - $first) * $direction >= 0} {incr station [expr {-$direction}]} {
      set targets $carried
      if {$station != $origin && [dict exists $loads $station]} {
        lappend targets {*}[lmap pin [dict get $loads $station] {lindex $pin 0}]
      }
      if {$station == $far - $direction && [dict exists $loads $far]} {
        lappend targets {*}[lmap pin [dict get $loads $far] {lindex $pin 0}]
      }
      if {![lindex $pair_stations $station] && $station != $first} {
        set carried $targets
        continue
      }
      set carried {}
      if {$next ne ""} {
        lappend targets [$next findITerm A]
      }
      set name repeater_$count
      set inst [odb::dbInst_create $block $master $name]
      set wire [odb::dbNet_create $block ${name}_net]
      foreach target $targets {
        $target disconnect
        $target connect $wire
      }
      [$inst findITerm Y] connect $wire
      [$inst findITerm A] connect $net
      place_repeater $inst $station $x
      set next $inst
      incr count
    }
  }
}
puts "repeaters: $count repeaters on $planned chains"
