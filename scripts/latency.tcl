# usage: tclsh scripts/latency.tcl RUN..., each the output folder of a full sign-off run
set project [file normalize [file join [file dirname [info script]] ..]]
set bound 16
set failures {}

proc workload_logs {folder} {
  set found [glob -nocomplain -types f -directory $folder *test=workload*.log]
  foreach sub [glob -nocomplain -types d -directory $folder *] {
    lappend found {*}[workload_logs $sub]
  }
  return $found
}

# the specification's L
set spec [open $project/doc/plan.rst]
set text [string map {"\n" " "} [read $spec]]
close $spec
if {![regexp {latency L is (\d+) cycles} $text -> latency]} {
  puts "LATENCY FAIL: the specification states no latency L"
  exit 1
}
if {$latency > $bound} {
  lappend failures "the specification's L of $latency cycles is over $bound"
}

# every workload run on RTL and on netlists
# The bench fails any descriptor that leaves its port earlier or later than
# its fixed latency, so a passing run that prints L has held L on every port.
set count 0
foreach run $argv {
  foreach stage {bench gatesim} {
    set logs [workload_logs $run/$stage]
    if {![llength $logs]} {
      lappend failures "no workload run in $run/$stage"
    }
    foreach log [lsort $logs] {
      incr count
      set file [open $log]
      set text [read $file]
      close $file
      set name [file join [file tail $run] $stage [file tail $log]]
      if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
        lappend failures "$name did not pass"
      }
      if {![regexp -line {^FIGURE latency_cycles (\d+)$} $text -> measured]} {
        lappend failures "$name prints no latency"
      } elseif {$measured != $latency} {
        lappend failures "$name measured $measured cycles, not the specification's $latency"
      }
    }
  }
}

foreach failure $failures {
  puts "LATENCY FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "LATENCY PASS: $latency cycles on every port in $count workload runs, RTL and netlists"
