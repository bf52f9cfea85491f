module cng_stat_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        count,
  input  logic        read_low,
  output logic [31:0] low_word,
  output logic [31:0] high_word
);

  logic [47:0] value_q;
  logic [15:0] high_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      value_q <= '0;
    end else if (count) begin
      value_q <= value_q + 48'd1;
    end
  end

  // high word snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      high_q <= '0;
    end else if (read_low) begin
      high_q <= value_q[47:32];
    end
  end

  assign low_word = value_q[31:0];
  assign high_word = {16'h0000, high_q};

endmodule
