# clock tree
set macro_clock_pins {rclk wclk}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set macro_clock_buffer BUFx4_ASAP7_75t_L
# Flat timing reads hold inside a partition a few picoseconds worse than the
# partition alone, so the margin covers it.
set hold_margin 5

# routing and fill
set routing_adjustment 0.25
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
