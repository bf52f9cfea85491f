# chains 0 to 2 shift on core_clk and chain 3 on ring_clk
scan_stitch {0 core_clk 1 core_clk 2 core_clk 3 ring_clk}
