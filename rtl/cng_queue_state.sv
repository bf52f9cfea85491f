module cng_queue_state
  import cng_pkg::*;
#(
  parameter int NUM_PROFILES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [6:1]                  stage_clk,
  input  logic                        s0_valid,
  input  logic                        s4_valid,
  input  logic                        s5_valid,
  input  logic [6:0]                  s0_queue,
  input  logic [31:0]                 s0_enq_time,
  input  logic [13:0]                 s1_length,
  input  logic [6:0]                  s2_queue,
  input  logic [6:0]                  s3_queue,
  input  logic [6:0]                  s4_queue,
  input  logic [15:0]                 s4_depth,
  input  logic [6:0]                  s5_queue,
  input  logic [31:0]                 tod,
  input  logic [3:0]                  window_exp,
  input  logic [QUEUES-1:0][PROFILE_INDEX_BITS-1:0] queue_map,
  input  logic [BREAKOUT_PORTS-1:0][15:0] recip,
  input  profile_t [NUM_PROFILES-1:0] profiles,
  input  logic [6:0]                  clear_row,
  output logic [31:0]                 s4_stamp,
  output logic [15:0]                 s4_sojourn,
  output logic [15:0]                 s4_depth_threshold,
  output logic [15:0]                 s4_sojourn_threshold,
  output logic [15:0]                 s4_utilization_target,
  output logic [3:0]                  s4_depth_shift,
  output logic [3:0]                  s4_sojourn_shift,
  output logic [3:0]                  s4_utilization_shift,
  output logic [7:0]                  s4_max_level,
  output logic [15:0]                 s4_pace_interval,
  output logic [15:0]                 s5_average,
  output peak_row_t                   s5_peak
);

  // min(count >> shift, 0xFFFF), the share of the window used
  function automatic logic [15:0] utilization(input logic [27:0] count, input logic [2:0] shift);
    logic [27:0] scaled;
    scaled = count >> shift;
    return (|scaled[27:16]) ? 16'hFFFF : scaled[15:0];
  endfunction

  // ((2^k - 1) * average + used) >> k with k = weight + 1, which equals
  // average + ((used - average) >>> k)
  function automatic logic [15:0] fold(input logic [15:0] average, input logic [15:0] used, input logic [1:0] weight);
    logic [19:0] wide_average;
    logic [19:0] wide_used;
    wide_average = 20'(average);
    wide_used = 20'(used);
    case (weight)
      2'd0: return 16'((wide_average + wide_used) >> 1);
      2'd1: return 16'(((wide_average << 2) - wide_average + wide_used) >> 2);
      2'd2: return 16'(((wide_average << 3) - wide_average + wide_used) >> 3);
      default: return 16'(((wide_average << 4) - wide_average + wide_used) >> 4);
    endcase
  endfunction

  // count + sample, saturating
  function automatic logic [27:0] accumulate(input logic [27:0] count, input logic [21:0] sample);
    logic [28:0] sum;
    sum = 29'(count) + 29'(sample);
    return sum[28] ? 28'hFFFFFFF : sum[27:0];
  endfunction

  // written rows: r_* holds the row written by the descriptor now in S5,
  // previous_* the one before it
  qstate_row_t r_qstate;
  peak_row_t   r_peak;
  logic [15:0] r_used_next;
  qstate_row_t previous_qstate;
  peak_row_t   previous_peak;

  logic [63:0] qstate_read;
  logic [63:0] peak_read;

  // S0: window tag, queue map, line time, sram read
  logic [19:0] s0_tag;
  logic [19:0] s0_tag_before;

  logic [31:0] s0_age;

  assign s0_tag = 20'(tod >> window_exp);
  assign s0_tag_before = s0_tag - 20'd1;
  assign s0_age = tod - s0_enq_time;

  logic [31:0] s1_stamp;
  logic [2:0]  s1_shift;
  logic [19:0] s1_tag;
  logic [19:0] s1_tag_before;
  logic [PROFILE_INDEX_BITS-1:0] s1_profile_index;
  logic [15:0] s1_recip;
  logic [15:0] s1_sojourn;
  logic        s1_hit_written;
  logic        s1_hit_previous;

  always_ff @(posedge stage_clk[1]) begin
    s1_stamp <= tod;
    s1_shift <= window_exp[2:0];
    s1_tag <= s0_tag;
    s1_tag_before <= s0_tag_before;
    s1_profile_index <= queue_map[s0_queue];
    s1_recip <= recip[s0_queue[6:4]];
    if (s0_age[31]) begin
      s1_sojourn <= 16'h0000;
    end else if (|s0_age[30:20]) begin
      s1_sojourn <= 16'hFFFF;
    end else begin
      s1_sojourn <= 16'(s0_age >> 4);
    end
    s1_hit_written <= s4_valid && s0_queue == s4_queue;
    s1_hit_previous <= s5_valid && s0_queue == s5_queue;
  end

  // S1: merge the two oldest writes that the read missed, gap, profile
  qstate_row_t s1_qstate;
  peak_row_t   s1_peak;
  logic [19:0] s1_gap;
  logic [3:0][17:0] s1_product;
  profile_t    s1_profile;

  always_comb begin
    s1_qstate = qstate_row_t'(qstate_read);
    s1_peak = peak_row_t'(peak_read);
    if (s1_hit_written) begin
      s1_qstate = r_qstate;
      s1_peak = r_peak;
    end else if (s1_hit_previous) begin
      s1_qstate = previous_qstate;
      s1_peak = previous_peak;
    end
  end

  assign s1_gap = s1_tag_before - s1_qstate.tag;
  // length times each 4-bit slice of the line time, summed in S2
  for (genvar slice = 0; slice < 4; slice++) begin : g_line_time
    assign s1_product[slice] = 18'(s1_length) * 18'(s1_recip[4 * slice +: 4]);
  end

  always_comb begin
    s1_profile = '0;
    for (int p = 0; p < NUM_PROFILES; p++) begin
      s1_profile = s1_profile | (profiles[p] & {$bits(profile_t){s1_profile_index == PROFILE_INDEX_BITS'(p)}});
    end
  end

  logic [31:0] s2_stamp;
  logic [2:0]  s2_shift;
  logic [19:0] s2_tag;
  profile_t    s2_profile;
  logic [15:0] s2_sojourn;
  logic [27:0] s2_count;
  logic [15:0] s2_average;
  logic [15:0] s2_used;
  logic        s2_same;
  logic        s2_next;
  logic [19:0] s2_gap;
  peak_row_t   s2_peak;
  logic [3:0][17:0] s2_product;

  always_ff @(posedge stage_clk[2]) begin
    s2_stamp <= s1_stamp;
    s2_shift <= s1_shift;
    s2_tag <= s1_tag;
    s2_profile <= s1_profile;
    s2_sojourn <= s1_sojourn;
    s2_count <= s1_qstate.count;
    s2_average <= s1_qstate.average;
    s2_used <= utilization(s1_qstate.count, s1_shift);
    s2_same <= s1_qstate.tag == s1_tag;
    s2_next <= s1_qstate.tag == s1_tag_before;
    s2_gap <= s1_gap;
    s2_peak <= s1_peak;
    s2_product <= s1_product;
  end

  // S2: close the row's own window, decay factor, line time
  logic [15:0] s2_folded;
  logic [15:0] s2_factor;

  assign s2_folded = fold(s2_average, s2_used, s2_profile.fold_weight);

  cng_decay_table u_decay_table (
    .fold_weight (s2_profile.fold_weight),
    .windows     (s2_gap[7:0]),
    .factor      (s2_factor)
  );

  logic [31:0] s3_stamp;
  logic [2:0]  s3_shift;
  logic [19:0] s3_tag;
  profile_t    s3_profile;
  logic [15:0] s3_sojourn;
  logic [21:0] s3_sample;
  logic [27:0] s3_count;
  logic [15:0] s3_average;
  logic [15:0] s3_used;
  logic        s3_same;
  logic        s3_stale;
  peak_row_t   s3_peak;
  logic [15:0] s3_folded;
  logic [15:0] s3_factor;
  logic        s3_hit_written;
  logic        s3_hit_previous;

  always_ff @(posedge stage_clk[3]) begin
    s3_stamp <= s2_stamp;
    s3_shift <= s2_shift;
    s3_tag <= s2_tag;
    s3_profile <= s2_profile;
    s3_sojourn <= s2_sojourn;
    s3_sample <= 22'((30'(s2_product[0]) + (30'(s2_product[1]) << 4) + (30'(s2_product[2]) << 8) + (30'(s2_product[3]) << 12)) >> 8);
    s3_count <= s2_count;
    s3_average <= s2_average;
    s3_used <= s2_used;
    s3_same <= s2_same;
    s3_stale <= !s2_same && !s2_next;
    s3_peak <= s2_peak;
    s3_folded <= s2_folded;
    // a gap of 257 windows or more decays to 0
    s3_factor <= (|s2_gap[19:8]) ? 16'h0000 : s2_factor;
    s3_hit_written <= s4_valid && s2_queue == s4_queue;
    s3_hit_previous <= s5_valid && s2_queue == s5_queue;
  end

  // S3: decay product, choice among the older writes in flight
  logic [3:0][19:0] s3_decay_product;

  // folded average times each 4-bit slice of the factor, summed in S4
  for (genvar slice = 0; slice < 4; slice++) begin : g_decay
    assign s3_decay_product[slice] = 20'(s3_folded) * 20'(s3_factor[4 * slice +: 4]);
  end

  logic        s3_forward;
  qstate_row_t s3_forward_qstate;
  peak_row_t   s3_forward_peak;

  assign s3_forward = s3_hit_written || s3_hit_previous;
  assign s3_forward_qstate = s3_hit_written ? r_qstate : previous_qstate;
  assign s3_forward_peak = s3_hit_written ? r_peak : previous_peak;

  logic [31:0] s4_stamp_q;
  logic [19:0] s4_tag;
  profile_t    s4_profile;
  logic [15:0] s4_sojourn_q;
  logic [21:0] s4_sample;
  logic [15:0] s4_sample_used;
  logic [27:0] s4_count;
  logic [15:0] s4_average;
  logic [15:0] s4_used;
  logic        s4_same;
  logic        s4_stale;
  peak_row_t   s4_peak;
  logic [3:0][19:0] s4_decay_product;
  logic        s4_young;
  logic        s4_young_same;

  always_ff @(posedge stage_clk[4]) begin
    s4_stamp_q <= s3_stamp;
    s4_tag <= s3_tag;
    s4_profile <= s3_profile;
    s4_sojourn_q <= s3_sojourn;
    s4_sample <= s3_sample;
    s4_sample_used <= utilization(28'(s3_sample), s2_shift);
    if (s3_forward) begin
      s4_count <= s3_forward_qstate.count;
      s4_average <= s3_forward_qstate.average;
      s4_used <= utilization(s3_forward_qstate.count, s3_shift);
      s4_same <= s3_forward_qstate.tag == s3_tag;
      s4_stale <= 1'b0;
      s4_peak <= s3_forward_peak;
    end else begin
      s4_count <= s3_count;
      s4_average <= s3_average;
      s4_used <= s3_used;
      s4_same <= s3_same;
      s4_stale <= s3_stale;
      s4_peak <= s3_stale ? '0 : s3_peak;
    end
    s4_decay_product <= s3_decay_product;
    s4_young <= s4_valid && s3_queue == s4_queue;
    s4_young_same <= s3_tag == s4_tag;
  end

  // S4: the update loop. The row written last cycle and the row chosen in
  // S3 each get their own adder, fold and share, so that the loop runs from
  // the written-row register straight into arithmetic and the select follows.
  logic [27:0] young_kept;
  logic [15:0] young_folded;
  logic [15:0] young_used;
  logic [27:0] older_kept;
  logic [15:0] older_folded;
  logic [15:0] older_used;
  logic [15:0] decayed;
  logic        in_same;
  peak_row_t   in_peak;
  logic [27:0] kept_count;
  logic [15:0] kept_average;
  logic [15:0] new_average;
  logic [15:0] kept_used;
  qstate_row_t s4_qstate;
  peak_row_t   s4_peak_written;
  logic [15:0] s4_used_next;

  assign young_kept = accumulate(r_qstate.count, s4_sample);
  assign young_folded = fold(r_qstate.average, r_used_next, s4_profile.fold_weight);
  assign young_used = utilization(young_kept, s3_shift);
  assign older_kept = accumulate(s4_count, s4_sample);
  assign older_folded = fold(s4_average, s4_used, s4_profile.fold_weight);
  assign older_used = utilization(older_kept, s3_shift);
  assign decayed = 16'((32'(s4_decay_product[0]) + (32'(s4_decay_product[1]) << 4) + (32'(s4_decay_product[2]) << 8) + (32'(s4_decay_product[3]) << 12)) >> 16);

  always_comb begin
    if (s4_young) begin
      in_same = s4_young_same;
      in_peak = r_peak;
      kept_count = young_kept;
      kept_average = r_qstate.average;
      new_average = young_folded;
      kept_used = young_used;
    end else begin
      in_same = s4_same;
      in_peak = s4_peak;
      kept_count = older_kept;
      kept_average = s4_average;
      new_average = s4_stale ? decayed : older_folded;
      kept_used = older_used;
    end
  end

  always_comb begin
    s4_qstate.tag = s4_tag;
    if (in_same) begin
      s4_qstate.count = kept_count;
      s4_qstate.average = kept_average;
      s4_peak_written.closed_sojourn = in_peak.closed_sojourn;
      s4_peak_written.closed_depth = in_peak.closed_depth;
      s4_peak_written.open_sojourn = (s4_sojourn_q > in_peak.open_sojourn) ? s4_sojourn_q : in_peak.open_sojourn;
      s4_peak_written.open_depth = (s4_depth > in_peak.open_depth) ? s4_depth : in_peak.open_depth;
      s4_used_next = kept_used;
    end else begin
      s4_qstate.count = 28'(s4_sample);
      s4_qstate.average = new_average;
      s4_peak_written.closed_sojourn = in_peak.open_sojourn;
      s4_peak_written.closed_depth = in_peak.open_depth;
      s4_peak_written.open_sojourn = s4_sojourn_q;
      s4_peak_written.open_depth = s4_depth;
      s4_used_next = s4_sample_used;
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    r_qstate <= s4_qstate;
    r_peak <= s4_peak_written;
    r_used_next <= s4_used_next;
  end

  always_ff @(posedge stage_clk[6]) begin
    previous_qstate <= r_qstate;
    previous_peak <= r_peak;
  end

  // sram write from the written-row register, or clear in reset
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] qstate_write;
  logic [63:0] peak_write;

  assign write_enable = rst || s5_valid;
  assign write_address = rst ? clear_row : s5_queue;
  assign qstate_write = rst ? 64'd0 : 64'(r_qstate);
  assign peak_write = rst ? 64'd0 : 64'(r_peak);

  cng_sram_128x64 u_qstate_ram (
    .clk           (clk),
    .read_enable   (s0_valid),
    .read_address  (s0_queue),
    .read_data     (qstate_read),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (qstate_write),
    .write_mask    ({64{1'b1}})
  );

  cng_sram_128x64 u_peak_ram (
    .clk           (clk),
    .read_enable   (s0_valid),
    .read_address  (s0_queue),
    .read_data     (peak_read),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (peak_write),
    .write_mask    ({64{1'b1}})
  );

  // fields handed on
  assign s4_stamp = s4_stamp_q;
  assign s4_sojourn = s4_sojourn_q;
  assign s4_depth_threshold = s4_profile.depth_threshold;
  assign s4_sojourn_threshold = s4_profile.sojourn_threshold;
  assign s4_utilization_target = s4_profile.utilization_target;
  assign s4_depth_shift = s4_profile.depth_shift;
  assign s4_sojourn_shift = s4_profile.sojourn_shift;
  assign s4_utilization_shift = s4_profile.utilization_shift;
  assign s4_max_level = s4_profile.max_level;
  assign s4_pace_interval = s4_profile.pace_interval;
  assign s5_average = r_qstate.average;
  assign s5_peak = r_peak;

endmodule
