# clocks
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock crossings
# Every crossing ends in a two-flop synchronizer or in a word held stable for
# the whole handshake, so only the wire and logic delay needs a bound. One
# period of the faster clock settles a word before its request is seen.
set crossing_bound [expr {min($core_period, $ring_period)}]
# core to ring, bounded as above
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ring to core, bounded as above
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks, the synchronizers resolve it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold relation between asynchronous clocks, the synchronizers resolve it
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
