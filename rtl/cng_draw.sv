module cng_draw
  import cng_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stage_clk_s8,
  input  logic [2:0]  port_index,
  input  logic        seed_load,
  input  logic [31:0] seed_value,
  input  logic        s7_valid,
  input  logic [7:0]  s7_level,
  input  logic [1:0]  s7_ecn,
  output logic        s8_mark,
  output logic        s8_ecn_set
);

  logic [31:0] state;
  logic [31:0] advanced;
  logic [31:0] seeded;
  logic        mark;

  assign advanced = (state >> 1) ^ (state[0] ? LFSR_TAPS : 32'd0);
  assign seeded = seed_value ^ {port_index, 29'd0};

  // a seed load wins over the advance of a draw in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEED_RESET ^ {port_index, 29'd0};
    end else if (seed_load) begin
      state <= (seeded == 32'd0) ? 32'd1 : seeded;
    end else if (s7_valid) begin
      state <= advanced;
    end
  end

  assign mark = state[7:0] < s7_level;

  always_ff @(posedge stage_clk_s8) begin
    s8_mark <= mark;
    s8_ecn_set <= mark && (s7_ecn == 2'b01 || s7_ecn == 2'b10);
  end

endmodule
