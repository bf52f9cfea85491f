create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
