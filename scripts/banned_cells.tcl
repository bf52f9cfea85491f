# Instances of the cells that the kit update bans, at each level and over
# the whole block. Run by openroad, with BANNED, PORT_ODB and TOP_ODB set.
proc fail {message} {
  puts "BANNED CELLS FAIL: $message"
  exit 1
}

foreach name {BANNED PORT_ODB TOP_ODB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable $name ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
  }
}

set file [open $::env(BANNED)]
set banned [lsearch -all -inline -not [split [string trim [read $file]] \n] {}]
close $file
if {[llength $banned] == 0} {
  fail "$::env(BANNED) names no cell"
}

# banned instances of one database, by master
proc count_level {label path banned} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  foreach name $banned {
    if {[$db findMaster $name] eq "NULL"} {
      fail "$label: banned cell $name is in none of the libraries of $path"
    }
  }
  set counts {}
  set copies 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned} {
      dict lappend counts $master [$inst getName]
    } elseif {$master eq "cng_port"} {
      incr copies
    }
  }
  set total 0
  dict for {master names} $counts {
    set shown [lrange $names 0 9]
    set more [expr {[llength $names] > 10 ? " and [expr {[llength $names] - 10}] more" : ""}]
    puts [format "%-9s %-28s %6d  %s%s" $label $master [llength $names] $shown $more]
    incr total [llength $names]
  }
  puts [format "%-9s %-28s %6d  in [llength [$block getInsts]] instances of %s" $label all $total $path]
  return [list $total $copies]
}

lassign [count_level cng_port $::env(PORT_ODB) $banned] port -
lassign [count_level cng_top $::env(TOP_ODB) $banned] top copies
if {$copies == 0} {
  fail "cng_top holds no cng_port instance"
}
set block_total [expr {$top + $copies * $port}]
puts [format "%-9s %-28s %6d  top's own %d plus %d copies of %d" block all $block_total $top $copies $port]

if {$block_total > 0} {
  fail "$block_total banned instances in the block"
}
puts "BANNED CELLS PASS: none of [llength $banned] banned cells at either level"
