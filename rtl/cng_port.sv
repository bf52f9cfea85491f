module cng_port
  import cng_pkg::*;
#(
  parameter int NUM_PROFILES = 8
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst,
  input  logic         ring_rst,
  input  logic         deq_valid,
  input  logic [111:0] deq_desc,
  output logic         fwd_valid,
  output logic [111:0] fwd_desc,
  output logic         fwd_mark,
  output logic [63:0]  fwd_telem,
  output logic         fb_valid,
  output logic [95:0]  fb_desc,
  input  logic         fb_credit,
  input  logic [31:0]  tod_ns,
  input  logic [2:0]   port_index,
  input  logic         ring_in_valid,
  input  logic [55:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [55:0]  ring_out_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0] scan_out
);

  function automatic logic [7:0] bucket(input logic [15:0] flow_hash);
    return flow_hash[7:0] ^ flow_hash[15:8];
  endfunction

  // chains are stitched into the netlist
  assign scan_out = '0;

  // input registers
  logic        core_reset;
  logic        ring_reset;
  logic [31:0] tod;
  logic        credit_return;

  always_ff @(posedge core_clk) begin
    core_reset <= core_rst;
    tod <= tod_ns;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= fb_credit;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_rst;
  end

  // register access
  logic                        req;
  logic [11:0]                 req_address;
  logic                        req_write;
  logic [31:0]                 req_data;
  logic                        ack;
  logic [1:0]                  ack_status;
  logic [31:0]                 ack_data;
  logic                        access;
  logic [1:0]                  access_status;
  logic [31:0]                 access_data;
  profile_t [NUM_PROFILES-1:0] profiles;
  logic [QUEUES-1:0][PROFILE_INDEX_BITS-1:0] queue_map;
  logic [BREAKOUT_PORTS-1:0][15:0] recip;
  logic [3:0]                  window_exp;
  logic                        seed_load;
  logic [31:0]                 seed_value;
  logic [6:0]                  monitor_queue;
  logic                        monitor_load;
  logic                        count_mark;
  logic                        count_notify;
  logic                        count_held;

  cng_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_reset),
    .station        ({1'b0, port_index} + 4'd1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_packet_t'(ring_in_data)),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_rst       (core_reset),
    .req            (req),
    .req_address    (req_address),
    .req_write      (req_write),
    .req_data       (req_data),
    .ack            (ack),
    .ack_status     (ack_status),
    .ack_data       (ack_data)
  );

  cng_reg_handshake u_handshake (
    .core_clk      (core_clk),
    .core_rst      (core_reset),
    .req           (req),
    .ack           (ack),
    .access        (access),
    .access_status (access_status),
    .access_data   (access_data),
    .ack_status    (ack_status),
    .ack_data      (ack_data)
  );

  // pipeline valids and stage clocks
  logic [10:0] valid;
  logic [11:0] stage_enable;
  logic [11:0] stage_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:0], deq_valid};
    end
  end

  // a stage's data registers load only with a descriptor
  assign stage_enable = {valid, deq_valid};

  for (genvar k = 0; k < 12; k++) begin : g_stage_gate
    cng_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // descriptor staging
  descriptor_t s0_desc;
  descriptor_t s1_desc;
  descriptor_t s2_desc;
  descriptor_t s3_desc;
  descriptor_t s4_desc;
  descriptor_t s5_desc;
  descriptor_t s6_desc;
  descriptor_t s7_desc;
  descriptor_t s8_desc;
  descriptor_t s9_desc;
  descriptor_t s10_desc;

  always_ff @(posedge stage_clk[0]) s0_desc <= descriptor_t'(deq_desc);
  always_ff @(posedge stage_clk[1]) s1_desc <= s0_desc;
  always_ff @(posedge stage_clk[2]) s2_desc <= s1_desc;
  always_ff @(posedge stage_clk[3]) s3_desc <= s2_desc;
  always_ff @(posedge stage_clk[4]) s4_desc <= s3_desc;
  always_ff @(posedge stage_clk[5]) s5_desc <= s4_desc;
  always_ff @(posedge stage_clk[6]) s6_desc <= s5_desc;
  always_ff @(posedge stage_clk[7]) s7_desc <= s6_desc;
  always_ff @(posedge stage_clk[8]) s8_desc <= s7_desc;
  always_ff @(posedge stage_clk[9]) s9_desc <= s8_desc;
  always_ff @(posedge stage_clk[10]) s10_desc <= s9_desc;

  // S0 to S4: queue state
  logic [6:0]  clear_row;
  logic [31:0] s4_stamp;
  logic [15:0] s4_sojourn;
  logic [15:0] s4_depth_threshold;
  logic [15:0] s4_sojourn_threshold;
  logic [15:0] s4_utilization_target;
  logic [3:0]  s4_depth_shift;
  logic [3:0]  s4_sojourn_shift;
  logic [3:0]  s4_utilization_shift;
  logic [7:0]  s4_max_level;
  logic [15:0] s4_pace_interval;
  logic [15:0] s5_average;
  peak_row_t   s5_peak;

  cng_sram_clear u_sram_clear (
    .clk (core_clk),
    .rst (core_reset),
    .row (clear_row)
  );

  cng_queue_state #(
    .NUM_PROFILES (NUM_PROFILES)
  ) u_queue_state (
    .clk                   (core_clk),
    .rst                   (core_reset),
    .stage_clk             (stage_clk[6:1]),
    .s0_valid              (valid[0]),
    .s4_valid              (valid[4]),
    .s5_valid              (valid[5]),
    .s0_queue              (s0_desc.queue),
    .s0_enq_time           (s0_desc.enq_time),
    .s1_length             (s1_desc.length),
    .s2_queue              (s2_desc.queue),
    .s3_queue              (s3_desc.queue),
    .s4_queue              (s4_desc.queue),
    .s4_depth              (s4_desc.depth),
    .s5_queue              (s5_desc.queue),
    .tod                   (tod),
    .window_exp            (window_exp),
    .queue_map             (queue_map),
    .recip                 (recip),
    .profiles              (profiles),
    .clear_row             (clear_row),
    .s4_stamp              (s4_stamp),
    .s4_sojourn            (s4_sojourn),
    .s4_depth_threshold    (s4_depth_threshold),
    .s4_sojourn_threshold  (s4_sojourn_threshold),
    .s4_utilization_target (s4_utilization_target),
    .s4_depth_shift        (s4_depth_shift),
    .s4_sojourn_shift      (s4_sojourn_shift),
    .s4_utilization_shift  (s4_utilization_shift),
    .s4_max_level          (s4_max_level),
    .s4_pace_interval      (s4_pace_interval),
    .s5_average            (s5_average),
    .s5_peak               (s5_peak)
  );

  assign monitor_load = valid[5] && s5_desc.queue == monitor_queue;

  // S5 to S6: rate level
  logic [15:0] s5_sojourn;
  logic [7:0]  s7_level;

  cng_rate_level u_rate_level (
    .stage_clk_s5          (stage_clk[5]),
    .stage_clk_s6          (stage_clk[6]),
    .stage_clk_s7          (stage_clk[7]),
    .s4_sojourn            (s4_sojourn),
    .s4_depth_threshold    (s4_depth_threshold),
    .s4_sojourn_threshold  (s4_sojourn_threshold),
    .s4_utilization_target (s4_utilization_target),
    .s4_depth_shift        (s4_depth_shift),
    .s4_sojourn_shift      (s4_sojourn_shift),
    .s4_utilization_shift  (s4_utilization_shift),
    .s4_max_level          (s4_max_level),
    .s5_depth              (s5_desc.depth),
    .s5_average            (s5_average),
    .s5_sojourn            (s5_sojourn),
    .s7_level              (s7_level)
  );

  // S7: draw and mark
  logic s8_mark;
  logic s8_ecn_set;

  cng_draw u_draw (
    .clk          (core_clk),
    .rst          (core_reset),
    .stage_clk_s8 (stage_clk[8]),
    .port_index   (port_index),
    .seed_load    (seed_load),
    .seed_value   (seed_value),
    .s7_valid     (valid[7]),
    .s7_level     (s7_level),
    .s7_ecn       (s7_desc.ecn),
    .s8_mark      (s8_mark),
    .s8_ecn_set   (s8_ecn_set)
  );

  // S5 to S9: notification pacing
  logic [31:0] s9_stamp;
  logic        s9_sent;
  logic        s9_held;

  cng_pacing u_pacing (
    .clk              (core_clk),
    .rst              (core_reset),
    .stage_clk_s5     (stage_clk[5]),
    .stage_clk_s6     (stage_clk[6]),
    .stage_clk_s7     (stage_clk[7]),
    .stage_clk_s8     (stage_clk[8]),
    .stage_clk_s9     (stage_clk[9]),
    .stage_clk_s10    (stage_clk[10]),
    .s5_valid         (valid[5]),
    .s8_valid         (valid[8]),
    .s5_bucket        (bucket(s5_desc.flow_hash)),
    .s6_bucket        (bucket(s6_desc.flow_hash)),
    .s7_bucket        (bucket(s7_desc.flow_hash)),
    .s8_bucket        (bucket(s8_desc.flow_hash)),
    .s9_bucket        (bucket(s9_desc.flow_hash)),
    .s4_stamp         (s4_stamp),
    .s4_pace_interval (s4_pace_interval),
    .s8_mark          (s8_mark),
    .credit_return    (credit_return),
    .clear_row        (clear_row),
    .s9_stamp         (s9_stamp),
    .s9_sent          (s9_sent),
    .s9_held          (s9_held)
  );

  assign count_notify = s9_sent;
  assign count_held = s9_held;

  // S9 to S11: feedback and annotated descriptor
  cng_output_stage u_output_stage (
    .clk            (core_clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .stage_clk_s6   (stage_clk[6]),
    .stage_clk_s7   (stage_clk[7]),
    .stage_clk_s8   (stage_clk[8]),
    .stage_clk_s9   (stage_clk[9]),
    .stage_clk_s10  (stage_clk[10]),
    .stage_clk_s11  (stage_clk[11]),
    .port_index     (port_index),
    .s5_utilization (s5_average[15:8]),
    .s5_peak_depth  (s5_peak.closed_depth),
    .s5_sojourn     (s5_sojourn),
    .s7_level       (s7_level),
    .s8_mark        (s8_mark),
    .s8_ecn_set     (s8_ecn_set),
    .s9_sent        (s9_sent),
    .s9_stamp       (s9_stamp),
    .s9_queue       (s9_desc.queue),
    .s9_bucket      (bucket(s9_desc.flow_hash)),
    .s9_depth       (s9_desc.depth),
    .s10_valid      (valid[10]),
    .s10_desc       (s10_desc),
    .fb_valid       (fb_valid),
    .fb_desc        (fb_desc),
    .fwd_valid      (fwd_valid),
    .fwd_desc       (fwd_desc),
    .fwd_mark       (fwd_mark),
    .fwd_telem      (fwd_telem)
  );

  assign count_mark = fwd_valid && fwd_mark;

  // registers
  cng_port_regs #(
    .NUM_PROFILES (NUM_PROFILES)
  ) u_regs (
    .core_clk         (core_clk),
    .core_rst         (core_reset),
    .scan_en          (scan_en),
    .port_index       (port_index),
    .access           (access),
    .address          (req_address),
    .write            (req_write),
    .write_data       (req_data),
    .access_status    (access_status),
    .access_data      (access_data),
    .profiles         (profiles),
    .queue_map        (queue_map),
    .recip            (recip),
    .window_exp       (window_exp),
    .seed_load        (seed_load),
    .seed_value       (seed_value),
    .monitor_queue    (monitor_queue),
    .count_descriptor (valid[0]),
    .count_mark       (count_mark),
    .count_notify     (count_notify),
    .count_held       (count_held),
    .monitor_load     (monitor_load),
    .monitor_row      (s5_peak)
  );

endmodule
