source [file join [file dirname [info script]] lib.tcl]
source $flow_dir/$block_name/setup.tcl

load_libraries
read_db $::env(ODB)
set failures {}

# An optional damage script turns a good database or SDC into a bad case.
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : ""}]
if {$damage ne ""} {
  source $damage
}

# constraints, with every warning they raise
set mode $::env(MODE)
set sdc [expr {[info exists sdc_override] ? $sdc_override : "$::env(PROJECT)/constraints/${block_name}_$mode.sdc"}]
puts "constraints begin: $sdc"
sta::redirect_string_begin
read_sdc $sdc
set warnings [sta::redirect_string_end]
puts $warnings
puts "constraints end"
if {[regexp {(?i)warning|error} $warnings]} {
  lappend failures "$mode: the constraints warn"
}
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every gated register reads as unclocked. Shift is held to its
# endpoints by sign-off, which times those registers.
if {$mode eq "func"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops
  set problems [string trim [sta::redirect_string_end]]
  if {$problems ne ""} {
    puts [join [lrange [split $problems \n] 0 20] \n]
    lappend failures "$mode: check_setup finds unconstrained or unclocked logic"
  }
} else {
  puts "endpoints not checked here, gated registers are unclocked in OpenSTA"
}

# macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $placed {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}
if {![llength $placed]} {
  lappend failures "no macro found"
}

# supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open} {
  lappend failures "$open supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts "CI CHECK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CI CHECK PASS"
