module stat_counter_props (
  input logic        clk,
  input logic        rst,
  input logic        count,
  input logic        read_low,
  input logic [47:0] start_value,
  input logic [15:0] start_high
);

  logic [31:0] low_word;
  logic [31:0] high_word;
  logic first_q = 1'b1;
  logic [47:0] value_q;
  logic [15:0] high_q;
  logic [47:0] value;
  logic [15:0] high;
  logic wrap_q = 1'b0;

  cng_stat_counter dut (
    .clk(clk),
    .rst(rst),
    .count(count),
    .read_low(read_low),
    .low_word(low_word),
    .high_word(high_word)
  );

  // reference and counter both start from the free inputs of the first
  // cycle, which covers every start state
  assign value = first_q ? start_value : value_q;
  assign high = first_q ? start_high : high_q;

  always_ff @(posedge clk) begin
    first_q <= 1'b0;
    wrap_q <= ~rst & count & (value == '1);
    if (rst) begin
      value_q <= '0;
      high_q <= '0;
    end else begin
      value_q <= value + 48'(count);
      high_q <= read_low ? value[47:32] : high;
    end
  end

  always_comb begin
    if (first_q) begin
      assume (dut.value_q == start_value);
      assume (dut.high_q == start_high);
    end

    // counter and snapshot
    assert (dut.value_q == value);
    assert (low_word == value[31:0]);
    assert (high_word == {16'h0000, high});

    // wrap
    if (wrap_q) begin
      assert (dut.value_q == 48'h000000000000);
    end
  end

endmodule
