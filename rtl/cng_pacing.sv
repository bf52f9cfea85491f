module cng_pacing
  import cng_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        stage_clk_s5,
  input  logic        stage_clk_s6,
  input  logic        stage_clk_s7,
  input  logic        stage_clk_s8,
  input  logic        stage_clk_s9,
  input  logic        stage_clk_s10,
  input  logic        s5_valid,
  input  logic        s8_valid,
  input  logic [7:0]  s5_bucket,
  input  logic [7:0]  s6_bucket,
  input  logic [7:0]  s7_bucket,
  input  logic [7:0]  s8_bucket,
  input  logic [7:0]  s9_bucket,
  input  logic [31:0] s4_stamp,
  input  logic [15:0] s4_pace_interval,
  input  logic        s8_mark,
  input  logic        credit_return,
  input  logic [6:0]  clear_row,
  output logic [31:0] s9_stamp,
  output logic        s9_sent,
  output logic        s9_held
);

  logic [63:0]   notify_read;
  logic          s10_sent;
  logic [30:0]   s10_time;

  logic [31:0] s5_stamp;
  logic [15:0] s5_pace_interval;

  always_ff @(posedge stage_clk_s5) begin
    s5_stamp <= s4_stamp;
    s5_pace_interval <= s4_pace_interval;
  end

  // S5: notify read; match the descriptors whose writes the read misses
  logic [31:0] s6_stamp;
  logic [15:0] s6_pace_interval;
  logic        s6_match_third;
  logic        s6_match_fourth;

  always_ff @(posedge stage_clk_s6) begin
    s6_stamp <= s5_stamp;
    s6_pace_interval <= s5_pace_interval;
    s6_match_third <= s5_bucket == s8_bucket;
    s6_match_fourth <= s5_bucket == s9_bucket;
  end

  // S6: bucket state from the row half, or from a notification in flight
  bucket_state_t s6_state;

  always_comb begin
    if (s6_match_third && s9_sent) begin
      s6_state = {1'b1, s9_stamp[30:0]};
    end else if (s6_match_fourth && s10_sent) begin
      s6_state = {1'b1, s10_time};
    end else if (s6_bucket[0]) begin
      s6_state = bucket_state_t'(notify_read[63:32]);
    end else begin
      s6_state = bucket_state_t'(notify_read[31:0]);
    end
  end

  logic [31:0]   s7_stamp;
  logic [15:0]   s7_pace_interval;
  bucket_state_t s7_state;
  logic          s7_match_second;

  always_ff @(posedge stage_clk_s7) begin
    s7_stamp <= s6_stamp;
    s7_pace_interval <= s6_pace_interval;
    s7_state <= s6_state;
    s7_match_second <= s6_bucket == s8_bucket;
  end

  // S7: elapsed time against the older state and against the descriptor ahead
  logic        s7_second_hit;
  logic [30:0] s7_state_elapsed;
  logic [30:0] s7_second_elapsed;

  assign s7_second_hit = s7_match_second && s9_sent;
  assign s7_state_elapsed = s7_stamp[30:0] - s7_state.time_ns;
  assign s7_second_elapsed = s7_stamp[30:0] - s9_stamp[30:0];

  logic [31:0] s8_stamp;
  logic [20:0] s8_interval;
  logic        s8_other_armed;
  logic [30:0] s8_other_elapsed;
  logic        s8_match_first;
  logic [30:0] s8_first_elapsed;

  always_ff @(posedge stage_clk_s8) begin
    s8_stamp <= s7_stamp;
    s8_interval <= {s7_pace_interval, 5'd0};
    s8_other_armed <= s7_second_hit || s7_state.armed;
    s8_other_elapsed <= s7_second_hit ? s7_second_elapsed : s7_state_elapsed;
    s8_match_first <= s7_bucket == s8_bucket;
    s8_first_elapsed <= s7_stamp[30:0] - s8_stamp[30:0];
  end

  // S8: notification decision and credits
  logic [3:0] credits;
  logic       first_hit;
  logic       due;
  logic       candidate;
  logic       have_credit;
  logic       sent;

  assign first_hit = s8_match_first && s9_sent;
  assign due = first_hit ? s8_first_elapsed >= 31'(s8_interval) : !s8_other_armed || s8_other_elapsed >= 31'(s8_interval);
  assign candidate = s8_valid && s8_mark && due;
  assign have_credit = credits != 4'd0;
  assign sent = candidate && have_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(CREDITS);
      s9_sent <= 1'b0;
      s9_held <= 1'b0;
      s10_sent <= 1'b0;
    end else begin
      credits <= credits + 4'(credit_return) - 4'(sent);
      s9_sent <= sent;
      s9_held <= candidate && !have_credit;
      s10_sent <= s9_sent;
    end
  end

  always_ff @(posedge stage_clk_s9) begin
    s9_stamp <= s8_stamp;
  end

  always_ff @(posedge stage_clk_s10) begin
    s10_time <= s9_stamp[30:0];
  end

  // S9: notify write, or clear in reset
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_enable = rst || s9_sent;
  assign write_address = rst ? clear_row : s9_bucket[7:1];
  assign write_data = rst ? 64'd0 : {2{1'b1, s9_stamp[30:0]}};

  always_comb begin
    if (rst) begin
      write_mask = {64{1'b1}};
    end else if (s9_bucket[0]) begin
      write_mask = {{32{1'b1}}, 32'd0};
    end else begin
      write_mask = {32'd0, {32{1'b1}}};
    end
  end

  cng_sram_128x64 u_notify_ram (
    .clk           (clk),
    .read_enable   (s5_valid),
    .read_address  (s5_bucket[7:1]),
    .read_data     (notify_read),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

endmodule
