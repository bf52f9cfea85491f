module cng_fb_merge
  import cng_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic      [PARTITIONS-1:0]   port_fb_valid,
  input  feedback_t [PARTITIONS-1:0]   port_fb_desc,
  output logic      [PARTITIONS-1:0]   port_fb_credit,
  output logic                         fb_valid,
  output feedback_t                    fb_desc,
  input  logic                         fb_ready,
  output logic                         fb_transfer
);

  localparam int WIDTH = $bits(feedback_t);
  localparam int LANES = 3;
  localparam int LANE_WIDTH = WIDTH / LANES;

  logic      [PARTITIONS-1:0]            in_valid_q;
  feedback_t [PARTITIONS-1:0]            in_desc_q;
  feedback_t [PARTITIONS-1:0]            head;
  logic      [PARTITIONS-1:0]            head_valid_next;
  logic      [PARTITIONS-1:0]            pop;
  logic      [PARTITIONS-1:0]            credit_q;
  logic      [LANES-1:0][PARTITIONS-1:0] grant_q;
  logic      [PARTITIONS-1:0]            after_last_q;
  logic      [LANES-1:0][PARTITIONS-1:0] after_last;
  logic      [LANES-1:0][PARTITIONS-1:0] ahead;
  logic      [LANES-1:0][PARTITIONS-1:0] grant_next;
  logic      [PARTITIONS-1:0]            first_waiting;
  logic                                  move;
  logic      [WIDTH-1:0]                 moved;
  logic      [1:0][WIDTH-1:0]            out_entry;
  logic                                  out_write_slot_q;
  logic                                  out_read_slot_q;
  logic                                  out_valid_q;
  logic                                  out_full_q;
  logic      [PARTITIONS-1:0]            pop_full_q;
  logic                                  out_taken;
  logic                                  transfer_q;

  function automatic logic [PARTITIONS-1:0] first_set(input logic [PARTITIONS-1:0] request);
    logic [PARTITIONS-1:0] taken;
    logic                  below;
    taken = '0;
    below = 1'b0;
    for (int index = 0; index < PARTITIONS; index++) begin
      taken[index] = request[index] & ~below;
      below = below | request[index];
    end
    return taken;
  endfunction

  function automatic logic [PARTITIONS-1:0] above(input logic [PARTITIONS-1:0] grant);
    logic [PARTITIONS-1:0] result;
    result = '0;
    for (int index = 1; index < PARTITIONS; index++) begin
      result[index] = result[index-1] | grant[index-1];
    end
    return result;
  endfunction

  // partition inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= port_fb_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_desc_q <= port_fb_desc;
  end

  // FIFOs with registered heads
  for (genvar port = 0; port < PARTITIONS; port++) begin : gen_port
    cng_fb_fifo u_fifo (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .push            (in_valid_q[port]),
      .push_data       (in_desc_q[port]),
      .pop             (pop[port]),
      .head            (head[port]),
      .head_valid_next (head_valid_next[port])
    );
  end

  // The grant for the next cycle is registered, from the heads and the last
  // served partition as they stand after this cycle. An entry then moves in
  // every cycle in which the output buffer has room.
  assign move = (grant_q[0] != '0) & ~out_full_q;
  assign pop = grant_q[0] & ~pop_full_q;
  assign first_waiting = first_set(head_valid_next);

  // Each copy of the grant selects a third of the bits, and copy 0 also
  // serves the control. Every copy finds the last served partition from its
  // own value, so synthesis keeps the copies apart.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      after_last[lane] = move ? above(grant_q[lane]) : after_last_q;
      ahead[lane] = head_valid_next & after_last[lane];
      grant_next[lane] = (ahead[lane] != '0) ? first_set(ahead[lane]) : first_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= '0;
      after_last_q <= '0;
      credit_q <= '0;
    end else begin
      grant_q <= grant_next;
      after_last_q <= after_last[0];
      credit_q <= pop;
    end
  end

  always_comb begin
    moved = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      for (int port = 0; port < PARTITIONS; port++) begin
        moved[bit_index] = moved[bit_index]
                         | (head[port][bit_index] & grant_q[bit_index / LANE_WIDTH][port]);
      end
    end
  end

  // output buffer
  // Only the read slot and the fill flags see fb_ready, because its input
  // budget leaves too little time for more.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_out
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    cng_clock_gate u_gate (
      .clk         (clk),
      .enable      (move & (out_write_slot_q == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= moved;
    end

    assign out_entry[slot] = entry_q;
  end

  assign out_taken = out_valid_q & fb_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_write_slot_q <= 1'b0;
      out_read_slot_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_full_q <= 1'b0;
      transfer_q <= 1'b0;
    end else begin
      out_write_slot_q <= out_write_slot_q ^ move;
      out_read_slot_q <= out_read_slot_q ^ out_taken;
      out_valid_q <= move | out_full_q | (out_valid_q & ~out_taken);
      out_full_q <= (out_full_q | (out_valid_q & move)) & ~out_taken;
      transfer_q <= out_taken;
    end
  end

  // Each FIFO pops on a copy of the full flag of its own, which can stand
  // beside it. One flag driving all eight FIFOs across the hub band missed
  // setup. Every copy follows its own value, so synthesis keeps them apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_full_q <= '0;
    end else begin
      for (int port = 0; port < PARTITIONS; port++) begin
        pop_full_q[port] <= (pop_full_q[port] | (out_valid_q & move)) & ~out_taken;
      end
    end
  end

  assign port_fb_credit = credit_q;
  assign fb_valid = out_valid_q;
  assign fb_desc = out_entry[out_read_slot_q];
  assign fb_transfer = transfer_q;

endmodule
