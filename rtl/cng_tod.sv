module cng_tod
  import cng_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] write_data,
  input  logic        write_frac,
  input  logic        write_ns_low,
  input  logic        write_ns_high,
  input  logic        write_increment_frac,
  input  logic        write_increment_ns,
  input  logic        read_frac,
  output logic [31:0] frac,
  output logic [47:0] captured_ns,
  output logic [39:0] increment,
  output logic [31:0] tod_ns
);

  logic [79:0] stage_q;
  logic        load_q;
  logic [31:0] increment_stage_q;
  logic [39:0] increment_q;
  logic [39:0] low_q;
  logic [39:0] high_q;
  logic [39:0] high_plus_q;
  logic [47:0] captured_q;
  logic [31:0] tod_ns_q;
  logic [40:0] low_sum;
  logic        carry;
  logic [39:0] high_base;
  logic [39:0] high_next;

  // staging
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_q <= '0;
      load_q <= 1'b0;
      increment_stage_q <= INC_FRAC_RESET;
      increment_q <= {8'h00, INC_FRAC_RESET};
    end else begin
      if (write_frac) begin
        stage_q[31:0] <= write_data;
      end
      if (write_ns_low) begin
        stage_q[63:32] <= write_data;
      end
      if (write_ns_high) begin
        stage_q[79:64] <= write_data[15:0];
      end
      load_q <= write_ns_high;
      if (write_increment_frac) begin
        increment_stage_q <= write_data;
      end
      if (write_increment_ns) begin
        increment_q <= {write_data[7:0], increment_stage_q};
      end
    end
  end

  // The counter is split at bit 40. The upper half keeps its value plus one
  // ready in high_plus_q, and the carry out of the lower add only selects,
  // to keep an 80-bit carry chain out of the cycle.
  assign low_sum = {1'b0, low_q} + {1'b0, increment_q};
  assign carry = low_sum[40];
  assign high_base = load_q ? stage_q[79:40] : high_plus_q;
  assign high_next = high_base + 40'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_q <= '0;
      high_q <= '0;
      high_plus_q <= 40'd1;
    end else if (load_q) begin
      low_q <= stage_q[39:0];
      high_q <= stage_q[79:40];
      high_plus_q <= high_next;
    end else begin
      low_q <= low_sum[39:0];
      if (carry) begin
        high_q <= high_plus_q;
        high_plus_q <= high_next;
      end
    end
  end

  // read capture
  always_ff @(posedge clk) begin
    if (rst) begin
      captured_q <= '0;
    end else if (read_frac) begin
      captured_q <= {high_q, low_q[39:32]};
    end
  end

  // distribution to the partitions
  always_ff @(posedge clk) begin
    tod_ns_q <= {high_q[23:0], low_q[39:32]};
  end

  assign frac = low_q[31:0];
  assign captured_ns = captured_q;
  assign increment = increment_q;
  assign tod_ns = tod_ns_q;

endmodule
