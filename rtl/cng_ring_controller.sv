module cng_ring_controller
  import cng_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_in_valid,
  input  ring_packet_t ring_in_data,
  output logic         ring_out_valid,
  output ring_packet_t ring_out_data,
  output logic         node_in_valid,
  output ring_packet_t node_in_data,
  input  logic         node_out_valid,
  input  ring_packet_t node_out_data,
  output logic         chain_out_valid,
  output ring_packet_t chain_out_data,
  input  logic         chain_in_valid,
  input  ring_packet_t chain_in_data
);

  localparam logic [3:0] LAST_STATION = 4'd8;

  logic         forward;
  logic         claim;
  logic         unknown_station;
  logic         answer_now;
  logic         dispatch;
  ring_packet_t passed;
  ring_packet_t answer;
  logic         returned_valid;
  ring_packet_t returned;
  logic         out_valid_q;
  ring_packet_t out_data_q;
  logic         buffer_valid_q;
  ring_packet_t buffer_q;
  logic         outstanding_q;
  logic         chain_out_valid_q;
  ring_packet_t chain_out_data_q;
  logic         chain_in_valid_q;
  ring_packet_t chain_in_data_q;

  // claim or forward
  assign forward = ring_in_valid & (ring_in_data.response | (ring_in_data.hops != 4'd0));
  assign claim = ring_in_valid & ~ring_in_data.response & (ring_in_data.hops == 4'd0);
  assign unknown_station = ring_in_data.station > LAST_STATION;
  assign answer_now = claim & (unknown_station | outstanding_q);
  assign dispatch = claim & ~unknown_station & ~outstanding_q;

  always_comb begin
    passed = ring_in_data;
    passed.hops = ring_in_data.hops - {3'b000, ~ring_in_data.response};
  end

  always_comb begin
    answer = ring_in_data;
    answer.response = 1'b1;
    answer.status = unknown_station ? STATUS_REFUSED : STATUS_BUSY;
  end

  // Only one claimed request is ever outstanding, so its response never
  // meets another returned packet. A response that finds a forwarded packet
  // in the way waits in the buffer, and a claim cycle always frees the
  // output slot that an immediate answer then takes.
  assign returned_valid = node_out_valid | chain_in_valid_q;
  assign returned = node_out_valid ? node_out_data : chain_in_data_q;

  // ring output
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= forward | buffer_valid_q | answer_now;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      out_data_q <= passed;
    end else if (buffer_valid_q) begin
      out_data_q <= buffer_q;
    end else begin
      out_data_q <= answer;
    end
  end

  // response buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid_q <= 1'b0;
      outstanding_q <= 1'b0;
    end else begin
      buffer_valid_q <= returned_valid | (buffer_valid_q & (forward | answer_now));
      if (dispatch) begin
        outstanding_q <= 1'b1;
      end else if (buffer_valid_q & ~forward) begin
        outstanding_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (returned_valid) begin
      buffer_q <= returned;
    end else if (answer_now) begin
      buffer_q <= answer;
    end
  end

  // partition chain, registered at both ends
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_out_valid_q <= 1'b0;
      chain_in_valid_q <= 1'b0;
    end else begin
      chain_out_valid_q <= dispatch & (ring_in_data.station != 4'd0);
      chain_in_valid_q <= chain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_out_data_q <= ring_in_data;
    chain_in_data_q <= chain_in_data;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;
  assign node_in_valid = dispatch & (ring_in_data.station == 4'd0);
  assign node_in_data = ring_in_data;
  assign chain_out_valid = chain_out_valid_q;
  assign chain_out_data = chain_out_data_q;

endmodule
