module cng_output_stage
  import cng_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stage_clk_s6,
  input  logic         stage_clk_s7,
  input  logic         stage_clk_s8,
  input  logic         stage_clk_s9,
  input  logic         stage_clk_s10,
  input  logic         stage_clk_s11,
  input  logic [2:0]   port_index,
  input  logic [7:0]   s5_utilization,
  input  logic [15:0]  s5_peak_depth,
  input  logic [15:0]  s5_sojourn,
  input  logic [7:0]   s7_level,
  input  logic         s8_mark,
  input  logic         s8_ecn_set,
  input  logic         s9_sent,
  input  logic [31:0]  s9_stamp,
  input  logic [6:0]   s9_queue,
  input  logic [7:0]   s9_bucket,
  input  logic [15:0]  s9_depth,
  input  logic         s10_valid,
  input  descriptor_t  s10_desc,
  output logic         fb_valid,
  output logic [95:0]  fb_desc,
  output logic         fwd_valid,
  output logic [111:0] fwd_desc,
  output logic         fwd_mark,
  output logic [63:0]  fwd_telem
);

  // telemetry fields carried to the output
  logic [7:0]  s6_utilization;
  logic [15:0] s6_peak_depth;
  logic [15:0] s6_sojourn;
  logic [7:0]  s7_utilization;
  logic [15:0] s7_peak_depth;
  logic [15:0] s7_sojourn;
  logic [7:0]  s8_utilization;
  logic [15:0] s8_peak_depth;
  logic [15:0] s8_sojourn;
  logic [7:0]  s8_level;
  logic [7:0]  s9_utilization;
  logic [15:0] s9_peak_depth;
  logic [15:0] s9_sojourn;
  logic [7:0]  s9_level;
  logic        s9_mark;
  logic        s9_ecn_set;
  logic [7:0]  s10_utilization;
  logic [15:0] s10_peak_depth;
  logic [15:0] s10_sojourn;
  logic [7:0]  s10_level;
  logic        s10_mark;
  logic        s10_ecn_set;

  always_ff @(posedge stage_clk_s6) begin
    s6_utilization <= s5_utilization;
    s6_peak_depth <= s5_peak_depth;
    s6_sojourn <= s5_sojourn;
  end

  always_ff @(posedge stage_clk_s7) begin
    s7_utilization <= s6_utilization;
    s7_peak_depth <= s6_peak_depth;
    s7_sojourn <= s6_sojourn;
  end

  always_ff @(posedge stage_clk_s8) begin
    s8_utilization <= s7_utilization;
    s8_peak_depth <= s7_peak_depth;
    s8_sojourn <= s7_sojourn;
    s8_level <= s7_level;
  end

  always_ff @(posedge stage_clk_s9) begin
    s9_utilization <= s8_utilization;
    s9_peak_depth <= s8_peak_depth;
    s9_sojourn <= s8_sojourn;
    s9_level <= s8_level;
    s9_mark <= s8_mark;
    s9_ecn_set <= s8_ecn_set;
  end

  always_ff @(posedge stage_clk_s10) begin
    s10_utilization <= s9_utilization;
    s10_peak_depth <= s9_peak_depth;
    s10_sojourn <= s9_sojourn;
    s10_level <= s9_level;
    s10_mark <= s9_mark;
    s10_ecn_set <= s9_ecn_set;
  end

  // S9: feedback descriptor
  logic [9:0] sequence_number;
  feedback_t  feedback;
  logic       feedback_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= 10'd0;
    end else if (s9_sent) begin
      sequence_number <= sequence_number + 10'd1;
    end
  end

  assign feedback.sequence_number = sequence_number;
  assign feedback.timestamp = s9_stamp;
  assign feedback.depth = s9_depth;
  assign feedback.utilization = s9_utilization;
  assign feedback.level = s9_level;
  assign feedback.bucket = s9_bucket;
  assign feedback.queue = s9_queue;
  assign feedback.port = port_index;
  assign feedback.kind = FEEDBACK_NOTIFY;

  cng_clock_gate u_feedback_gate (
    .clk         (clk),
    .enable      (s9_sent),
    .test_enable (scan_en),
    .gated_clk   (feedback_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_valid <= 1'b0;
    end else begin
      fb_valid <= s9_sent;
    end
  end

  always_ff @(posedge feedback_clk) begin
    fb_desc <= feedback;
  end

  // S10: annotated descriptor
  descriptor_t forward;
  telemetry_t  telemetry;

  always_comb begin
    forward = s10_desc;
    if (s10_ecn_set) begin
      forward.ecn = 2'b11;
    end
  end

  assign telemetry.peak_depth = s10_peak_depth;
  assign telemetry.level = s10_level;
  assign telemetry.utilization = s10_utilization;
  assign telemetry.sojourn = s10_sojourn;
  assign telemetry.depth = s10_desc.depth;

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= s10_valid;
    end
  end

  always_ff @(posedge stage_clk_s11) begin
    fwd_desc <= forward;
    fwd_mark <= s10_mark;
    fwd_telem <= telemetry;
  end

endmodule
