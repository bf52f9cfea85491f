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
  output logic      head_valid_next
);

  // The head register counts toward the partition's credits, so the storage
  // behind it holds one entry less.
  localparam int DEPTH = CREDITS - 1;
  localparam int WIDTH = $bits(feedback_t);
  localparam int LANES = 3;
  localparam int LANE_WIDTH = WIDTH / LANES;

  logic [DEPTH-1:0]            write_slot_q;
  logic [LANES-1:0][DEPTH-1:0] read_slot_q;
  logic [2:0]                  count_q;
  logic                        stored;
  logic                        load;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]            read_bits;
  logic                        head_clk;
  logic                        head_valid_q;
  feedback_t                   head_q;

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

  // The head loads from the storage whenever it is empty or leaving.
  assign stored = count_q != 3'd0;
  assign load = stored & (~head_valid_q | pop);

  // pointers and fill level
  // Each lane of the read slot drives a third of the read mux and rotates on
  // its own value, so synthesis keeps the copies apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= {{(DEPTH - 1){1'b0}}, 1'b1};
      read_slot_q <= {LANES{{(DEPTH - 1){1'b0}}, 1'b1}};
      count_q <= '0;
    end else begin
      if (push) begin
        write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (load) begin
          read_slot_q[lane] <= {read_slot_q[lane][DEPTH-2:0], read_slot_q[lane][DEPTH-1]};
        end
      end
      count_q <= count_q + {2'b00, push} - {2'b00, load};
    end
  end

  // read mux, by lane
  always_comb begin
    read_bits = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        read_bits[bit_index] = read_bits[bit_index]
                             | (entry[slot][bit_index] & read_slot_q[bit_index / LANE_WIDTH][slot]);
      end
    end
  end

  // head register
  cng_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= read_bits;
  end

  assign head_valid_next = stored | (head_valid_q & ~pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
    end
  end

  assign head = head_q;

  // credits keep pushes within the depth
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count_q == 3'(DEPTH)));
      assert (!(pop && !head_valid_q));
    end
  end

endmodule
