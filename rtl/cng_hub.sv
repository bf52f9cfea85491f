module cng_hub
  import cng_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,
  output logic                       port_core_rst,
  output logic                       port_ring_rst,
  output logic [31:0]                tod_ns,
  input  logic      [PARTITIONS-1:0] port_fb_valid,
  input  feedback_t [PARTITIONS-1:0] port_fb_desc,
  output logic      [PARTITIONS-1:0] port_fb_credit,
  output logic                       fb_valid,
  output feedback_t                  fb_desc,
  input  logic                       fb_ready,
  input  logic                       ring_in_valid,
  input  ring_packet_t               ring_in_data,
  output logic                       ring_out_valid,
  output ring_packet_t               ring_out_data,
  output logic                       chain_out_valid,
  output ring_packet_t               chain_out_data,
  input  logic                       chain_in_valid,
  input  ring_packet_t               chain_in_data
);

  logic         core_rst;
  logic         ring_rst;
  logic         fb_transfer;
  logic         node_in_valid;
  ring_packet_t node_in_data;
  logic         node_out_valid;
  ring_packet_t node_out_data;
  logic         req;
  logic [11:0]  req_address;
  logic         req_write;
  logic [31:0]  req_data;
  logic         ack;
  logic [1:0]   ack_status;
  logic [31:0]  ack_data;
  logic         access;
  logic [1:0]   access_status;
  logic [31:0]  access_data;

  cng_reset_dist u_reset (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .core_rst      (core_rst),
    .ring_rst      (ring_rst),
    .port_core_rst (port_core_rst),
    .port_ring_rst (port_ring_rst)
  );

  // register ring
  cng_ring_controller u_ring (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .node_in_valid   (node_in_valid),
    .node_in_data    (node_in_data),
    .node_out_valid  (node_out_valid),
    .node_out_data   (node_out_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data)
  );

  cng_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .station        (4'd0),
    .ring_in_valid  (node_in_valid),
    .ring_in_data   (node_in_data),
    .ring_out_valid (node_out_valid),
    .ring_out_data  (node_out_data),
    .core_rst       (core_rst),
    .req            (req),
    .req_address    (req_address),
    .req_write      (req_write),
    .req_data       (req_data),
    .ack            (ack),
    .ack_status     (ack_status),
    .ack_data       (ack_data)
  );

  // hub registers
  cng_reg_handshake u_handshake (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .req           (req),
    .ack           (ack),
    .access        (access),
    .access_status (access_status),
    .access_data   (access_data),
    .ack_status    (ack_status),
    .ack_data      (ack_data)
  );

  cng_hub_regs u_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .access        (access),
    .address       (req_address),
    .write         (req_write),
    .write_data    (req_data),
    .access_status (access_status),
    .access_data   (access_data),
    .fb_transfer   (fb_transfer),
    .tod_ns        (tod_ns)
  );

  // feedback merge
  cng_fb_merge u_merge (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .port_fb_valid  (port_fb_valid),
    .port_fb_desc   (port_fb_desc),
    .port_fb_credit (port_fb_credit),
    .fb_valid       (fb_valid),
    .fb_desc        (fb_desc),
    .fb_ready       (fb_ready),
    .fb_transfer    (fb_transfer)
  );

endmodule
