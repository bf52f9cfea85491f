set sdc_mode shift
set core_period 10000.0
set ring_period 10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# both chains shift at the tester's 100 MHz
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] cng_top_io.sdc]
