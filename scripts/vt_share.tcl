# usage: openroad -no_init -exit scripts/vt_share.tcl, with PORT_ODB and TOP_ODB set
set limit_pct 25.0
set failures {}

proc count_cells {file} {
  if {![file readable $file]} {
    lappend ::failures "missing $file"
    return {}
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne "" && [$block getName] eq "cng_port"} {
    source $::env(DAMAGE)
  }
  set counts {L 0 R 0 SL 0 copies 0}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "cng_port"} {
      dict incr counts copies
    } elseif {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
      dict incr counts $flavor
    } else {
      lappend ::failures "[$inst getName] ($master) has no threshold flavor"
    }
  }
  return $counts
}

proc judge {level counts} {
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set share [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]
  puts [format "%-14s %7d cells, LVT %6d, RVT %6d, SLVT %6d (%.1f%%)" \
    $level $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
  if {$cells == 0} {
    lappend ::failures "$level has no cells"
  } elseif {$share > $::limit_pct} {
    lappend ::failures [format "%s SLVT share %.1f%% is over %.0f%%" $level $share $::limit_pct]
  }
  return [format "%s %.1f%%" $level $share]
}

set port [count_cells $::env(PORT_ODB)]
set top [count_cells $::env(TOP_ODB)]
if {[llength $port] && [llength $top]} {
  set copies [dict get $top copies]
  if {$copies != 8} {
    lappend failures "$copies copies of cng_port in the top, not 8"
  }
  foreach flavor {L R SL} {
    dict set block $flavor [expr {[dict get $top $flavor] + $copies * [dict get $port $flavor]}]
  }
  set summary [list [judge cng_port $port] [judge cng_top $top] [judge "whole block" $block]]
}

foreach failure $failures {
  puts "SLVT SHARE FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "SLVT SHARE PASS: [join $summary {, }]"
