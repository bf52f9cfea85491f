module cng_port_regs
  import cng_pkg::*;
#(
  parameter int NUM_PROFILES = 8
) (
  input  logic                        core_clk,
  input  logic                        core_rst,
  input  logic                        scan_en,
  input  logic [2:0]                  port_index,
  input  logic                        access,
  input  logic [11:0]                 address,
  input  logic                        write,
  input  logic [31:0]                 write_data,
  output logic [1:0]                  access_status,
  output logic [31:0]                 access_data,
  output profile_t [NUM_PROFILES-1:0] profiles,
  output logic [127:0][4:0]           queue_map,
  output logic [7:0][15:0]            recip,
  output logic [3:0]                  window_exp,
  output logic                        seed_load,
  output logic [31:0]                 seed_value,
  output logic [6:0]                  monitor_queue,
  input  logic                        count_descriptor,
  input  logic                        count_mark,
  input  logic                        count_notify,
  input  logic                        count_held,
  input  logic                        monitor_load,
  input  logic [63:0]                 monitor_row
);

  localparam int SLOT_BITS = $clog2(NUM_PROFILES);
  localparam logic [6:0] PROFILE_LIMIT = 7'(NUM_PROFILES);

  function automatic logic [31:0] profile_word(profile_t profile, logic [1:0] word);
    case (word)
      2'd0: profile_word = {profile.sojourn_threshold, profile.depth_threshold};
      2'd1: profile_word = {2'b00, profile.fold_weight, profile.utilization_shift,
                            profile.sojourn_shift, profile.depth_shift, profile.utilization_target};
      default: profile_word = {8'h00, profile.pace_interval, profile.max_level};
    endcase
  endfunction

  localparam logic [31:0] STAGE_WORD0_RESET = profile_word(PROFILE_RESET, 2'd0);
  localparam logic [29:0] STAGE_WORD1_RESET = 30'(profile_word(PROFILE_RESET, 2'd1));

  logic info_hit;
  logic window_hit;
  logic seed_hit;
  logic monitor_queue_hit;
  logic peak_low_hit;
  logic peak_high_hit;
  logic recip_hit;
  logic stat_hit;
  logic queue_hit;
  logic profile_hit;
  logic [5:0] profile_number;
  logic [1:0] word_number;
  logic mapped;
  logic writable;
  logic in_range;
  logic refused;
  logic store;
  logic fetch;
  logic stage_load;
  logic [NUM_PROFILES-1:0] profile_load;
  logic [127:0] queue_load;
  logic [3:0] stat_read_low;
  logic [3:0] window_q;
  logic [31:0] seed_q;
  logic seed_load_q;
  logic [6:0] monitor_queue_q;
  logic [63:0] monitor_q;
  logic [31:0] monitor_high_q;
  logic [7:0][15:0] recip_q;
  logic [31:0] stage_word0_q;
  logic [29:0] stage_word1_q;
  profile_t profile_next;
  profile_t profile_read;
  logic [7:0][31:0] control_words;
  logic [7:0][31:0] recip_words;
  logic [7:0][31:0] stat_words;
  logic [31:0] small_data;

  // address decode
  assign profile_number = address[7:2];
  assign word_number = address[1:0];
  assign info_hit = address == 12'h000;
  assign window_hit = address == 12'h001;
  assign seed_hit = address == 12'h002;
  assign monitor_queue_hit = address == 12'h003;
  assign peak_low_hit = address == 12'h004;
  assign peak_high_hit = address == 12'h005;
  assign recip_hit = address[11:3] == 9'h002;
  assign stat_hit = address[11:3] == 9'h004;
  assign queue_hit = address[11:7] == 5'h02;
  assign profile_hit = address[11:8] == 4'h2 && {1'b0, profile_number} < PROFILE_LIMIT && word_number != 2'd3;

  // status
  assign mapped = info_hit | window_hit | seed_hit | monitor_queue_hit | peak_low_hit | peak_high_hit
                | recip_hit | stat_hit | queue_hit | profile_hit;
  assign writable = window_hit | seed_hit | monitor_queue_hit | recip_hit | queue_hit | profile_hit;
  assign in_range = ~(window_hit & (write_data[3:0] < 4'd8 || write_data[3:0] > 4'd12))
                  & ~(queue_hit & {2'b00, write_data[4:0]} >= PROFILE_LIMIT);
  assign refused = ~mapped | (write & ~(writable & in_range));
  assign access_status = refused ? STATUS_REFUSED : STATUS_DONE;

  assign store = access & write & ~refused;
  assign fetch = access & ~write;
  assign stage_load = store & profile_hit & ~word_number[1];

  always_comb begin
    for (int p = 0; p < NUM_PROFILES; p++) begin
      profile_load[p] = store & profile_hit & word_number[1] & (profile_number == 6'(p));
    end
    for (int q = 0; q < 128; q++) begin
      queue_load[q] = store & queue_hit & (address[6:0] == 7'(q));
    end
    for (int c = 0; c < 4; c++) begin
      stat_read_low[c] = fetch & stat_hit & (address[2:0] == 3'(2 * c));
    end
  end

  // control registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      window_q <= WINDOW_RESET;
      seed_q <= SEED_RESET;
      seed_load_q <= 1'b0;
      monitor_queue_q <= '0;
    end else begin
      if (store && window_hit) begin
        window_q <= write_data[3:0];
      end
      if (store && seed_hit) begin
        seed_q <= write_data;
      end
      seed_load_q <= store & seed_hit;
      if (store && monitor_queue_hit) begin
        monitor_queue_q <= write_data[6:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (core_rst) begin
        recip_q[b] <= RECIP_RESET;
      end else if (store && recip_hit && address[2:0] == 3'(b)) begin
        recip_q[b] <= write_data[15:0];
      end
    end
  end

  // monitor capture
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      monitor_q <= '0;
      monitor_high_q <= '0;
    end else begin
      if (monitor_load) begin
        monitor_q <= monitor_row;
      end
      if (fetch && peak_low_hit) begin
        monitor_high_q <= monitor_q[63:32];
      end
    end
  end

  // statistics
  cng_stat_counter u_descriptor_count (
    .clk(core_clk),
    .rst(core_rst),
    .count(count_descriptor),
    .read_low(stat_read_low[0]),
    .low_word(stat_words[0]),
    .high_word(stat_words[1])
  );

  cng_stat_counter u_mark_count (
    .clk(core_clk),
    .rst(core_rst),
    .count(count_mark),
    .read_low(stat_read_low[1]),
    .low_word(stat_words[2]),
    .high_word(stat_words[3])
  );

  cng_stat_counter u_notify_count (
    .clk(core_clk),
    .rst(core_rst),
    .count(count_notify),
    .read_low(stat_read_low[2]),
    .low_word(stat_words[4]),
    .high_word(stat_words[5])
  );

  cng_stat_counter u_held_count (
    .clk(core_clk),
    .rst(core_rst),
    .count(count_held),
    .read_low(stat_read_low[3]),
    .low_word(stat_words[6]),
    .high_word(stat_words[7])
  );

  // profile staging
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_word0_q <= STAGE_WORD0_RESET;
      stage_word1_q <= STAGE_WORD1_RESET;
    end else if (stage_load) begin
      if (word_number[0]) begin
        stage_word1_q <= write_data[29:0];
      end else begin
        stage_word0_q <= write_data;
      end
    end
  end

  always_comb begin
    profile_next.depth_threshold = stage_word0_q[15:0];
    profile_next.sojourn_threshold = stage_word0_q[31:16];
    profile_next.utilization_target = stage_word1_q[15:0];
    profile_next.depth_shift = stage_word1_q[19:16];
    profile_next.sojourn_shift = stage_word1_q[23:20];
    profile_next.utilization_shift = stage_word1_q[27:24];
    profile_next.fold_weight = stage_word1_q[29:28];
    profile_next.max_level = write_data[7:0];
    profile_next.pace_interval = write_data[23:8];
  end

  // banks are clocked only when written or in reset, so all of them share
  // one data input
  for (genvar p = 0; p < NUM_PROFILES; p++) begin : g_profile
    logic bank_clk;
    profile_t bank_q;

    cng_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(profile_load[p] | core_rst),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (core_rst) begin
        bank_q <= PROFILE_RESET;
      end else begin
        bank_q <= profile_next;
      end
    end

    assign profiles[p] = bank_q;
  end

  // queue map
  for (genvar q = 0; q < 128; q++) begin : g_queue
    logic entry_clk;
    logic [4:0] entry_q;

    cng_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(queue_load[q] | core_rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (core_rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= write_data[4:0];
      end
    end

    assign queue_map[q] = entry_q;
  end

  // read data
  assign control_words[0] = {18'h00000, 6'(NUM_PROFILES), 5'h00, port_index};
  assign control_words[1] = {28'h0000000, window_q};
  assign control_words[2] = seed_q;
  assign control_words[3] = {25'h0000000, monitor_queue_q};
  assign control_words[4] = monitor_q[31:0];
  assign control_words[5] = monitor_high_q;
  assign control_words[6] = '0;
  assign control_words[7] = '0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      recip_words[b] = {16'h0000, recip_q[b]};
    end
  end

  assign profile_read = profiles[address[2 +: SLOT_BITS]];

  // only mapped addresses are decoded here, because the data of a refused
  // read is never returned
  always_comb begin
    if (address[5]) begin
      small_data = stat_words[address[2:0]];
    end else if (address[4]) begin
      small_data = recip_words[address[2:0]];
    end else begin
      small_data = control_words[address[2:0]];
    end
  end

  always_comb begin
    if (address[9]) begin
      access_data = profile_word(profile_read, word_number);
    end else if (address[8]) begin
      access_data = {27'h0000000, queue_map[address[6:0]]};
    end else begin
      access_data = small_data;
    end
  end

  assign recip = recip_q;
  assign window_exp = window_q;
  assign seed_load = seed_load_q;
  assign seed_value = seed_q;
  assign monitor_queue = monitor_queue_q;

endmodule
