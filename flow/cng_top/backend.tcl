# ports
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
set macro_clock_pins {}
# Sign-off read hold 11.9 ps short at FF on the partitions' feedback outputs
# into the hub FIFOs, where the flow's last estimate had read them met at a
# margin of 10 ps (run 012). A margin of 25 ps for every path put 8,551
# hold buffers on the hub's own register-to-register paths (run 014), so
# the hub keeps 10 ps, and hold repair reads the partitions' outputs early
# instead: their clock-to-output at FF (about 140 ps) is derated to 0.85
# in place of 0.95, some 14 ps more on the boundary paths alone.
set hold_margin 10
set boundary_hold_derate 0.85
# Flat timing reads the feedback port against a partition register near the
# mean of all registers, some 40 ps later at FF than the hub register that
# the top's own reference pin stands on, and found hold 2.0 ps short on
# fb_desc[28], where the top read +37.7 ps (run 014). Hold repair asks the
# port for 35 ps more.
set feedback_hold_extra 35

# routing
# Over the partitions only M7 is open, with no pins to reach, so the
# detailed router can use every track that the straps leave; the vertical
# overflow of the first global route lay there, above partitions 0 to 3
# (run 009). M6 carries the horizontal wires in the hub and the channels.
set routing_adjustment {M2 0.25 M3 0.25 M4 0.2 M5 0.25 M6 0.1 M7 0.0}

# The global router rates M7 at 4 tracks a 0.57 um cell, where the track
# grid has 8.9, and M7 is the only layer open over the partitions. The
# vertical wires into the hub over partitions 3 and 4 then overflow in its
# model (run 010), so this level's global routes end after 10 rounds with
# the overflow that is left, and the detailed router, which uses every
# track, is judged by its own violation count.
rename global_route global_route_bounded
proc global_route {args} {
  global_route_bounded {*}$args -allow_congestion -congestion_iterations 10
}

# The top's detailed routing ends after iteration 43. Its count fell to 12
# there (2 M2 spacing, 10 M6) and then stayed between 12 and 25, and
# iteration 51 ran on one thread for over 20 minutes (run 011); the ECO stage
# routes the nets at the last violations again. A report of the violations
# every 8 iterations shows where they stand. The ECO's routing reached its
# floor of 16 violations by iteration 4 and kept it (run 014), so it ends
# after iteration 12.
rename detailed_route detailed_route_unbounded
proc detailed_route {args} {
  set index [lsearch -exact $args -droute_end_iter]
  if {$index >= 0} {
    set args [lreplace $args $index [expr {$index + 1}]]
  }
  set iterations [expr {[info exists ::env(STAGE)] && $::env(STAGE) eq "eco" ? 12 : 44}]
  detailed_route_unbounded {*}$args -droute_end_iter $iterations -drc_report_iter_step 8
}

# Hold cells at the hub FIFO inputs stood at the partitions' end of the
# wires and drove them, with up to 0.5 ns of slew at SS on the trial's
# global routes. Each hold cell with one load moves next to that load, and
# hold is repaired once more for the delay that the move takes away.
rename repair_hold repair_hold_cells
proc repair_hold {} {
  set partitions [get_lib_cells */cng_port]
  set_timing_derate -early -cell_delay $::boundary_hold_derate $partitions
  set feedback [get_ports {fb_valid fb_desc[*]}]
  set_output_delay {*}$::core_side -min [expr {-$::feedback_hold_extra}] $feedback
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_hold_cells
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    lassign [[lindex $loads 0] getAvgXY] found x y
    $inst setLocation $x $y
    incr moved
  }
  puts "hold: $moved hold cells moved next to their loads"
  repair_hold_cells
  set_timing_derate -early -cell_delay 0.95 $partitions
  set_output_delay {*}$::core_side -min 0 $feedback
}
