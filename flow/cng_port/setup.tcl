set macro_masters {fakeregfile_128x64}
set hard_blocks {}

# routing
set min_layer M2
set min_clock_layer M4
set max_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# sizing
set target_utilization 0.54
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set die_margin 1.080

# The top stacks eight partitions and the hub band in a die 1.8 times as tall
# as wide, so the partition width follows from its own area.
set top_aspect 1.8
set top_copies 8
set top_hub_height 30.0
set top_channels 8
set top_channel_width 6.0
set top_side_channel 4.0

# SRAMs, pins facing the logic that uses them
set sram_halo 2.0
set face_strip_min 7.0
set update_gap 24.0
set sram_places {
  u_qstate_ram  0.25 east
  u_peak_ram    0.25 west
  u_notify_ram  0.60 east
}

# placement and repair
set allow_slvt 1
set place_density 0.62
set setup_margin 20
set legalize_displacement 27
