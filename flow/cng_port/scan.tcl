# chains 0 to 2 shift on core_clk and chain 3 on ring_clk
scan_stitch {
  0 core_clk scan_in[0] scan_out[0]
  1 core_clk scan_in[1] scan_out[1]
  2 core_clk scan_in[2] scan_out[2]
  3 ring_clk scan_in[3] scan_out[3]
}
