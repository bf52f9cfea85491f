module cng_rate_level (
  input  logic        stage_clk_s5,
  input  logic        stage_clk_s6,
  input  logic        stage_clk_s7,
  input  logic [15:0] s4_sojourn,
  input  logic [15:0] s4_depth_threshold,
  input  logic [15:0] s4_sojourn_threshold,
  input  logic [15:0] s4_utilization_target,
  input  logic [3:0]  s4_depth_shift,
  input  logic [3:0]  s4_sojourn_shift,
  input  logic [3:0]  s4_utilization_shift,
  input  logic [7:0]  s4_max_level,
  input  logic [15:0] s5_depth,
  input  logic [15:0] s5_average,
  output logic [15:0] s5_sojourn,
  output logic [7:0]  s7_level
);

  // (value - threshold) >> shift above the threshold, else 0
  function automatic logic [15:0] term(input logic [15:0] value, input logic [15:0] threshold, input logic [3:0] shift);
    logic [16:0] excess;
    excess = {1'b0, value} - {1'b0, threshold};
    return excess[16] ? 16'h0000 : excess[15:0] >> shift;
  endfunction

  logic [15:0] s5_depth_threshold;
  logic [15:0] s5_sojourn_threshold;
  logic [15:0] s5_utilization_target;
  logic [3:0]  s5_depth_shift;
  logic [3:0]  s5_sojourn_shift;
  logic [3:0]  s5_utilization_shift;
  logic [7:0]  s5_max_level;

  always_ff @(posedge stage_clk_s5) begin
    s5_sojourn <= s4_sojourn;
    s5_depth_threshold <= s4_depth_threshold;
    s5_sojourn_threshold <= s4_sojourn_threshold;
    s5_utilization_target <= s4_utilization_target;
    s5_depth_shift <= s4_depth_shift;
    s5_sojourn_shift <= s4_sojourn_shift;
    s5_utilization_shift <= s4_utilization_shift;
    s5_max_level <= s4_max_level;
  end

  // S5: terms
  logic [15:0] s6_depth_term;
  logic [15:0] s6_sojourn_term;
  logic [15:0] s6_utilization_term;
  logic [7:0]  s6_max_level;

  always_ff @(posedge stage_clk_s6) begin
    s6_depth_term <= term(s5_depth, s5_depth_threshold, s5_depth_shift);
    s6_sojourn_term <= term(s5_sojourn, s5_sojourn_threshold, s5_sojourn_shift);
    s6_utilization_term <= term(s5_average, s5_utilization_target, s5_utilization_shift);
    s6_max_level <= s5_max_level;
  end

  // S6: sum and limit
  logic [17:0] s6_sum;

  assign s6_sum = 18'(s6_depth_term) + 18'(s6_sojourn_term) + 18'(s6_utilization_term);

  always_ff @(posedge stage_clk_s7) begin
    s7_level <= (s6_sum > 18'(s6_max_level)) ? s6_max_level : s6_sum[7:0];
  end

endmodule
