# Every signal net named at a violation of the detailed router's REPORT
# loses its wire and routes again. Call it between the incremental global
# route's start and end, which keeps the net's old guides (run 020).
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
  return [dict size $released]
}
