# ports
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
set macro_clock_pins {}
set hold_margin 10

# routing
set routing_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
