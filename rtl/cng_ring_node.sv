module cng_ring_node
  import cng_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic [3:0]   station,
  input  logic         ring_in_valid,
  input  ring_packet_t ring_in_data,
  output logic         ring_out_valid,
  output ring_packet_t ring_out_data,
  input  logic         core_rst,
  output logic         req,
  output logic [11:0]  req_address,
  output logic         req_write,
  output logic [31:0]  req_data,
  input  logic         ack,
  input  logic [1:0]   ack_status,
  input  logic [31:0]  ack_data
);

  logic core_in_reset;
  logic ack_seen;
  logic held_q;
  logic answered_q;
  logic req_q;
  logic [11:0] address_q;
  logic write_q;
  logic [31:0] data_q;
  logic [3:0] hops_q;
  logic [1:0] status_q;
  logic addressed;
  logic claim;
  logic send;
  logic take_ack;
  logic drop;
  ring_packet_t passing;
  ring_packet_t response;

  cng_sync u_core_rst_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(core_rst),
    .q(core_in_reset)
  );

  // the acknowledge synchronizer has no reset, because after a ring reset no
  // request may be raised before the acknowledge is really low
  cng_sync u_ack_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(ack),
    .q(ack_seen)
  );

  // request decode
  assign addressed = ring_in_valid & ~ring_in_data.response & (ring_in_data.station == station);
  assign claim = addressed & ~held_q & ~core_in_reset;
  assign take_ack = held_q & ~answered_q & req_q & ack_seen;
  assign drop = held_q & ~answered_q & core_in_reset;
  assign send = held_q & answered_q & ~ring_in_valid;

  // held request and its response
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      held_q <= 1'b0;
      answered_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      if (claim) begin
        held_q <= 1'b1;
        answered_q <= 1'b0;
      end else if (send) begin
        held_q <= 1'b0;
      end else if (drop || take_ack) begin
        answered_q <= 1'b1;
      end
      if (drop || take_ack) begin
        req_q <= 1'b0;
      end else if (held_q && !answered_q && !ack_seen) begin
        req_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (claim) begin
      address_q <= ring_in_data.address;
      write_q <= ring_in_data.write;
      data_q <= ring_in_data.data;
      hops_q <= ring_in_data.hops;
    end else if (drop) begin
      status_q <= STATUS_IN_RESET;
    end else if (take_ack) begin
      status_q <= ack_status;
      if (!write_q && ack_status == STATUS_DONE) begin
        data_q <= ack_data;
      end
    end
  end

  // a request that finds the node busy or its core in reset becomes its own
  // response in place
  always_comb begin
    passing = ring_in_data;
    if (addressed && !claim) begin
      passing.response = 1'b1;
      passing.status = held_q ? STATUS_BUSY : STATUS_IN_RESET;
    end
  end

  assign response = '{
    status: status_q,
    response: 1'b1,
    write: write_q,
    hops: hops_q,
    station: station,
    address: address_q,
    data: data_q
  };

  // output register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid & ~claim) | send;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      ring_out_data <= passing;
    end else begin
      ring_out_data <= response;
    end
  end

  assign req = req_q;
  assign req_address = address_q;
  assign req_write = write_q;
  assign req_data = data_q;

endmodule
