# ports
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
set macro_clock_pins {rclk wclk}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Leaf nets of 20 sinks over 40 um gave clock pins up to 240 ps of slew at
# TT after routing, against 60 ps.
set clock_cluster_size 10
set clock_cluster_diameter 15
set macro_clock_buffer BUFx4_ASAP7_75t_L
# The ECO round repairs hold again on the extracted wires, with the margin
# that flat timing needs, so this margin covers only the error of the
# estimated wires. At 15 ps the partition carried 2,972 hold cells (run
# 009), 3.1 points of its utilization.
set hold_margin 8
# Leaf nets behind a clock gate reached 115 um along the face edge and 82.9
# ps of slew at TT on their far pins; a clock wire longer than this gets a
# buffer. The limit stays above the designed tree's trunk and upper levels,
# since a repeater on one branch alone undoes their balance.
set clock_max_wire 100
# Two outputs were driven by an INVx1 over 95 um of wire (420 ps at SS); a
# signal wire longer than this gets a repeater.
set max_wire_length 60

# routing
# Horizontal wires cross the SRAM columns on M6 alone, over open space with
# no pins, where the detailed router can use nearly every track.
set routing_adjustment {M2 0.25 M3 0.25 M4 0.15 M5 0.25 M6 0.05}
