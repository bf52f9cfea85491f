module cng_fb_fifo
  import cng_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  logic      scan_en,
  input  logic      push,
  input  feedback_t push_data,
  input  logic      pop,
  output feedback_t head,
  output logic      filled_next
);

  localparam int DEPTH = CREDITS;
  localparam int WIDTH = $bits(feedback_t);

  logic [DEPTH-1:0]            write_slot_q;
  logic [DEPTH-1:0]            read_slot_q;
  logic [3:0]                  count_q;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]            head_bits;

  // storage, one gated clock per entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    cng_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_slot_q[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry[slot] = entry_q;
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= {{(DEPTH - 1){1'b0}}, 1'b1};
      read_slot_q <= {{(DEPTH - 1){1'b0}}, 1'b1};
      count_q <= '0;
    end else begin
      if (push) begin
        write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
      end
      count_q <= count_q + {3'b000, push} - {3'b000, pop};
    end
  end

  // read select
  always_comb begin
    head_bits = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_bits = head_bits | (entry[slot] & {WIDTH{read_slot_q[slot]}});
    end
  end

  assign head = head_bits;

  // The arbiter registers its grant a cycle ahead and needs the fill level
  // after this cycle's push and pop.
  assign filled_next = push | (count_q > 4'd1) | ((count_q != 4'd0) & ~pop);

  // credits keep pushes within the depth
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count_q == 4'(DEPTH)));
      assert (!(pop && count_q == 4'd0));
    end
  end

endmodule
