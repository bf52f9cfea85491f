package cng_model_pkg;

  import cng_pkg::*;

  localparam int LATENCY = 12;
  localparam int NUM_PROFILES = 8;
  localparam int FORWARD_DEPTH = 3;
  localparam int DECIDE_DELAY = 9;
  localparam int PROFILE_STAGE = 3;

  // a descriptor as it leaves on fwd_*
  typedef struct {
    logic [111:0] desc;
    logic         mark;
    logic [63:0]  telem;
    logic [15:0]  pace_interval;
  } annotation_t;

  // a marked descriptor, waiting for its notification decision
  typedef struct {
    logic [31:0] stamp;
    logic [6:0]  queue;
    logic [7:0]  bucket;
    logic [7:0]  level;
    logic [7:0]  utilization;
    logic [15:0] depth;
    logic [15:0] pace_interval;
    longint      decide_cycle;
  } candidate_t;

  // queue state arithmetic

  function automatic logic [15:0] utilization_of(logic [27:0] count, int window_exp);
    logic [27:0] share;
    share = count >> (window_exp - 8);
    return (share > 28'hFFFF) ? 16'hFFFF : share[15:0];
  endfunction

  function automatic logic [15:0] fold(logic [15:0] average, logic [15:0] sample, int k);
    int difference;
    difference = int'(sample) - int'(average);
    return 16'(int'(average) + (difference >>> k));
  endfunction

  function automatic logic [15:0] decay(logic [15:0] average, logic [16:0] factor);
    longint product;
    product = longint'(average) * longint'(factor);
    return 16'(product >> 16);
  endfunction

  function automatic logic [21:0] sample_of(logic [13:0] length, logic [15:0] recip);
    logic [29:0] product;
    product = 30'(length) * 30'(recip);
    return product[29:8];
  endfunction

  function automatic logic [15:0] sojourn_of(logic [31:0] stamp, logic [31:0] enq_time);
    logic [31:0] difference;
    difference = stamp - enq_time;
    if (difference[31])
      return 16'h0;
    if ((difference >> 4) > 32'hFFFF)
      return 16'hFFFF;
    return 16'(difference >> 4);
  endfunction

  // rate level and draw

  function automatic int level_term(logic [15:0] value, logic [15:0] threshold, logic [3:0] shift);
    if (value > threshold)
      return (int'(value) - int'(threshold)) >> shift;
    return 0;
  endfunction

  function automatic logic [7:0] rate_level(profile_t profile, logic [15:0] depth,
                                            logic [15:0] sojourn, logic [15:0] utilization);
    int sum;
    sum = level_term(depth, profile.depth_threshold, profile.depth_shift)
        + level_term(sojourn, profile.sojourn_threshold, profile.sojourn_shift)
        + level_term(utilization, profile.utilization_target, profile.utilization_shift);
    return (sum > int'(profile.max_level)) ? profile.max_level : 8'(sum);
  endfunction

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return (state >> 1) ^ (state[0] ? LFSR_TAPS : 32'h0);
  endfunction

  function automatic logic [7:0] bucket_of(logic [15:0] flow_hash);
    return flow_hash[7:0] ^ flow_hash[15:8];
  endfunction

  function automatic logic [31:0] profile_word(profile_t profile, int word);
    logic [95:0] bits;
    bits = 96'(profile);
    case (word)
      0: return bits[31:0];
      1: return {2'b00, bits[61:32]};
      default: return {8'h00, bits[85:62]};
    endcase
  endfunction

  function automatic profile_t profile_from_words(logic [63:0] low_words, logic [31:0] top_word);
    logic [85:0] bits;
    bits = {top_word[23:0], low_words[61:0]};
    return profile_t'(bits);
  endfunction

  // one partition: registers, SRAM rows, draw generator, statistics and
  // the notification state, which is resolved in order against the
  // feedback seen at the hub output
  class cng_port_model;

    int port_index;
    logic [16:0] decay_factor [1024];

    logic [3:0]  window_exp;
    logic [31:0] seed;
    logic [6:0]  mon_queue;
    logic [63:0] mon_peak;
    logic [31:0] mon_peak_high;
    bit          mon_known;
    bit          mon_high_known;
    logic [15:0] recip [8];
    logic [4:0]  qmap [128];
    profile_t    profile [NUM_PROFILES];
    profile_t    previous [NUM_PROFILES];
    bit          previous_allowed [NUM_PROFILES];
    logic [63:0] staging;

    qstate_row_t qstate [128];
    peak_row_t   peak [128];
    longint      last_write [128];
    logic [31:0] lfsr;

    logic [47:0] desc_count;
    logic [47:0] mark_count;
    logic [47:0] notify_count;
    logic [47:0] held_count;
    logic [15:0] captured_high [4];

    bucket_state_t bucket [256];
    candidate_t    candidates [$];
    feedback_t     observed [$];
    longint        transfer_cycles [$];
    int            transfers_counted;
    int            sent;
    int            hold_slack;
    int            errors;
    bit            quiet;
    string         last_error;

    function new(int index);
      port_index = index;
      hold_slack = 6;
      errors = 0;
      quiet = 1'b0;
      foreach (decay_factor[i])
        decay_factor[i] = 17'h0;
      reset();
    endfunction

    function void set_factor(int index, logic [16:0] value);
      decay_factor[index] = value;
    endfunction

    function void fail(string message);
      errors++;
      last_error = message;
      if (!quiet)
        $display("ERROR: partition %0d: %s", port_index, message);
    endfunction

    function void reset();
      window_exp = WINDOW_RESET;
      seed = SEED_RESET;
      mon_queue = 7'd0;
      mon_peak = 64'h0;
      mon_peak_high = 32'h0;
      mon_known = 1'b1;
      mon_high_known = 1'b1;
      staging = {profile_word(PROFILE_RESET, 1), profile_word(PROFILE_RESET, 0)};
      foreach (recip[b])
        recip[b] = RECIP_RESET;
      foreach (qmap[q])
        qmap[q] = 5'd0;
      foreach (profile[p]) begin
        profile[p] = PROFILE_RESET;
        previous[p] = PROFILE_RESET;
        previous_allowed[p] = 1'b0;
      end
      foreach (qstate[q]) begin
        qstate[q] = '0;
        peak[q] = '0;
        last_write[q] = -1000;
      end
      lfsr = SEED_RESET ^ (32'(port_index) << 29);
      desc_count = 48'h0;
      mark_count = 48'h0;
      notify_count = 48'h0;
      held_count = 48'h0;
      foreach (captured_high[i])
        captured_high[i] = 16'h0;
      foreach (bucket[b])
        bucket[b] = '0;
      candidates.delete();
      observed.delete();
      transfer_cycles.delete();
      transfers_counted = 0;
      sent = 0;
    endfunction

    function annotation_t annotate(descriptor_t d, profile_t selected, logic [15:0] sojourn,
                                   logic [15:0] average, logic [15:0] closed_depth, logic [7:0] draw);
      annotation_t result;
      telemetry_t telem;
      descriptor_t out;
      logic [7:0] level;
      level = rate_level(selected, d.depth, sojourn, average);
      result.mark = draw < level;
      out = d;
      if (result.mark && (d.ecn == 2'b01 || d.ecn == 2'b10))
        out.ecn = 2'b11;
      telem.depth = d.depth;
      telem.sojourn = sojourn;
      telem.utilization = average[15:8];
      telem.level = level;
      telem.peak_depth = closed_depth;
      result.desc = out;
      result.telem = telem;
      result.pace_interval = selected.pace_interval;
      return result;
    endfunction

    // An accepted descriptor, in order. current uses the loaded profile. While a
    // profile load is in flight, former uses the one it replaces.
    function void apply(descriptor_t d, logic [31:0] stamp, longint cycle,
                        output annotation_t current, output annotation_t former, output bit both);
      int w;
      int k;
      int index;
      logic [19:0] window;
      logic [19:0] gap;
      int empty;
      logic [16:0] factor;
      logic [21:0] sample;
      logic [15:0] sojourn;
      logic [28:0] total;
      qstate_row_t row;
      peak_row_t rows_peak;
      profile_t selected;
      logic [7:0] draw;

      w = int'(window_exp);
      window = 20'(stamp >> w);
      index = int'(qmap[d.queue]);
      selected = profile[index];
      k = int'(selected.fold_weight) + 1;
      sample = sample_of(d.length, recip[d.queue[6:4]]);
      sojourn = sojourn_of(stamp, d.enq_time);
      row = qstate[d.queue];
      rows_peak = peak[d.queue];

      // a row from the SRAM closes its own window and decays the empty ones
      if (cycle - last_write[d.queue] > FORWARD_DEPTH) begin
        gap = window - row.tag;
        if (gap >= 20'd2) begin
          empty = int'(gap) - 1;
          factor = (empty >= 256) ? 17'h0 : decay_factor[(k - 1) * 256 + empty];
          row.average = decay(fold(row.average, utilization_of(row.count, w), k), factor);
          row.count = 28'h0;
          row.tag = window;
          rows_peak = '0;
        end
      end

      if (row.tag == window) begin
        total = 29'(row.count) + 29'(sample);
        row.count = total[28] ? 28'hFFFFFFF : total[27:0];
        if (d.depth > rows_peak.open_depth)
          rows_peak.open_depth = d.depth;
        if (sojourn > rows_peak.open_sojourn)
          rows_peak.open_sojourn = sojourn;
      end else begin
        row.average = fold(row.average, utilization_of(row.count, w), k);
        row.count = 28'(sample);
        rows_peak.closed_depth = rows_peak.open_depth;
        rows_peak.closed_sojourn = rows_peak.open_sojourn;
        rows_peak.open_depth = d.depth;
        rows_peak.open_sojourn = sojourn;
      end
      row.tag = window;

      qstate[d.queue] = row;
      peak[d.queue] = rows_peak;
      last_write[d.queue] = cycle;
      if (d.queue == mon_queue) begin
        mon_peak = 64'(rows_peak);
        mon_known = 1'b1;
      end
      desc_count = desc_count + 48'd1;

      draw = lfsr[7:0];
      lfsr = lfsr_next(lfsr);

      current = annotate(d, selected, sojourn, row.average, rows_peak.closed_depth, draw);
      both = previous_allowed[index];
      former = both ? annotate(d, previous[index], sojourn, row.average, rows_peak.closed_depth, draw) : current;
    endfunction

    // the chosen annotation of a descriptor, once it has left
    function void account(descriptor_t d, annotation_t chosen, logic [31:0] stamp, longint cycle);
      candidate_t candidate;
      telemetry_t telem;
      if (!chosen.mark)
        return;
      mark_count = mark_count + 48'd1;
      telem = chosen.telem;
      candidate.stamp = stamp;
      candidate.queue = d.queue;
      candidate.bucket = bucket_of(d.flow_hash);
      candidate.level = telem.level;
      candidate.utilization = telem.utilization;
      candidate.depth = d.depth;
      candidate.pace_interval = chosen.pace_interval;
      candidate.decide_cycle = cycle + DECIDE_DELAY;
      candidates.push_back(candidate);
    endfunction

    // notifications

    function void add_transfer(feedback_t f, longint cycle);
      observed.push_back(f);
      transfer_cycles.push_back(cycle);
    endfunction

    function int transfers_until(longint cycle);
      while (transfers_counted < transfer_cycles.size() && transfer_cycles[transfers_counted] <= cycle)
        transfers_counted++;
      return transfers_counted;
    endfunction

    function feedback_t expected_feedback(candidate_t candidate);
      return {10'(sent), candidate.stamp, candidate.depth, candidate.utilization, candidate.level,
              candidate.bucket, candidate.queue, 3'(port_index), FEEDBACK_NOTIFY};
    endfunction

    // Resolve candidates in order. A due candidate is sent when the next
    // feedback of this partition is its descriptor; it may be held back only
    // while eight are outstanding in the hub, counted from the transfers
    // seen hold_slack cycles before the decision. closing: no more feedback
    // is coming.
    function void resolve(bit closing);
      candidate_t candidate;
      bucket_state_t state;
      logic [30:0] elapsed;
      bit due;
      bit may_hold;
      feedback_t expected;
      while (candidates.size() > 0) begin
        candidate = candidates[0];
        state = bucket[candidate.bucket];
        elapsed = candidate.stamp[30:0] - state.time_ns;
        due = !state.armed || (32'(elapsed) >= 32'(candidate.pace_interval) * 32);
        if (!due) begin
          void'(candidates.pop_front());
          continue;
        end
        expected = expected_feedback(candidate);
        may_hold = (sent - transfers_until(candidate.decide_cycle - hold_slack)) >= CREDITS;
        if (observed.size() == 0) begin
          if (!closing)
            break;
          if (!may_hold)
            fail($sformatf("feedback missing for queue %0d bucket %0d stamp %0d sequence %0d",
                           candidate.queue, candidate.bucket, candidate.stamp, sent));
          held_count = held_count + 48'd1;
          void'(candidates.pop_front());
          continue;
        end
        if (observed[0] == expected) begin
          void'(observed.pop_front());
          void'(candidates.pop_front());
          bucket[candidate.bucket] = '{armed: 1'b1, time_ns: candidate.stamp[30:0]};
          sent++;
          notify_count = notify_count + 48'd1;
        end else if (may_hold) begin
          void'(candidates.pop_front());
          held_count = held_count + 48'd1;
        end else begin
          fail($sformatf("feedback %024h, expected %024h", observed[0], expected));
          void'(observed.pop_front());
          void'(candidates.pop_front());
          bucket[candidate.bucket] = '{armed: 1'b1, time_ns: candidate.stamp[30:0]};
          sent++;
          notify_count = notify_count + 48'd1;
        end
      end
      if (closing && observed.size() > 0) begin
        fail($sformatf("%0d feedback descriptors with no candidate, first %024h", observed.size(), observed[0]));
        observed.delete();
      end
    endfunction

    function bit settled();
      return candidates.size() == 0 && observed.size() == 0;
    endfunction

    // registers

    // registers whose change a descriptor in flight would see
    function bit traffic_register(logic [11:0] address);
      return (address >= 12'h001 && address <= 12'h003) || (address >= 12'h010 && address <= 12'h017)
          || (address >= 12'h100 && address <= 12'h17F)
          || (address >= 12'h200 && address < 12'h200 + 4 * NUM_PROFILES && address[1:0] == 2'd2);
    endfunction

    // commit 0 gives the status alone
    function logic [1:0] write(logic [11:0] address, logic [31:0] data, bit commit = 1'b1);
      int p;
      if (address == 12'h001) begin
        if (data[3:0] < 4'd8 || data[3:0] > 4'd12)
          return STATUS_REFUSED;
        if (commit)
          window_exp = data[3:0];
        return STATUS_DONE;
      end
      if (address == 12'h002) begin
        if (commit) begin
          seed = data;
          lfsr = data ^ (32'(port_index) << 29);
          if (lfsr == 32'h0)
            lfsr = 32'h1;
        end
        return STATUS_DONE;
      end
      if (address == 12'h003) begin
        if (commit)
          mon_queue = data[6:0];
        return STATUS_DONE;
      end
      if (address >= 12'h010 && address <= 12'h017) begin
        if (commit)
          recip[address[2:0]] = data[15:0];
        return STATUS_DONE;
      end
      if (address >= 12'h100 && address <= 12'h17F) begin
        if (data[4:0] >= NUM_PROFILES)
          return STATUS_REFUSED;
        if (commit)
          qmap[address[6:0]] = data[4:0];
        return STATUS_DONE;
      end
      if (address >= 12'h200 && address < 12'h200 + 4 * NUM_PROFILES && address[1:0] != 2'd3) begin
        p = int'(address - 12'h200) / 4;
        if (!commit)
          return STATUS_DONE;
        if (address[1:0] == 2'd0)
          staging[31:0] = data;
        else if (address[1:0] == 2'd1)
          staging[63:32] = data;
        else begin
          previous[p] = profile[p];
          profile[p] = profile_from_words(staging, data);
        end
        return STATUS_DONE;
      end
      return STATUS_REFUSED;
    endfunction

    // A MON_QUEUE write cut by a ring reset takes effect in an access cycle
    // that the testbench cannot see, so the captured row is unknown until a
    // descriptor of the new queue loads it.
    function void monitor_moved(logic [6:0] queue);
      mon_queue = queue;
      mon_known = 1'b0;
    endfunction

    // known is 0 for a register whose value the model cannot hold exactly
    function logic [1:0] read(logic [11:0] address, output logic [31:0] data, output bit known);
      logic [47:0] counters [4];
      int p;
      known = 1'b1;
      data = 32'h0;
      counters[0] = desc_count;
      counters[1] = mark_count;
      counters[2] = notify_count;
      counters[3] = held_count;
      case (address)
        12'h000: data = {18'h0, 6'(NUM_PROFILES), 5'h0, 3'(port_index)};
        12'h001: data = {28'h0, window_exp};
        12'h002: data = seed;
        12'h003: data = {25'h0, mon_queue};
        12'h004: begin
          data = mon_peak[31:0];
          known = mon_known;
          mon_peak_high = mon_peak[63:32];
          mon_high_known = mon_known;
        end
        12'h005: begin
          data = mon_peak_high;
          known = mon_high_known;
        end
        12'h020, 12'h022, 12'h024, 12'h026: begin
          data = counters[address[2:1]][31:0];
          captured_high[address[2:1]] = counters[address[2:1]][47:32];
        end
        12'h021, 12'h023, 12'h025, 12'h027: data = {16'h0, captured_high[address[2:1]]};
        default: begin
          if (address >= 12'h010 && address <= 12'h017)
            data = {16'h0, recip[address[2:0]]};
          else if (address >= 12'h100 && address <= 12'h17F)
            data = {27'h0, qmap[address[6:0]]};
          else if (address >= 12'h200 && address < 12'h200 + 4 * NUM_PROFILES && address[1:0] != 2'd3) begin
            p = int'(address - 12'h200) / 4;
            data = profile_word(profile[p], int'(address[1:0]));
          end else
            return STATUS_REFUSED;
        end
      endcase
      return STATUS_DONE;
    endfunction

  endclass

  // hub registers and the time of day
  class cng_hub_model;

    logic [31:0] inc_frac;
    logic [7:0]  inc_ns;
    logic [31:0] inc_staging;
    logic [31:0] tod_frac_staging;
    logic [31:0] tod_low_staging;
    logic [47:0] feedback_count;
    logic [15:0] feedback_high;
    bit          tod_loaded;
    logic [79:0] tod_load_value;
    bit          inc_loaded;

    function new();
      reset();
    endfunction

    function void reset();
      inc_frac = INC_FRAC_RESET;
      inc_ns = 8'h0;
      inc_staging = INC_FRAC_RESET;
      tod_frac_staging = 32'h0;
      tod_low_staging = 32'h0;
      feedback_count = 48'h0;
      feedback_high = 16'h0;
      tod_loaded = 1'b0;
      tod_load_value = 80'h0;
      inc_loaded = 1'b0;
    endfunction

    function logic [39:0] increment();
      return {inc_ns, inc_frac};
    endfunction

    // time of day in a cycle counted from the release of the core reset,
    // as long as it was neither loaded nor given a new increment
    function logic [79:0] time_of_day(longint cycle);
      if (cycle <= 4)
        return 80'h0;
      return 80'(cycle - 4) * 80'(increment());
    endfunction

    function logic [31:0] stamp(longint cycle);
      logic [79:0] previous_cycle;
      previous_cycle = time_of_day(cycle - 1);
      return previous_cycle[63:32];
    endfunction

    function logic [1:0] write(logic [11:0] address, logic [31:0] data, bit commit = 1'b1);
      if (address < 12'h001 || address > 12'h005)
        return STATUS_REFUSED;
      if (!commit)
        return STATUS_DONE;
      case (address)
        12'h001: tod_frac_staging = data;
        12'h002: tod_low_staging = data;
        12'h003: begin
          tod_loaded = 1'b1;
          tod_load_value = {data[15:0], tod_low_staging, tod_frac_staging};
        end
        12'h004: inc_staging = data;
        default: begin
          inc_loaded = 1'b1;
          inc_frac = inc_staging;
          inc_ns = data[7:0];
        end
      endcase
      return STATUS_DONE;
    endfunction

    function logic [1:0] read(logic [11:0] address, output logic [31:0] data, output bit known);
      known = 1'b1;
      data = 32'h0;
      case (address)
        12'h000: data = 32'd8;
        12'h001, 12'h002, 12'h003: known = 1'b0;
        12'h004: data = inc_frac;
        12'h005: data = {24'h0, inc_ns};
        12'h008: begin
          data = feedback_count[31:0];
          feedback_high = feedback_count[47:32];
        end
        12'h009: data = {16'h0, feedback_high};
        default: return STATUS_REFUSED;
      endcase
      return STATUS_DONE;
    endfunction

  endclass

endpackage
