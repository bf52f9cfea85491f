set sdc_mode func
set core_period 941.176
set ring_period 10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cng_top_io.sdc]
