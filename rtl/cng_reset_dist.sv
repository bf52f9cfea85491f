module cng_reset_dist (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_rst,
  output logic ring_rst,
  output logic port_core_rst,
  output logic port_ring_rst
);

  logic core_sync_rst;
  logic ring_sync_rst;
  logic core_dist_q;
  logic ring_dist_q;
  logic core_hub_q;
  logic ring_hub_q;

  cng_reset_sync u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_sync_rst)
  );

  cng_reset_sync u_ring_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_sync_rst)
  );

  // Each partition registers its reset once more at its input. The hub's own
  // logic takes a second register here to leave reset in the same cycle.
  always_ff @(posedge core_clk) begin
    core_dist_q <= core_sync_rst;
    core_hub_q <= core_dist_q;
  end

  always_ff @(posedge ring_clk) begin
    ring_dist_q <= ring_sync_rst;
    ring_hub_q <= ring_dist_q;
  end

  assign port_core_rst = core_dist_q;
  assign port_ring_rst = ring_dist_q;
  assign core_rst = core_hub_q;
  assign ring_rst = ring_hub_q;

endmodule
