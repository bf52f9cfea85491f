`timescale 1ns/1ps

module cng_tb;

  import cng_pkg::*;
  import cng_model_pkg::*;
  import cng_stimulus_pkg::*;

  localparam int PORTS = 8;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam int CORE_RESET_MIN = 160;
  localparam int RING_RESET_MIN = 8;
  localparam int SETTLE = 2;
  // The power-on resets are low from time zero and have no falling edge, so
  // the synchronizers first act on them at the first clock edge.
  localparam int POWER_ON_CYCLE = 1;
  localparam int RING_TIMEOUT = 150;
  localparam int FRAME_BITS = (75 + 20) * 8;
  localparam int DETAIL_LIMIT = 30;
  localparam int SLOW_CORE_PS = 100000;
  localparam int STRETCHED_CORE_PS = 30000;

  string test_name;
  longint unsigned seed;
  int errors = 0;
  real watchdog_ns = 2.0e6;

  function automatic void fail(string message);
    errors++;
    if (errors <= DETAIL_LIMIT)
      $display("ERROR: %0t ns: %s", $realtime, message);
  endfunction

  // clocks and resets

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real core_period_ns = 0.941176;
  int  core_period_ps = 941;

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.941176;
    core_period_ps = int'(core_period_ns * 1000.0);
    forever begin
      high_ns = real'(core_period_ps / 2) / 1000.0;
      low_ns = real'(core_period_ps - core_period_ps / 2) / 1000.0;
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // the ring clock starts off the core clock's grid, so the two drift
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // design

  logic         deq_valid [PORTS];
  logic [111:0] deq_desc [PORTS];
  logic         fwd_valid [PORTS];
  logic [111:0] fwd_desc [PORTS];
  logic         fwd_mark [PORTS];
  logic [63:0]  fwd_telem [PORTS];
  logic         fb_valid;
  logic [95:0]  fb_desc;
  logic         fb_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [55:0]  ring_in_data = 56'h0;
  logic         ring_out_valid;
  logic [55:0]  ring_out_data;
  wire          scan_en = 1'b0;
  wire  [3:0]   scan_in = 4'h0;
  logic [3:0]   scan_out;

  initial
    for (int p = 0; p < PORTS; p++) begin
      deq_valid[p] = 1'b0;
      deq_desc[p] = 112'h0;
    end

  cng_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .deq_valid_0(deq_valid[0]),
    .deq_desc_0(deq_desc[0]),
    .deq_valid_1(deq_valid[1]),
    .deq_desc_1(deq_desc[1]),
    .deq_valid_2(deq_valid[2]),
    .deq_desc_2(deq_desc[2]),
    .deq_valid_3(deq_valid[3]),
    .deq_desc_3(deq_desc[3]),
    .deq_valid_4(deq_valid[4]),
    .deq_desc_4(deq_desc[4]),
    .deq_valid_5(deq_valid[5]),
    .deq_desc_5(deq_desc[5]),
    .deq_valid_6(deq_valid[6]),
    .deq_desc_6(deq_desc[6]),
    .deq_valid_7(deq_valid[7]),
    .deq_desc_7(deq_desc[7]),
    .fwd_valid_0(fwd_valid[0]),
    .fwd_desc_0(fwd_desc[0]),
    .fwd_mark_0(fwd_mark[0]),
    .fwd_telem_0(fwd_telem[0]),
    .fwd_valid_1(fwd_valid[1]),
    .fwd_desc_1(fwd_desc[1]),
    .fwd_mark_1(fwd_mark[1]),
    .fwd_telem_1(fwd_telem[1]),
    .fwd_valid_2(fwd_valid[2]),
    .fwd_desc_2(fwd_desc[2]),
    .fwd_mark_2(fwd_mark[2]),
    .fwd_telem_2(fwd_telem[2]),
    .fwd_valid_3(fwd_valid[3]),
    .fwd_desc_3(fwd_desc[3]),
    .fwd_mark_3(fwd_mark[3]),
    .fwd_telem_3(fwd_telem[3]),
    .fwd_valid_4(fwd_valid[4]),
    .fwd_desc_4(fwd_desc[4]),
    .fwd_mark_4(fwd_mark[4]),
    .fwd_telem_4(fwd_telem[4]),
    .fwd_valid_5(fwd_valid[5]),
    .fwd_desc_5(fwd_desc[5]),
    .fwd_mark_5(fwd_mark[5]),
    .fwd_telem_5(fwd_telem[5]),
    .fwd_valid_6(fwd_valid[6]),
    .fwd_desc_6(fwd_desc[6]),
    .fwd_mark_6(fwd_mark[6]),
    .fwd_telem_6(fwd_telem[6]),
    .fwd_valid_7(fwd_valid[7]),
    .fwd_desc_7(fwd_desc[7]),
    .fwd_mark_7(fwd_mark[7]),
    .fwd_telem_7(fwd_telem[7]),
    .fb_valid(fb_valid),
    .fb_desc(fb_desc),
    .fb_ready(fb_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in_0(scan_in[0]),
    .scan_in_1(scan_in[1]),
    .scan_in_2(scan_in[2]),
    .scan_in_3(scan_in[3]),
    .scan_out_0(scan_out[0]),
    .scan_out_1(scan_out[1]),
    .scan_out_2(scan_out[2]),
    .scan_out_3(scan_out[3])
  );

  // models and stimulus

  cng_port_model model [PORTS];
  cng_hub_model hub;
  cng_traffic traffic [PORTS];
  cng_random random;
  logic [16:0] decay_table [1024];

  typedef struct {
    longint      cycle;
    int          generation;
    descriptor_t desc;
    logic [31:0] stamp;
    annotation_t current;
    annotation_t former;
    bit          both;
    bit          optional;
  } expectation_t;

  expectation_t expected [PORTS][$];

  typedef struct {
    bit          valid;
    descriptor_t desc;
    int          sojourn_ns;
  } scripted_t;

  scripted_t script [PORTS][$];

  // window schedule: busy over a range of queues until a window, idle until
  // a window, or a burst of packets that starts lead cycles before a window
  typedef enum int {PHASE_BUSY, PHASE_IDLE, PHASE_BURST} phase_kind_t;

  typedef struct {
    phase_kind_t kind;
    longint      window;
    int          queue;
    int          queues;
    int          count;
    int          length;
    int          depth;
    int          sojourn_ns;
    logic [15:0] flow_hash;
    int          lead;
  } phase_t;

  phase_t schedule [PORTS][$];

  int  mirror_of [PORTS];
  bit  traffic_on [PORTS];
  bit  tod_known = 1'b1;
  bit  tod_frozen = 1'b0;
  logic [79:0] tod_frozen_value = 80'h0;
  bit  profile_switched [PORTS];

  // core side

  longint cycle = 0;
  longint release_cycle = 0;
  longint assert_cycle = POWER_ON_CYCLE;
  bit     core_in_reset = 1'b1;
  int     core_reset_request = 0;
  int     core_reset_left = 0;
  int     generation = 0;
  realtime core_reset_from [$];
  realtime core_reset_to [$];

  int      fb_ready_per_mille = 1000;
  bit      fb_ready_now = 1'b1;
  bit      fb_ready_low = 1'b0;
  bit      fb_valid_last = 1'b0;
  bit      fb_ready_last = 1'b0;
  logic [95:0] fb_desc_last = 96'h0;
  int      fb_idle_cycles = 0;
  longint  fb_ignore_until = 0;
  int      next_sequence [PORTS];
  longint  transfers_total = 0;

  longint  last_presented [PORTS];
  longint  forwarded [PORTS];
  realtime first_forward_at [PORTS];
  realtime last_forward_at [PORTS];
  bit      measuring = 1'b0;
  int      latency_max = 0;
  longint  mark_differences = 0;
  longint  checked_total = 0;
  longint  window_former = 0;
  longint  window_current = 0;
  longint  marked_total = 0;
  longint  notified_total = 0;
  longint  held_total = 0;

  function automatic string describe(logic [111:0] desc, logic mark, logic [63:0] telem);
    descriptor_t d;
    telemetry_t t;
    d = desc;
    t = telem;
    return $sformatf("q %0d hash %04h len %0d depth %0d ecn %0d mark %0d | soj %0d util %0d level %0d peak %0d",
                     d.queue, d.flow_hash, d.length, d.depth, d.ecn, mark, t.sojourn, t.utilization, t.level, t.peak_depth);
  endfunction

  function automatic void on_core_assert();
    generation++;
    core_in_reset = 1'b1;
    assert_cycle = cycle;
    core_reset_from.push_back($realtime);
    core_reset_to.push_back(1.0e12);
    for (int p = 0; p < PORTS; p++) begin
      expectation_t kept [$];
      foreach (expected[p][i])
        if (expected[p][i].cycle + LATENCY <= cycle + SETTLE) begin
          kept.push_back(expected[p][i]);
          kept[kept.size() - 1].optional = 1'b1;
        end
      expected[p] = kept;
      notified_total += model[p].notify_count;
      held_total += model[p].held_count;
      model[p].reset();
      next_sequence[p] = 0;
    end
    hub.reset();
    tod_known = 1'b1;
    tod_frozen = 1'b0;
    fb_ignore_until = cycle + SETTLE;
  endfunction

  function automatic void on_core_release();
    core_in_reset = 1'b0;
    release_cycle = cycle;
    core_reset_to[core_reset_to.size() - 1] = $realtime;
  endfunction

  function automatic void core_reset_control();
    if (core_reset_request > 0) begin
      if (core_rst_n) begin
        core_rst_n = 1'b0;
        on_core_assert();
      end
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end else if (!core_rst_n && core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n = 1'b1;
        on_core_release();
      end
    end
  endfunction

  function automatic bit accepting();
    return !core_in_reset && cycle >= release_cycle + 4;
  endfunction

  function automatic void resolve_annotation(int p, expectation_t e);
    annotation_t seen;
    annotation_t chosen;
    bit current_matches;
    bit former_matches;
    seen.desc = fwd_desc[p];
    seen.mark = fwd_mark[p];
    seen.telem = fwd_telem[p];
    current_matches = seen.desc == e.current.desc && seen.mark == e.current.mark && seen.telem == e.current.telem;
    former_matches = e.both && seen.desc == e.former.desc && seen.mark == e.former.mark && seen.telem == e.former.telem;
    chosen = e.current;
    if (current_matches && !former_matches) begin
      if (e.both) begin
        profile_switched[p] = 1'b1;
        window_current++;
      end
    end else if (former_matches && !current_matches) begin
      chosen = e.former;
      window_former++;
      if (profile_switched[p])
        fail($sformatf("port %0d: descriptor of cycle %0d used the old profile after a later one used the new", p, e.cycle));
    end else if (!current_matches) begin
      fail($sformatf("port %0d cycle %0d: got %s", p, e.cycle, describe(seen.desc, seen.mark, seen.telem)));
      if (errors <= DETAIL_LIMIT) begin
        $display("       expected %s", describe(e.current.desc, e.current.mark, e.current.telem));
        if (e.both)
          $display("       or       %s", describe(e.former.desc, e.former.mark, e.former.telem));
      end
    end
    checked_total++;
    if (e.generation == generation) begin
      model[p].account(e.desc, chosen, e.stamp, e.cycle);
      if (chosen.mark)
        marked_total++;
    end
  endfunction

  function automatic void check_port(int p);
    expectation_t e;
    while (expected[p].size() > 0 && expected[p][0].cycle + LATENCY < cycle) begin
      e = expected[p].pop_front();
      if (!e.optional)
        fail($sformatf("port %0d: descriptor of cycle %0d did not leave in cycle %0d", p, e.cycle, e.cycle + LATENCY));
    end
    if (fwd_valid[p]) begin
      if (expected[p].size() > 0 && expected[p][0].cycle + LATENCY == cycle) begin
        e = expected[p].pop_front();
        resolve_annotation(p, e);
        if (latency_max < LATENCY)
          latency_max = LATENCY;
        if (measuring) begin
          if (forwarded[p] == 0)
            first_forward_at[p] = $realtime;
          last_forward_at[p] = $realtime;
          forwarded[p]++;
        end
      end else if (!(core_in_reset && cycle <= assert_cycle + SETTLE)) begin
        fail($sformatf("port %0d: unexpected output in cycle %0d: %s", p, cycle,
                       describe(fwd_desc[p], fwd_mark[p], fwd_telem[p])));
        foreach (expected[p][i])
          if (expected[p][i].desc.handle == fwd_desc[p][111:87] && expected[p][i].desc.queue == fwd_desc[p][6:0]) begin
            if (int'(cycle - expected[p][i].cycle) > latency_max)
              latency_max = int'(cycle - expected[p][i].cycle);
            break;
          end
      end
    end else if (expected[p].size() > 0 && expected[p][0].cycle + LATENCY == cycle) begin
      e = expected[p].pop_front();
      if (!e.optional)
        fail($sformatf("port %0d: no output in cycle %0d for the descriptor of cycle %0d", p, cycle, e.cycle));
    end
  endfunction

  function automatic void check_feedback();
    feedback_t f;
    int port;
    if (fb_valid_last && !fb_ready_last && core_rst_n && cycle > fb_ignore_until + 1)
      if (!fb_valid || fb_desc != fb_desc_last)
        fail("fb_desc changed or fb_valid fell while fb_ready was low");
    if (!core_rst_n && cycle > assert_cycle + SETTLE && fb_valid)
      fail("fb_valid high during the core reset");
    if (fb_valid && fb_ready_now && core_rst_n && cycle > fb_ignore_until) begin
      f = fb_desc;
      port = int'(fb_desc[6:4]);
      if (int'(fb_desc[95:86]) != next_sequence[port])
        fail($sformatf("feedback of partition %0d has sequence %0d, expected %0d", port, fb_desc[95:86], next_sequence[port]));
      next_sequence[port] = (int'(fb_desc[95:86]) + 1) % 1024;
      model[port].add_transfer(f, cycle);
      hub.feedback_count = hub.feedback_count + 48'd1;
      transfers_total++;
    end
    fb_idle_cycles = fb_valid ? 0 : fb_idle_cycles + 1;
    fb_valid_last = fb_valid;
    fb_ready_last = fb_ready_now;
    fb_desc_last = fb_desc;
  endfunction

  function automatic phase_t phase(phase_kind_t kind, longint window, int queue, int queues = 1, int count = 1,
                                   int length = 1500, int depth = 100, int sojourn_ns = 500, int lead = 0);
    phase_t value;
    value.kind = kind;
    value.window = window;
    value.queue = queue;
    value.queues = queues;
    value.count = count;
    value.length = length;
    value.depth = depth;
    value.sojourn_ns = sojourn_ns;
    value.flow_hash = 16'(random.below(65536));
    value.lead = lead;
    return value;
  endfunction

  function automatic bit scheduled(int p, logic [31:0] stamp, output descriptor_t d);
    longint window;
    longint ahead;
    phase_t current;
    d = '0;
    window = longint'(stamp >> model[p].window_exp);
    while (schedule[p].size() > 0) begin
      current = schedule[p][0];
      ahead = window;
      if (current.lead > 0 && !tod_frozen)
        ahead = longint'(hub.stamp(cycle - release_cycle + current.lead) >> model[p].window_exp);
      if (current.kind == PHASE_IDLE && window < current.window)
        return 1'b0;
      if (current.kind == PHASE_BURST && ahead < current.window)
        return 1'b0;
      if (current.kind == PHASE_BUSY && window >= current.window || current.kind == PHASE_IDLE) begin
        void'(schedule[p].pop_front());
        continue;
      end
      d.queue = 7'(current.queue + int'(cycle % longint'(current.queues)));
      d.length = 14'(current.length);
      d.depth = 16'(current.depth);
      d.flow_hash = current.flow_hash;
      d.enq_time = stamp - 32'(current.sojourn_ns);
      d.ecn = 2'(random.below(4));
      d.handle = 25'(random.word());
      if (current.kind == PHASE_BURST) begin
        schedule[p][0].count--;
        if (schedule[p][0].count <= 0)
          void'(schedule[p].pop_front());
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void drive_descriptors();
    descriptor_t presented [PORTS];
    bit valid [PORTS];
    logic [31:0] stamp;
    bit accepted;
    accepted = accepting();
    stamp = !accepted ? 32'h0 : tod_frozen ? tod_frozen_value[63:32] : hub.stamp(cycle - release_cycle);
    for (int p = 0; p < PORTS; p++) begin
      descriptor_t d;
      bit present;
      scripted_t entry;
      present = 1'b0;
      d = '0;
      if (mirror_of[p] >= 0) begin
        present = valid[mirror_of[p]];
        d = presented[mirror_of[p]];
      end else if (script[p].size() > 0) begin
        entry = script[p].pop_front();
        present = entry.valid;
        d = entry.desc;
        if (present)
          d.enq_time = stamp - 32'(entry.sojourn_ns);
      end else if (schedule[p].size() > 0)
        present = scheduled(p, stamp, d);
      else if (traffic_on[p])
        present = traffic[p].next(stamp, d);
      valid[p] = present;
      presented[p] = d;
      deq_valid[p] <= present;
      deq_desc[p] <= present ? 112'(d) : {random.word(), random.word(), random.word(), 16'(random.word())};
      if (!present)
        continue;
      last_presented[p] = cycle;
      if (accepted) begin
        expectation_t e;
        if (!tod_known)
          fail("traffic presented while the time of day is not known to the testbench");
        e.cycle = cycle;
        e.generation = generation;
        e.desc = d;
        e.stamp = stamp;
        e.optional = 1'b0;
        model[p].apply(d, stamp, cycle, e.current, e.former, e.both);
        expected[p].push_back(e);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    cycle++;
    core_reset_control();
    fb_ready_now = !fb_ready_low && random.chance(fb_ready_per_mille);
    fb_ready <= fb_ready_now;
    for (int p = 0; p < PORTS; p++)
      check_port(p);
    if (mirror_of[1] == 0 && fwd_valid[0] && fwd_valid[1] && fwd_mark[0] != fwd_mark[1])
      mark_differences++;
    check_feedback();
    drive_descriptors();
    for (int p = 0; p < PORTS; p++)
      model[p].resolve(1'b0);
  end

  // ring side

  typedef struct {
    ring_packet_t packet;
    longint       ring_cycle;
    longint       core_cycle;
    realtime      at;
  } ring_seen_t;

  ring_packet_t ring_tx [$];
  int           ring_tx_sent = 0;
  ring_seen_t   ring_rx [$];
  ring_seen_t   ring_last_sent;
  longint       ring_cycle = 0;
  bit           ring_forward_expected = 1'b0;
  bit           ring_forward_optional = 1'b0;
  ring_packet_t ring_forward_packet;
  bit           ring_drop_check = 1'b0;
  ring_packet_t ring_drop_packet;
  ring_packet_t ring_tx_at_release [$];
  int           ring_reset_request = 0;
  int           ring_reset_left = 0;
  longint       ring_assert_cycle = POWER_ON_CYCLE;
  longint       ring_release_cycle = -1000;
  int           ring_reset_count = 0;
  longint       access_cycles_max = 0;
  longint       accesses = 0;

  function automatic void ring_reset_control();
    if (ring_reset_request > 0) begin
      if (ring_rst_n) begin
        ring_rst_n = 1'b0;
        ring_assert_cycle = ring_cycle;
        ring_reset_count++;
      end
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
    end else if (!ring_rst_n && ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n = 1'b1;
        ring_release_cycle = ring_cycle;
      end
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_packet_t packet;
    ring_seen_t seen;
    ring_cycle++;
    ring_reset_control();

    if (ring_out_valid) begin
      if (ring_forward_expected && ring_out_data == ring_forward_packet)
        ring_forward_expected = 1'b0;
      else if (ring_forward_expected && !ring_forward_optional)
        fail($sformatf("ring: expected forwarded packet %014h, got %014h", ring_forward_packet, ring_out_data));
      else if (ring_drop_check && ring_out_data == ring_drop_packet)
        fail($sformatf("ring: packet %014h presented before ring cycle 4 was forwarded", ring_drop_packet));
      else if (!ring_rst_n && ring_cycle > ring_assert_cycle + SETTLE)
        fail("ring_out_valid high during the ring reset");
      else if (ring_cycle > POWER_ON_CYCLE + SETTLE) begin
        seen.packet = ring_out_data;
        seen.ring_cycle = ring_cycle;
        seen.core_cycle = cycle;
        seen.at = $realtime;
        ring_rx.push_back(seen);
      end
    end
    if (ring_forward_expected && !ring_forward_optional)
      fail($sformatf("ring: packet %014h was not forwarded", ring_forward_packet));
    ring_forward_expected = 1'b0;
    ring_drop_check = 1'b0;

    if (ring_rst_n && ring_cycle == ring_release_cycle && ring_tx_at_release.size() > 0)
      ring_tx.push_front(ring_tx_at_release.pop_front());
    if (ring_tx.size() > 0) begin
      packet = ring_tx.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= packet;
      ring_last_sent.packet = packet;
      ring_last_sent.ring_cycle = ring_cycle;
      ring_last_sent.core_cycle = cycle;
      ring_last_sent.at = $realtime;
      ring_tx_sent++;
      // a packet in ring cycles 0 to 3 after the ring reset is dropped
      if (packet.response || packet.hops != 4'd0) begin
        ring_forward_packet = packet;
        if (!packet.response)
          ring_forward_packet.hops = packet.hops - 4'd1;
        if (ring_rst_n && ring_cycle < ring_release_cycle + 4) begin
          ring_drop_check = 1'b1;
          ring_drop_packet = ring_forward_packet;
        end else begin
          ring_forward_expected = ring_rst_n || ring_cycle <= ring_assert_cycle + SETTLE - 1;
          ring_forward_optional = !ring_rst_n;
        end
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {random.word(), 24'(random.word())};
    end
  end

  function automatic void note(string message);
    $display("note: cycle %0d, ring cycle %0d: %s", cycle, ring_cycle, message);
  endfunction

  task automatic ring_send(ring_packet_t packet, output ring_seen_t sent);
    int ticket;
    ticket = ring_tx_sent + ring_tx.size() + 1;
    ring_tx.push_back(packet);
    wait (ring_tx_sent >= ticket);
    sent = ring_last_sent;
  endtask

  function automatic bit ring_take(ring_packet_t request, output ring_seen_t answer);
    foreach (ring_rx[i])
      if (ring_rx[i].packet.response && ring_rx[i].packet.station == request.station
          && ring_rx[i].packet.address == request.address && ring_rx[i].packet.write == request.write) begin
        answer = ring_rx[i];
        ring_rx.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  task automatic ring_await(ring_packet_t request, int timeout, output ring_seen_t answer, output bit answered);
    answered = 1'b0;
    for (int t = 0; t < timeout && !answered; t++) begin
      answered = ring_take(request, answer);
      if (!answered)
        @(posedge ring_clk);
    end
  endtask

  // the response fields that do not depend on the register
  function automatic void check_response(ring_packet_t request, ring_packet_t response);
    if (response.hops != request.hops || response.response != 1'b1)
      fail($sformatf("ring: response %014h to request %014h changes its hops or response bit", response, request));
    if ((request.write || response.status != STATUS_DONE) && response.data != request.data)
      fail($sformatf("ring: response %014h does not return the request's data %08h", response, request.data));
  endfunction

  task automatic reg_access(int station, logic [11:0] address, bit write, logic [31:0] data,
                            output ring_seen_t sent, output ring_seen_t answer, output bit answered);
    ring_packet_t request;
    request = '0;
    request.station = 4'(station);
    request.address = address;
    request.write = write;
    request.data = data;
    ring_send(request, sent);
    ring_await(request, RING_TIMEOUT, answer, answered);
    accesses++;
    if (answered) begin
      check_response(request, answer.packet);
      if (answer.core_cycle - sent.core_cycle > access_cycles_max)
        access_cycles_max = answer.core_cycle - sent.core_cycle;
    end
  endtask

  // 2: the station's core domain is in reset for the whole access, 1: a
  // core reset comes near it, so status 2 or a performed access is allowed
  function automatic int reset_relation(realtime sent_at, realtime answered_at);
    int relation;
    relation = 0;
    foreach (core_reset_from[i]) begin
      if (core_reset_from[i] <= sent_at - 40.0 && core_reset_to[i] >= answered_at)
        return 2;
      if (core_reset_from[i] <= answered_at && core_reset_to[i] + 100.0 >= sent_at)
        relation = 1;
    end
    return relation;
  endfunction

  function automatic bit station_quiet(int station, longint since);
    if (station == 0)
      return 1'b1;
    return last_presented[station - 1] < since - 16 && !traffic_on[station - 1]
        && script[station - 1].size() == 0 && schedule[station - 1].size() == 0;
  endfunction

  // with a zero increment a load gives an exactly known, frozen time of day
  function automatic void time_of_day_changed(logic [11:0] address, longint since);
    for (int p = 0; p < PORTS; p++)
      if (!station_quiet(p + 1, since))
        fail("testbench: time of day changed under traffic");
    tod_known = address == 12'h003 && hub.increment() == 40'h0;
    tod_frozen = tod_known;
    tod_frozen_value = hub.tod_load_value;
  endfunction

  task automatic reg_write_status(int station, logic [11:0] address, logic [31:0] data, output logic [1:0] status);
    ring_seen_t sent;
    ring_seen_t answer;
    bit answered;
    logic [1:0] predicted;
    int relation;
    int generation_sent;
    predicted = (station == 0) ? hub.write(address, data, 1'b0)
              : (station <= PORTS) ? model[station - 1].write(address, data, 1'b0) : STATUS_REFUSED;
    generation_sent = generation;
    reg_access(station, address, 1'b1, data, sent, answer, answered);
    status = answer.packet.status;
    if (!answered) begin
      fail($sformatf("ring: no response to the write of %08h to station %0d address %03h", data, station, address));
      status = 2'bxx;
      return;
    end
    relation = reset_relation(sent.at, answer.at);
    if (relation == 2 && status != STATUS_IN_RESET)
      fail($sformatf("ring: write to station %0d address %03h during the core reset gave status %0d", station, address, status));
    else if (relation == 1 && status != STATUS_IN_RESET && status != predicted)
      fail($sformatf("ring: write to station %0d address %03h near a core reset gave status %0d, expected 2 or %0d",
                     station, address, status, predicted));
    else if (relation == 0 && status != predicted)
      fail($sformatf("ring: write of %08h to station %0d address %03h gave status %0d, expected %0d",
                     data, station, address, status, predicted));
    if (status == STATUS_DONE && predicted == STATUS_DONE && generation == generation_sent && station <= PORTS) begin
      if (station > 0 && model[station - 1].traffic_register(address) && !station_quiet(station, sent.core_cycle))
        fail($sformatf("testbench: write to station %0d address %03h under traffic", station, address));
      if (station == 0)
        void'(hub.write(address, data, 1'b1));
      else
        void'(model[station - 1].write(address, data, 1'b1));
      if (station == 0 && (address == 12'h003 || address == 12'h005))
        time_of_day_changed(address, sent.core_cycle);
    end
  endtask

  task automatic reg_write(int station, logic [11:0] address, logic [31:0] data);
    logic [1:0] status;
    reg_write_status(station, address, data, status);
  endtask

  // compare: 0 leaves the data of a done read unchecked
  task automatic reg_read_status(int station, logic [11:0] address, bit compare, output logic [31:0] data,
                                 output logic [1:0] status, output ring_seen_t sent, output ring_seen_t answer);
    bit answered;
    logic [1:0] predicted;
    logic [31:0] predicted_data;
    bit known;
    int relation;
    logic [31:0] junk;
    int generation_sent;
    junk = random.word();
    generation_sent = generation;
    reg_access(station, address, 1'b0, junk, sent, answer, answered);
    data = answer.packet.data;
    status = answer.packet.status;
    if (!answered) begin
      fail($sformatf("ring: no response to the read of station %0d address %03h", station, address));
      status = 2'bxx;
      return;
    end
    relation = reset_relation(sent.at, answer.at);
    if (relation == 2 || (relation == 1 && status == STATUS_IN_RESET)) begin
      if (status != STATUS_IN_RESET)
        fail($sformatf("ring: read of station %0d address %03h during the core reset gave status %0d", station, address, status));
      return;
    end
    if (station == 0)
      predicted = hub.read(address, predicted_data, known);
    else if (station <= PORTS)
      predicted = model[station - 1].read(address, predicted_data, known);
    else begin
      predicted = STATUS_REFUSED;
      known = 1'b0;
    end
    if (status != predicted)
      fail($sformatf("ring: read of station %0d address %03h gave status %0d, expected %0d", station, address, status, predicted));
    else if (status == STATUS_DONE && compare && known && generation == generation_sent && data != predicted_data)
      fail($sformatf("ring: read of station %0d address %03h gave %08h, expected %08h", station, address, data, predicted_data));
  endtask

  task automatic reg_read(int station, logic [11:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_seen_t sent;
    ring_seen_t answer;
    reg_read_status(station, address, 1'b1, data, status, sent, answer);
  endtask

  task automatic reg_check(int station, logic [11:0] address);
    logic [31:0] data;
    reg_read(station, address, data);
  endtask

  // test helpers

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // until the next descriptor is stamped in a new window of 2^exponent ns
  task automatic wait_window(int exponent);
    longint window;
    do begin
      @(posedge core_clk);
      window = longint'(hub.stamp(cycle - release_cycle) >> exponent);
    end while (longint'(hub.stamp(cycle - release_cycle + 1) >> exponent) == window);
  endtask

  task automatic wait_ring(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  task automatic core_reset(int length);
    @(posedge core_clk);
    core_reset_request = length;
    wait (core_reset_request == 0);
    @(posedge core_clk);
    wait (core_rst_n);
  endtask

  task automatic start_core_reset(int length);
    core_reset_request = length;
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    ring_reset_request = length;
    wait (ring_reset_request == 0);
    @(posedge ring_clk);
    wait (ring_rst_n);
  endtask

  task automatic power_on();
    fork
      core_reset(CORE_RESET_MIN);
      ring_reset(RING_RESET_MIN);
    join
    wait_ring(6);
  endtask

  // a word answered with status 2 was not performed, so the profile is written again
  task automatic write_profile(int p, int index, profile_t value);
    logic [1:0] status;
    bit retry;
    do begin
      retry = 1'b0;
      for (int word = 0; word < 3; word++) begin
        reg_write_status(p + 1, 12'h200 + 12'(4 * index + word), profile_word(value, word), status);
        retry |= status == STATUS_IN_RESET;
      end
    end while (retry);
  endtask

  task automatic all_traffic(bit on);
    for (int p = 0; p < PORTS; p++)
      traffic_on[p] = on;
  endtask

  // stop the traffic, let every descriptor and feedback leave, and close
  // the notification state
  task automatic drain();
    all_traffic(1'b0);
    for (int p = 0; p < PORTS; p++)
      wait (script[p].size() == 0 && schedule[p].size() == 0);
    wait_cycles(LATENCY + 4);
    fb_ready_low = 1'b0;
    fb_ready_per_mille = 1000;
    wait (fb_idle_cycles >= 40);
    for (int p = 0; p < PORTS; p++)
      model[p].resolve(1'b1);
  endtask

  task automatic check_statistics();
    for (int p = 0; p < PORTS; p++)
      for (int address = 12'h020; address <= 12'h027; address++)
        reg_check(p + 1, 12'(address));
    reg_check(0, 12'h008);
    reg_check(0, 12'h009);
  endtask

  function automatic profile_t make_profile(int depth_threshold = 16'hFFFF, int depth_shift = 0,
                                            int sojourn_threshold = 16'hFFFF, int sojourn_shift = 0,
                                            int utilization_target = 16'hFFFF, int utilization_shift = 0,
                                            int max_level = 0, int pace = 0, int fold_weight = 2);
    profile_t value;
    value.depth_threshold = 16'(depth_threshold);
    value.depth_shift = 4'(depth_shift);
    value.sojourn_threshold = 16'(sojourn_threshold);
    value.sojourn_shift = 4'(sojourn_shift);
    value.utilization_target = 16'(utilization_target);
    value.utilization_shift = 4'(utilization_shift);
    value.max_level = 8'(max_level);
    value.pace_interval = 16'(pace);
    value.fold_weight = 2'(fold_weight);
    return value;
  endfunction

  function automatic scripted_t scripted(logic [6:0] queue, int depth, int sojourn_ns);
    scripted_t entry;
    entry.valid = 1'b1;
    entry.desc = '0;
    entry.desc.queue = queue;
    entry.desc.flow_hash = 16'(random.word());
    entry.desc.length = 14'(random.range(64, 1500));
    entry.desc.depth = 16'(depth);
    entry.desc.ecn = 2'(random.below(4));
    entry.desc.handle = 25'(random.word());
    entry.sojourn_ns = sojourn_ns;
    return entry;
  endfunction

  function automatic profile_t marking_profile(int depth_threshold, int depth_shift, int max_level, int pace);
    return make_profile(.depth_threshold(depth_threshold), .depth_shift(depth_shift), .max_level(max_level), .pace(pace));
  endfunction

  function automatic void report_figures();
    real worst;
    real rate;
    worst = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      if (forwarded[p] == 0) begin
        fail($sformatf("port %0d forwarded nothing while measuring", p));
        worst = 0.0;
        continue;
      end
      rate = real'(forwarded[p]) * real'(FRAME_BITS)
           / (last_forward_at[p] - first_forward_at[p] + core_period_ns);
      if (rate < worst)
        worst = rate;
    end
    $display("FIGURE port_gbps %.1f", worst);
    $display("FIGURE latency_cycles %0d", latency_max);
  endfunction

  // common traffic: a realistic mix over all eight breakout ports, with one
  // queue (0x20) at the line rate of its breakout port
  function automatic void mixed_traffic(int p, int rate);
    traffic[p].clear();
    traffic[p].rate = rate;
    traffic[p].ns_per_cell = 5;
    traffic[p].add_queue(7'h00, 12, 40, 0, 3000, 60);
    traffic[p].add_queue(7'h03, 8, 20, 0, 500, 20);
    traffic[p].add_queue(7'h0F, 5, 8, 1000, 4000, 80);
    traffic[p].add_queue(7'h11, 16, 30, 0, 2000, 50);
    traffic[p].add_queue(7'h1C, 9, 12, 200, 900, 30);
    traffic[p].add_queue(7'h20, 30, 16, 200, 1500, 30);
    traffic[p].add_queue(7'h31, 24, 50, 0, 3500, 90);
    traffic[p].add_queue(7'h40, 12, 10, 0, 600, 10);
    traffic[p].add_queue(7'h4A, 12, 25, 500, 2500, 40);
    traffic[p].add_queue(7'h57, 24, 60, 0, 3500, 70);
    traffic[p].add_queue(7'h62, 14, 20, 0, 1200, 25);
    traffic[p].add_queue(7'h6D, 10, 5, 2000, 4000, 40);
    traffic[p].add_queue(7'h7E, 24, 35, 0, 3000, 60);
  endfunction

  function automatic profile_t general_profile();
    return make_profile(1000, 4, 500, 3, 16'hC000, 8, 160, 16);
  endfunction

  function automatic profile_t line_rate_profile();
    return make_profile(.depth_threshold(200), .depth_shift(3), .utilization_target(16'h8000),
                        .utilization_shift(7), .max_level(255), .pace(4), .fold_weight(1));
  endfunction

  task automatic program_general(int p);
    write_profile(p, 0, general_profile());
    if (p % 2 == 1)
      reg_write(p + 1, 12'h001, 32'd9);
  endtask

  task automatic run_workload();
    power_on();
    stretch_core_clock(1'b1);
    for (int p = 0; p < PORTS; p++) begin
      program_general(p);
      if (p < 4) begin
        write_profile(p, 1, line_rate_profile());
        reg_write(p + 1, 12'h120, 32'd1);
      end
      mixed_traffic(p, 1000);
    end
    stretch_core_clock(1'b0);
    fb_ready_per_mille = 900;
    all_traffic(1'b1);
    wait_cycles(LATENCY + 2);
    measuring = 1'b1;
    wait_cycles(4000);
    all_traffic(1'b0);
    wait_cycles(LATENCY + 2);
    measuring = 1'b0;
    drain();
    for (int address = 12'h020; address <= 12'h027; address++)
      reg_check(1, 12'(address));
    for (int p = 1; p < PORTS; p++)
      for (int address = 12'h020; address <= 12'h026; address += 2)
        reg_check(p + 1, 12'(address));
    reg_check(0, 12'h008);
    reg_check(0, 12'h009);
    report_figures();
  endtask

  typedef enum int {ANSWER_NEVER, ANSWER_MAYBE, ANSWER_ALWAYS} answer_rule_t;

  // a request near a reset: status 0 or 2 when answered
  task automatic early_request(int station, answer_rule_t rule, bit at_release = 1'b0, logic [11:0] address = 12'h000);
    ring_packet_t request;
    ring_seen_t sent;
    ring_seen_t answer;
    bit answered;
    int ticket;
    request = '0;
    request.station = 4'(station);
    request.address = address;
    request.data = random.word();
    if (at_release) begin
      ticket = ring_tx_sent + 1;
      ring_tx_at_release.push_back(request);
      wait (ring_tx_sent >= ticket);
      sent = ring_last_sent;
      if (sent.ring_cycle != ring_release_cycle)
        fail("testbench: request not in ring cycle 0");
    end else
      ring_send(request, sent);
    ring_await(request, 60, answer, answered);
    if (answered && rule == ANSWER_NEVER)
      fail($sformatf("ring: request to station %0d in ring cycle %0d after the ring reset was answered", station,
                     sent.ring_cycle - ring_release_cycle));
    if (!answered && rule == ANSWER_ALWAYS)
      fail($sformatf("ring: request to station %0d in ring cycle %0d after the ring reset was not answered", station,
                     sent.ring_cycle - ring_release_cycle));
    if (answered) begin
      check_response(request, answer.packet);
      if (answer.packet.status != STATUS_DONE && answer.packet.status != STATUS_IN_RESET)
        fail($sformatf("ring: early request to station %0d answered with status %0d", station, answer.packet.status));
    end
  endtask

  // a ring reset, then requests in ring cycles 0 (dropped) and 4 (taken)
  task automatic ring_reset_and_probe(int length, int station);
    @(posedge ring_clk);
    ring_reset_request = length;
    wait (ring_reset_request == 0);
    fork
      early_request(station, ANSWER_NEVER, 1'b1);
      begin
        wait (ring_rst_n);
        wait_ring(4);
        early_request(station, ANSWER_ALWAYS, 1'b0, (station == 0) ? 12'h004 : 12'h001);
      end
    join
  endtask

  task automatic check_reset_values(int p);
    reg_check(p + 1, 12'h001);
    reg_check(p + 1, 12'h002);
    reg_check(p + 1, 12'h17F);
    reg_check(p + 1, 12'h202);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0] status;
    ring_seen_t sent;
    ring_seen_t answer;
    ring_packet_t request;
    bit answered;

    power_on();
    stretch_core_clock(1'b1);
    for (int p = 0; p < PORTS; p++)
      program_general(p);
    stretch_core_clock(1'b0);
    for (int p = 0; p < PORTS; p++)
      mixed_traffic(p, 800);
    fb_ready_per_mille = 850;
    all_traffic(1'b1);
    wait_cycles(500);

    // mid-traffic, with an access in flight, then accesses during the reset
    note("core reset in mid-traffic");
    fork
      reg_read_status(4, 12'h001, 1'b1, data, status, sent, answer);
      begin
        wait_cycles(random.range(5, 80));
        start_core_reset(420);
      end
    join
    reg_read_status(1, 12'h001, 1'b1, data, status, sent, answer);
    reg_read_status(0, 12'h000, 1'b1, data, status, sent, answer);
    wait (core_rst_n);
    early_request(1, ANSWER_MAYBE);
    wait_ring(6);
    for (int p = 0; p < PORTS; p += 3)
      check_reset_values(p);
    wait_cycles(300);

    // minimum length from a random start, with a write in flight
    note("core reset at minimum length");
    all_traffic(1'b0);
    wait_cycles(LATENCY + 20);
    stretch_core_clock(1'b1);
    for (int p = 0; p < PORTS; p++) begin
      write_profile(p, 0, marking_profile(random.range(0, 800), random.range(0, 4), random.range(50, 255), random.range(0, 30)));
      reg_write(p + 1, 12'h001, 32'(random.range(8, 12)));
    end
    stretch_core_clock(1'b0);
    all_traffic(1'b1);
    wait_cycles(random.range(300, 600));
    fork
      reg_write_status(3, 12'h003, 32'd99, status);
      begin
        wait_cycles(random.range(0, 150));
        core_reset(CORE_RESET_MIN);
      end
    join
    wait_ring(5);
    reg_check(3, 12'h001);
    wait_cycles(400);

    // both resets at their minimum length, with a request in flight
    note("both resets at minimum length");
    request = '0;
    request.station = 4'd6;
    request.address = 12'h001;
    request.data = random.word();
    ring_send(request, sent);
    wait_cycles(random.range(0, 40));
    fork
      core_reset(CORE_RESET_MIN);
      ring_reset_and_probe(RING_RESET_MIN, 2);
    join
    ring_await(request, 30, answer, answered);
    if (answered && answer.at > sent.at + 3.0 * RING_PERIOD_NS && answer.ring_cycle > ring_assert_cycle + 3)
      fail("ring: request in flight at the ring reset was answered");
    early_request(7, ANSWER_MAYBE);
    wait_ring(6);
    check_reset_values(5);
    wait_cycles(600);
    drain();
    for (int address = 12'h020; address <= 12'h026; address += 2)
      reg_check(6, 12'(address));
    reg_check(0, 12'h008);
  endtask

  task automatic run_ring_reset();
    ring_seen_t sent;
    ring_seen_t answer;
    ring_packet_t request;
    bit answered;
    logic [31:0] data;
    logic [1:0] status;
    logic [6:0] value;

    power_on();
    stretch_core_clock(1'b1);
    for (int p = 0; p < 4; p++)
      program_general(p);
    stretch_core_clock(1'b0);
    for (int p = 0; p < PORTS; p++)
      mixed_traffic(p, 900);
    fb_ready_per_mille = 900;
    all_traffic(1'b1);
    wait_cycles(300);

    // alone, at its minimum length, then requests in its first cycles after
    ring_reset_and_probe(RING_RESET_MIN, 3);
    reg_check(3, 12'h001);

    // during an access: the assertion point moves over the whole access
    for (int k = 0; k < 20; k++) begin
      int station;
      station = (k % 9 == 8) ? 0 : 1 + k % 8;
      value = 7'(random.below(128));
      request = '0;
      request.station = 4'(station);
      request.address = (station == 0) ? 12'h001 : 12'h003;
      request.write = 1'b1;
      request.data = {25'h0, value};
      ring_send(request, sent);
      wait_ring(k);
      ring_reset(RING_RESET_MIN + k % 3);
      ring_await(request, 20, answer, answered);
      // the ring drops packets up to its cycle 3 after the reset
      wait_ring(4);
      note($sformatf("ring reset %0d ring cycles after a write to station %0d, %0s", k, station,
                     answered ? "answered before it" : "not answered"));
      if (answered && answer.ring_cycle > ring_assert_cycle + 3)
        fail($sformatf("ring: request in flight at the ring reset was answered in ring cycle %0d", answer.ring_cycle));
      if (station > 0) begin
        reg_read_status(station, 12'h003, 1'b0, data, status, sent, answer);
        if (data[6:0] == value)
          model[station - 1].monitor_moved(value);
        reg_check(station, 12'h003);
      end else
        reg_check(0, 12'h000);
    end

    // a long reset with packets arriving during it
    fork
      ring_reset(30);
      begin
        wait_ring(5);
        for (int i = 0; i < 6; i++) begin
          request = '0;
          request.hops = 4'(1 + i);
          request.station = 4'(i);
          request.data = random.word();
          ring_tx.push_back(request);
        end
      end
    join
    wait_ring(10);
    reg_check(8, 12'h000);
    wait_cycles(200);
    drain();
    stretch_core_clock(1'b1);
    for (int address = 12'h020; address <= 12'h026; address += 2)
      reg_check(2, 12'(address));
    reg_check(0, 12'h008);

    // one descriptor to each monitored queue, then the captured rows
    for (int p = 0; p < PORTS; p++)
      script[p].push_back(scripted(model[p].mon_queue, random.range(1, 65535), random.range(0, 20000)));
    drain();
    for (int p = 0; p < PORTS; p++) begin
      reg_check(p + 1, 12'h004);
      reg_check(p + 1, 12'h005);
    end
  endtask

  // The request reaches the node in the second half of the access, so the
  // assertion point moves by two core cycles there and by ten before it.
  task automatic run_reset_sweep();
    logic [1:0] status;
    longint span;

    power_on();
    reg_check(8, 12'h001);
    reg_check(8, 12'h001);
    span = access_cycles_max + 8;
    note($sformatf("access of station 8: %0d core cycles", access_cycles_max));
    for (longint offset = 0; offset <= span; offset += (offset < span / 2) ? 10 : 2) begin
      fork
        reg_write_status(8, 12'h001, 32'd9, status);
        begin
          wait_cycles(int'(offset));
          start_core_reset(CORE_RESET_MIN);
        end
      join
      wait (core_rst_n);
      wait_ring(5);
      reg_check(8, 12'h001);
    end
    access_cycles_max = 0;
    reg_check(0, 12'h004);
    span = access_cycles_max + 8;
    note($sformatf("access of station 0: %0d core cycles", access_cycles_max));
    for (longint offset = 1; offset <= span; offset += 10) begin
      fork
        reg_write_status(0, 12'h004, 32'h00001234, status);
        begin
          wait_cycles(int'(offset));
          start_core_reset(CORE_RESET_MIN);
        end
      join
      wait (core_rst_n);
      wait_ring(5);
      reg_check(0, 12'h004);
    end
  endtask

  task automatic run_cleared();
    profile_t eager;
    logic [1:0] status;

    // a random start: registers, SRAM rows and buckets all written
    power_on();
    stretch_core_clock(1'b1);
    eager = marking_profile(0, 0, 255, 16'hFFFF);
    for (int p = 0; p < PORTS; p++) begin
      write_profile(p, 0, eager);
      traffic[p].clear();
      traffic[p].rate = 1000;
      for (int q = 0; q < 128; q += 3)
        traffic[p].add_queue(q, 1, 24, 0, 3000, 200);
    end
    stretch_core_clock(1'b0);
    all_traffic(1'b1);
    wait_cycles(1500);
    fork
      reg_write_status(5, 12'h003, 32'(random.below(128)), status);
      begin
        wait_cycles(random.range(0, 100));
        all_traffic(1'b0);
        core_reset(CORE_RESET_MIN);
      end
    join

    // the first descriptor to every queue and every bucket
    wait_ring(6);
    stretch_core_clock(1'b1);
    for (int p = 0; p < PORTS; p++)
      write_profile(p, 0, eager);
    stretch_core_clock(1'b0);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 256; i++) begin
        scripted_t entry;
        logic [7:0] other;
        other = 8'(random.below(256));
        entry.valid = 1'b1;
        entry.desc = '0;
        entry.desc.queue = 7'(i % 128);
        entry.desc.flow_hash = {other, 8'(i) ^ other};
        entry.desc.length = 14'(random.range(64, 1500));
        entry.desc.depth = 16'h0800;
        entry.desc.ecn = 2'b10;
        entry.desc.handle = 25'(i);
        entry.sojourn_ns = random.range(0, 20000);
        script[p].push_back(entry);
        entry.valid = 1'b0;
        repeat (7)
          script[p].push_back(entry);
      end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      reg_check(p + 1, 12'h024);
      reg_check(p + 1, 12'h026);
    end

    // Every bucket is due again. Notifications of one bucket 1 to 6 cycles
    // apart, with the other bucket of its row in between, are paced by the
    // state that the first one wrote.
    stretch_core_clock(1'b1);
    for (int p = 0; p < PORTS; p++)
      write_profile(p, 0, marking_profile(0, 0, 255, 1));
    stretch_core_clock(1'b0);
    for (int p = 0; p < PORTS; p++)
      for (int gap = 1; gap <= 6; gap++) begin
        logic [7:0] bucket;
        bucket = 8'(random.below(256));
        for (int step = 0; step <= gap + 3; step++) begin
          scripted_t entry;
          logic [7:0] other;
          other = 8'(random.below(256));
          entry = scripted(7'(random.below(128)), 16'h0800, random.range(0, 2000));
          entry.valid = step == 0 || step == gap || step == gap + 1 || step == gap + 3;
          entry.desc.flow_hash = {other, ((step == gap + 1) ? bucket ^ 8'd1 : bucket) ^ other};
          script[p].push_back(entry);
        end
        repeat (40)
          script[p].push_back('{valid: 1'b0, desc: '0, sojourn_ns: 0});
      end
    drain();
  endtask

  task automatic load_frozen_time(longint window);
    logic [47:0] ns;
    ns = 48'(window) << 8;
    ns = ns + 48'd128;
    reg_write(0, 12'h001, 32'h0);
    reg_write(0, 12'h002, ns[31:0]);
    reg_write(0, 12'h003, {16'h0, ns[47:32]});
    if (!tod_frozen)
      fail("testbench: time of day not frozen after the load");
  endtask

  task automatic run_idle_windows();
    longint start;
    longint last;
    longint boundary;
    longint high [4];

    power_on();
    stretch_core_clock(1'b1);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p + 1, 12'h001, 32'd8);
      reg_write(p + 1, 12'h010, 32'd232);
      reg_write(p + 1, 12'h017, 32'hFFFF);
      if (p < 4)
        write_profile(p, 0, make_profile(.fold_weight(p)));
    end

    // Averages of a few hundred rise and fall, and the level shows those
    // below 256 whole, so the rounding of every fold and decay is seen. Each
    // fold weight is used on two partitions, and every third window is idle.
    for (int p = 0; p < PORTS; p++) begin
      reg_write(p + 1, 12'h013, 32'd14);
      reg_write(p + 1, 12'h131, 32'd1);
      write_profile(p, 1, make_profile(.utilization_target(0), .max_level(255), .fold_weight((p + 1 - p / 4) % 4)));
      traffic[p].clear();
      traffic[p].length_high = 150;
      traffic[p].add_queue(7'h31, 1, 8, 0, 100, 10);
    end
    stretch_core_clock(1'b0);
    for (int window = 0; window < 16; window++) begin
      for (int p = 0; p < PORTS; p++) begin
        traffic[p].rate = ((window + p) % 3 == 2) ? 0 : random.range(60, 250);
        traffic_on[p] = 1'b1;
      end
      wait_window(8);
    end
    drain();

    // window closes on rows forwarded from 1, 2, 3 and 4 cycles back, the
    // first on a row whose window opened one cycle before
    boundary = longint'(hub.stamp(cycle - release_cycle) >> 8) + 3;
    for (int p = 0; p < PORTS; p++) begin
      schedule[p].push_back(phase(PHASE_BURST, boundary, 7'h31, 1, 2, random.range(64, 300), 40, 200, 1));
      schedule[p].push_back(phase(PHASE_BURST, boundary + 1, 7'h31, 1, 4, random.range(64, 300), 60, 300, 3));
      for (int gap = 2; gap <= 4; gap++) begin
        schedule[p].push_back(phase(PHASE_BURST, boundary + gap, 7'h31, 1, 1, random.range(64, 300), 20 * gap, 100, gap));
        schedule[p].push_back(phase(PHASE_BURST, boundary + gap, 7'h31, 1, 1, random.range(64, 300), 10 * gap, 400));
      end
    end
    drain();

    // queues 1 to 6 share the port, each near 0.94 of its breakout port
    start = longint'(hub.stamp(cycle - release_cycle) >> 8) + 2;
    last = start + 3;
    for (int p = 0; p < PORTS; p++) begin
      schedule[p].push_back(phase(PHASE_IDLE, start, 0));
      schedule[p].push_back(phase(PHASE_BUSY, last + 1, 1, 6));
      schedule[p].push_back(phase(PHASE_BURST, last + 1, 6));
      schedule[p].push_back(phase(PHASE_BURST, last + 2, 1));
      schedule[p].push_back(phase(PHASE_BURST, last + 3, 2));
      schedule[p].push_back(phase(PHASE_BURST, last + 3, 2, 1, 3));
    end
    drain();

    // the line time of a window saturating on rows forwarded from one and
    // from three cycles back, then the closes of those windows
    start = longint'(hub.stamp(cycle - release_cycle) >> 8) + 2;
    for (int p = 0; p < PORTS; p++) begin
      schedule[p].push_back(phase(PHASE_BURST, start, 7'h70, 1, 72, 16383, 3000, 900));
      schedule[p].push_back(phase(PHASE_BURST, start + 1, 7'h74, 3, 216, 16383, 2000, 700));
      schedule[p].push_back(phase(PHASE_BURST, start + 2, 7'h70, 1, 1, 200, 100, 100));
      schedule[p].push_back(phase(PHASE_BURST, start + 2, 7'h74, 3, 3, 200, 100, 100));
    end
    drain();

    // Frozen time: idle for 100, 255 and 256 windows, and a load backwards.
    // The time of day stands still, so the core clock is stretched.
    stretch_core_clock(1'b1);
    reg_write(0, 12'h004, 32'h0);
    reg_write(0, 12'h005, 32'h0);
    load_frozen_time(last + 101);
    for (int p = 0; p < PORTS; p++)
      schedule[p].push_back(phase(PHASE_BURST, last + 101, 3, 1, 2));
    drain();
    load_frozen_time(last + 256);
    for (int p = 0; p < PORTS; p++)
      schedule[p].push_back(phase(PHASE_BURST, last + 256, 4));
    drain();
    load_frozen_time(last + 257);
    for (int p = 0; p < PORTS; p++)
      schedule[p].push_back(phase(PHASE_BURST, last + 257, 5));
    drain();
    load_frozen_time(last - 3);
    for (int p = 0; p < PORTS; p++)
      schedule[p].push_back(phase(PHASE_BURST, last - 3, 6));
    drain();

    // window numbers with every tag bit high in one and low in another, each
    // followed by the next window, and each queue of a burst repeating 1 to 6
    // cycles apart
    high = '{longint'(20'hAAAAA), longint'(20'hAAAAB), longint'(20'h55555), longint'(20'h55556)};
    foreach (high[i]) begin
      load_frozen_time(high[i]);
      for (int p = 0; p < PORTS; p++)
        for (int spacing = 1; spacing <= 6; spacing++)
          schedule[p].push_back(phase(PHASE_BURST, high[i], 16 * spacing, spacing, 4 * spacing, random.range(64, 1500),
                                      random.range(1, 65535), 400));
      drain();
    end
  endtask

  task automatic run_credits();
    power_on();
    stretch_core_clock(1'b1);
    for (int p = 0; p < PORTS; p++) begin
      write_profile(p, 0, marking_profile(0, 3, 255, 48));
      traffic[p].clear();
      traffic[p].rate = 1000;
      traffic[p].add_queue(7'h05, 3, 120, 1000, 2000, 50);
      traffic[p].add_queue(7'h44, 2, 80, 800, 2000, 50);
    end
    stretch_core_clock(1'b0);
    all_traffic(1'b1);
    wait_cycles(300);
    fb_ready_low = 1'b1;
    wait_cycles(600);
    fb_ready_low = 1'b0;
    wait_cycles(100);
    fb_ready_low = 1'b1;
    wait_cycles(900);
    fb_ready_low = 1'b0;
    fb_ready_per_mille = 700;
    wait_cycles(200);
    fb_ready_low = 1'b1;
    wait_cycles(400);
    fb_ready_low = 1'b0;
    fb_ready_per_mille = 1000;
    for (int p = 0; p < PORTS; p++)
      traffic[p].rate = 60;
    wait_cycles(1500);
    drain();
    for (int p = 0; p < PORTS; p++) begin
      reg_check(p + 1, 12'h024);
      reg_check(p + 1, 12'h026);
    end
    reg_check(0, 12'h008);
  endtask

  function automatic profile_t rewrite_profile(int variant);
    case (variant)
      0: return make_profile(.depth_threshold(100), .depth_shift(3), .max_level(200), .pace(20), .fold_weight(1));
      1: return make_profile(.sojourn_threshold(40), .sojourn_shift(1), .max_level(150), .pace(5), .fold_weight(1));
      default: return make_profile(1500, 1, 100, 2, 16'hFFFF, 0, 230, 60, 1);
    endcase
  endfunction

  // words 0 and 1 only stage; word 2 loads the profile while descriptors flow
  task automatic load_profile_live(int p, int index, profile_t value, int staging_index);
    logic [11:0] base;
    logic [1:0] status;
    ring_seen_t sent;
    ring_seen_t answer;
    bit answered;
    if (value.fold_weight != model[p].profile[index].fold_weight)
      fail("testbench: a live profile load must keep the fold weight");
    base = 12'h200 + 12'(4 * staging_index);
    reg_write(p + 1, base, profile_word(value, 0));
    reg_check(p + 1, 12'h200 + 12'(4 * index));
    reg_write(p + 1, base + 12'd1, profile_word(value, 1));
    reg_check(p + 1, 12'h201 + 12'(4 * index));
    base = 12'h200 + 12'(4 * index);
    profile_switched[p] = 1'b0;
    void'(model[p].write(base + 12'd2, profile_word(value, 2)));
    model[p].previous_allowed[index] = 1'b1;
    reg_access(p + 1, base + 12'd2, 1'b1, profile_word(value, 2), sent, answer, answered);
    if (!answered || answer.packet.status != STATUS_DONE)
      fail($sformatf("ring: live load of profile %0d of partition %0d failed", index, p));
    @(posedge core_clk);
    model[p].previous_allowed[index] = 1'b0;
    reg_check(p + 1, base + 12'd2);
  endtask

  task automatic read_time_of_day(output logic [79:0] value, output longint first, output longint last);
    logic [31:0] frac;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] status;
    ring_seen_t sent;
    ring_seen_t answer;
    reg_read_status(0, 12'h001, 1'b0, frac, status, sent, answer);
    first = sent.core_cycle;
    last = answer.core_cycle;
    reg_read_status(0, 12'h002, 1'b0, low, status, sent, answer);
    reg_read_status(0, 12'h003, 1'b0, high, status, sent, answer);
    value = {high[15:0], low, frac};
  endtask

  // value must be base plus a whole number of increments in [least, most]
  function automatic void check_time_of_day(string what, logic [79:0] value, logic [79:0] base,
                                            logic [39:0] increment, longint least, longint most);
    logic [79:0] steps;
    if (value < base || (value - base) % 80'(increment) != 80'h0) begin
      fail($sformatf("%s: time of day %020h is not %020h plus whole increments of %010h", what, value, base, increment));
      return;
    end
    steps = (value - base) / 80'(increment);
    if (steps < 80'(least) || steps > 80'(most))
      fail($sformatf("%s: time of day %0d increments after its reference, expected %0d to %0d", what, steps, least, most));
  endfunction

  task automatic run_profile_rewrite();
    logic [79:0] value;
    logic [79:0] load;
    longint first;
    longint last;
    longint written;
    logic [31:0] data;
    ring_seen_t sent;
    ring_seen_t answer;
    bit answered;

    power_on();
    for (int p = 2; p < 6; p += 3) begin
      write_profile(p, 3, rewrite_profile(0));
      reg_write(p + 1, 12'h130, 32'd3);
      reg_write(p + 1, 12'h131, 32'd3);
    end
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].clear();
      traffic[p].ns_per_cell = 5;
      traffic[p].rate = (p == 2 || p == 5) ? 1000 : 300;
      traffic[p].add_queue(7'h30, 5, 30, 0, 3000, 150);
      traffic[p].add_queue(7'h31, 3, 20, 0, 1000, 60);
      traffic[p].add_queue(7'h05, 2, 10, 0, 3000, 100);
    end
    all_traffic(1'b1);
    wait_cycles(200);
    for (int p = 2; p < 6; p += 3) begin
      load_profile_live(p, 3, rewrite_profile(1), 3);
      wait_cycles(150);
      load_profile_live(p, 3, rewrite_profile(2), 7);
      reg_check(p + 1, 12'h21C);
      wait_cycles(150);
    end
    drain();
    note($sformatf("during profile loads %0d descriptors used the old profile and %0d the new", window_former, window_current));
    if (window_former == 0 || window_current == 0)
      fail("profile loads under traffic showed no old and new profile use");
    reg_check(3, 12'h022);
    reg_check(6, 12'h022);
    reg_check(0, 12'h008);

    // time of day: read, staged words, load, and reads across a carry
    read_time_of_day(value, first, last);
    check_time_of_day("running", value, 80'h0, hub.increment(), first - release_cycle - 6, last - release_cycle);
    reg_write(0, 12'h001, 32'h80000000);
    reg_write(0, 12'h002, 32'hFFFF8000);
    read_time_of_day(value, first, last);
    check_time_of_day("staged", value, 80'h0, hub.increment(), first - release_cycle - 6, last - release_cycle);
    reg_access(0, 12'h003, 1'b1, 32'h00001234, sent, answer, answered);
    written = answer.core_cycle;
    read_time_of_day(value, first, last);
    check_time_of_day("loaded", value, {16'h1234, 32'hFFFF8000, 32'h80000000}, hub.increment(),
                      first - written, last - sent.core_cycle);
    for (int offset = 120; offset <= 480; offset += 180) begin
      load = {16'h00AB, 32'(-offset), 32'h0};
      reg_write(0, 12'h001, 32'h0);
      reg_write(0, 12'h002, load[63:32]);
      reg_access(0, 12'h003, 1'b1, 32'h000000AB, sent, answer, answered);
      written = answer.core_cycle;
      read_time_of_day(value, first, last);
      check_time_of_day("carry", value, load, hub.increment(), first - written, last - sent.core_cycle);
    end
    tod_known = 1'b0;

    // increment: staged, then loaded with its ns word
    reg_write(0, 12'h004, 32'h12345678);
    reg_check(0, 12'h004);
    reg_write(0, 12'h005, 32'h00000002);
    reg_check(0, 12'h004);
    reg_check(0, 12'h005);
    read_time_of_day(load, first, written);
    read_time_of_day(value, last, written);
    check_time_of_day("increment", value, load, hub.increment(), last - first - 2, written - first + 2);
    reg_read(0, 12'h003, data);
  endtask

  task automatic run_marking();
    longint differences;
    phase_t burst;
    longint window;

    power_on();
    for (int p = 0; p < 2; p++)
      write_profile(p, 0, marking_profile(0, 3, 255, 16'hFFFF));
    reg_write(1, 12'h003, 32'h12);

    // two partitions, the same traffic, the same levels
    traffic[0].clear();
    traffic[0].rate = 1000;
    traffic[0].add_queue(7'h12, 3, 40, 800, 1200, 20);
    traffic[0].add_queue(7'h64, 2, 40, 900, 1100, 20);
    mirror_of[1] = 0;
    mark_differences = 0;
    traffic_on[0] = 1'b1;
    wait_cycles(800);
    traffic_on[0] = 1'b0;
    wait_cycles(LATENCY + 20);
    differences = mark_differences;
    $display("identical traffic on partitions 0 and 1: %0d marks differ", differences);
    if (differences < 100)
      fail($sformatf("partitions 0 and 1 marked alike: %0d differences in 800 descriptors", differences));

    // the same seed written to both, and seeds that give a zero state
    reg_write(1, 12'h002, 32'h12345678);
    reg_write(2, 12'h002, 32'h12345678);
    reg_check(2, 12'h002);
    traffic_on[0] = 1'b1;
    wait_cycles(300);
    traffic_on[0] = 1'b0;
    wait_cycles(LATENCY + 20);
    if (mark_differences - differences < 30)
      fail("partitions 0 and 1 marked alike after the same seed");
    reg_write(1, 12'h002, 32'h0);
    reg_write(2, 12'h002, 32'h20000000);
    traffic_on[0] = 1'b1;
    wait_cycles(200);
    traffic_on[0] = 1'b0;
    mirror_of[1] = -1;

    // the monitor keeps queue 0x12's row while other queues pass
    for (int i = 0; i < 24; i++)
      script[0].push_back(scripted(7'((i % 4 == 0) ? 8'h64 : 8'h13 + i), 100 + 40 * i, random.range(0, 3000)));
    wait (script[0].size() == 0);
    wait_cycles(LATENCY + 4);
    reg_check(1, 12'h004);
    reg_check(1, 12'h005);

    // window closes and the captured peak row
    reg_write(4, 12'h001, 32'd8);
    reg_write(4, 12'h003, 32'd5);
    traffic[3].clear();
    traffic[3].rate = 400;
    traffic[3].add_queue(7'h05, 4, 8, 0, 4000, 600);
    traffic[3].add_queue(7'h06, 1, 8, 0, 4000, 600);
    traffic_on[3] = 1'b1;
    wait_cycles(1000);
    traffic_on[3] = 1'b0;
    wait_cycles(LATENCY + 20);
    reg_check(4, 12'h004);
    traffic_on[3] = 1'b1;
    wait_cycles(150);
    traffic_on[3] = 1'b0;
    wait_cycles(LATENCY + 20);
    reg_check(4, 12'h005);
    reg_check(4, 12'h004);
    reg_check(4, 12'h005);

    // rows rewritten with fewer bits set
    reg_write(5, 12'h001, 32'd8);
    window = longint'(hub.stamp(cycle - release_cycle) >> 8) + 2;
    schedule[4].push_back(phase(PHASE_BURST, window, 9, 1, 12, 16383, 16'hFFFF, 1 << 21));
    schedule[4].push_back(phase(PHASE_BURST, window + 1, 9, 1, 6, 64, 1, 0));
    schedule[4].push_back(phase(PHASE_BURST, window + 2, 9, 1, 3, 64, 2, 0));
    schedule[4].push_back(phase(PHASE_BURST, window + 3, 9, 1, 2, 16383, 16'h7FFF, 1 << 20));
    schedule[4].push_back(phase(PHASE_BURST, window + 4, 9, 1, 2, 64, 16'h8000, 16));
    schedule[4].push_back(phase(PHASE_BURST, window + 6, 9, 1, 2, 64, 3, 16));
    drain();
    for (int p = 0; p < 2; p++) begin
      reg_check(p + 1, 12'h020);
      reg_check(p + 1, 12'h022);
    end
  endtask

  task automatic run_ring();
    ring_packet_t packet;
    ring_seen_t sent;
    ring_seen_t answer;
    ring_seen_t second;
    ring_packet_t request;
    ring_packet_t other;
    bit answered;
    logic [1:0] status;
    logic [31:0] data;
    longint flood_end;
    logic [11:0] addresses [$];
    int values [$];

    power_on();
    stretch_core_clock(1'b1);

    // reset values, and the register map of one partition
    for (int p = 0; p < PORTS; p += 7)
      reg_check(p + 1, 12'h000);
    addresses = '{12'h001, 12'h002, 12'h003, 12'h004, 12'h005, 12'h010, 12'h017, 12'h021,
                  12'h17F, 12'h200, 12'h201, 12'h23E};
    foreach (addresses[i])
      reg_check(4, addresses[i]);
    addresses = '{12'h000, 12'h002, 12'h004, 12'h005, 12'h009};
    foreach (addresses[i])
      reg_check(0, addresses[i]);

    // refused accesses
    for (int v = 16; v < 32; v += 5)
      reg_write(2, 12'h105, 32'(v));
    reg_check(2, 12'h105);
    values = '{0, 7, 13, 15};
    foreach (values[i])
      reg_write(3, 12'h001, 32'(values[i]));
    for (int w = 8; w <= 12; w++)
      reg_write(3, 12'h001, 32'(w));
    reg_check(3, 12'h001);
    addresses = '{12'h006, 12'h018, 12'h028, 12'h180, 12'h203, 12'h240, 12'h242, 12'hFFF};
    foreach (addresses[i]) begin
      reg_write(7, addresses[i], random.word());
      if (i % 2 == 0)
        reg_check(7, addresses[i]);
    end
    addresses = '{12'h000, 12'h004, 12'h020, 12'h027};
    foreach (addresses[i])
      reg_write(5, addresses[i], random.word());
    addresses = '{12'h000, 12'h006, 12'h008, 12'h00A};
    foreach (addresses[i]) begin
      reg_write(0, addresses[i], random.word());
      if (i % 2 == 1)
        reg_check(0, addresses[i]);
    end
    // bits a register does not hold are ignored, and a range check sees only the held bits
    reg_write(3, 12'h001, 32'hFFFFFFF9);
    reg_check(3, 12'h001);
    reg_write(2, 12'h105, 32'hFFFFFFE3);
    reg_write(2, 12'h106, 32'h00000030);
    reg_write(2, 12'h003, 32'hFFFFFF85);
    reg_write(2, 12'h014, 32'h12345678);
    addresses = '{12'h105, 12'h106, 12'h003, 12'h014};
    foreach (addresses[i])
      reg_check(2, addresses[i]);

    for (int station = 9; station < 16; station += 3) begin
      reg_access(station, 12'h001, station % 2 == 1, random.word(), sent, answer, answered);
      if (!answered || answer.packet.status != STATUS_REFUSED || answer.ring_cycle - sent.ring_cycle > 4)
        fail($sformatf("ring: request to station %0d not refused at once", station));
    end

    // reserved bits, the shared staging register, and read-back
    reg_write(6, 12'h201, 32'hC0000000 | profile_word(line_rate_profile(), 1));
    reg_write(6, 12'h200, profile_word(line_rate_profile(), 0));
    reg_write(6, 12'h20A, 32'hFF000000 | profile_word(line_rate_profile(), 2));
    addresses = '{12'h200, 12'h201, 12'h202, 12'h209, 12'h20A};
    foreach (addresses[i])
      reg_check(6, addresses[i]);
    reg_write(6, 12'h012, 32'd1311);
    reg_write(6, 12'h002, 32'hDEADBEEF);
    reg_write(6, 12'h003, 32'd77);
    reg_write(6, 12'h14D, 32'd15);
    addresses = '{12'h012, 12'h002, 12'h003, 12'h14D};
    foreach (addresses[i])
      reg_check(6, addresses[i]);

    // forwarding: requests with hops left, and passing responses
    for (int i = 0; i < 24; i++) begin
      packet = {random.word(), 24'(random.word())};
      packet.response = i % 3 == 0;
      if (!packet.response) begin
        packet.status = 2'd0;
        packet.hops = 4'(1 + random.below(15));
      end
      ring_tx.push_back(packet);
    end
    wait_ring(30);

    // a second request while one is unanswered, and a response held behind
    // forwarded packets
    request = '0;
    request.station = 4'd8;
    request.address = 12'h000;
    request.data = random.word();
    other = '0;
    other.station = 4'd1;
    other.address = 12'h001;
    other.data = random.word();
    ring_tx.push_back(request);
    ring_send(other, sent);
    ring_await(other, 6, second, answered);
    if (!answered || second.packet.status != STATUS_BUSY)
      fail("ring: a second request while one is unanswered was not answered busy at once");
    else
      check_response(other, second.packet);
    other.station = 4'd12;
    ring_send(other, sent);
    ring_await(other, 6, second, answered);
    if (!answered || second.packet.status != STATUS_REFUSED)
      fail("ring: a request to station 12 while one is unanswered was not refused at once");
    for (int i = 0; i < 60; i++) begin
      packet = '0;
      packet.hops = 4'd3;
      packet.station = 4'd2;
      packet.data = 32'(i);
      ring_tx.push_back(packet);
    end
    wait (ring_tx.size() == 0);
    flood_end = ring_cycle;
    ring_await(request, 40, answer, answered);
    if (!answered || answer.packet.status != STATUS_DONE || answer.packet.data != 32'((cng_model_pkg::NUM_PROFILES << 8) | 7))
      fail("ring: the earlier request was not answered after the busy one");
    else begin
      check_response(request, answer.packet);
      if (answer.ring_cycle != flood_end + 2)
        fail($sformatf("ring: response waited until ring cycle %0d, the first free one was %0d", answer.ring_cycle, flood_end + 2));
    end

    // Back-to-back accesses to partition 0. The node's wait for ack to fall
    // shows at the ports only when the core clock is so slow that ack is
    // still high when the next request comes round the chain.
    stretch_core_clock(1'b0);
    access_sequence(1);
    set_core_period(SLOW_CORE_PS);
    access_sequence(1);
  endtask

  // Every partition's register file on the stretched core clock, then every
  // queue in two windows, so that its level shows its profile and its
  // telemetry the closed window.
  task automatic run_registers();
    longint window;

    power_on();
    stretch_core_clock(1'b1);
    for (int p = 0; p < PORTS; p++)
      check_registers(p);
    window = longint'(hub.stamp(cycle - release_cycle) >> 8) + 2;
    for (int p = 0; p < PORTS; p++) begin
      schedule[p].push_back(phase(PHASE_BURST, window, 0, 128, 128, random.range(64, 1500),
                                  random.range(16'h4000, 16'hFFFF), random.range(0, 20000)));
      schedule[p].push_back(phase(PHASE_BURST, window + 1, 0, 128, 128, random.range(64, 1500),
                                  random.range(16'h4000, 16'hFFFF), random.range(0, 20000)));
    end
    drain();
    for (int p = 0; p < PORTS; p++) begin
      reg_check(p + 1, 12'h004);
      reg_check(p + 1, 12'h005);
    end

    // every station answers status 2 while its core domain is in reset,
    // and every queue map is back at its reset value after it
    start_core_reset(CORE_RESET_MIN);
    wait_cycles(8);
    for (int station = 0; station <= PORTS; station++)
      reg_check(station, 12'h001);
    wait (core_rst_n);
    wait_ring(5);
    for (int p = 0; p < PORTS; p++)
      reg_check(p + 1, 12'h17F);
  endtask

  task automatic set_core_period(int period_ps);
    @(posedge core_clk);
    core_period_ps = period_ps;
    wait_cycles(4);
  endtask

  // Registers are set up on a stretched core clock, which costs the
  // simulation fewer clock edges per access. The time of day counts cycles,
  // so it stays known.
  task automatic stretch_core_clock(bit stretched);
    set_core_period(stretched ? STRETCHED_CORE_PS : int'(core_period_ns * 1000.0));
  endtask

  // writes and reads that alternate in status and data
  task automatic access_sequence(int station);
    reg_write(station, 12'h002, random.word());
    reg_check(station, 12'h002);
    reg_write(station, 12'h001, 32'd13);
    reg_check(station, 12'h001);
    reg_write(station, 12'h015, random.word());
    reg_check(station, 12'h015);
    reg_check(station, 12'h000);
  endtask

  // every word differs between profiles, and a deep queue reads max_level
  function automatic profile_t distinct_profile(int index);
    profile_t value;
    value = profile_t'(86'({random.word(), random.word(), random.word()}));
    value.depth_threshold = 16'(37 * index + 5);
    value.depth_shift = 4'(index % 4);
    value.max_level = 8'(30 * index + 17);
    return value;
  endfunction

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  function automatic void add_access(ref access_t list [$], input bit write, input logic [11:0] address,
                                     input logic [31:0] data = 32'h0);
    list.push_back('{write: write, address: address, data: data});
  endfunction

  // One partition's register file as a list of accesses. Verilator compiles
  // every call of a timed task apart, so the list goes through one call site
  // to keep the build short. Profile words 0 and 1 only stage, also when
  // written through another profile, so profile 6 keeps its words until its
  // word 2 is written. Every queue map entry moves off profile 0 and only
  // queue 127, written last, takes profile 7, so a write that misses its
  // entry or also lands in another shows in the traffic that follows. So
  // does a read that changes an entry.
  function automatic void register_accesses(int p, ref access_t list [$]);
    profile_t value;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    for (int index = 0; index < NUM_PROFILES; index++) begin
      value = distinct_profile(index);
      for (int word = 0; word < 3; word++)
        add_access(list, 1'b1, 12'h200 + 12'(4 * index + word), profile_word(value, word));
    end
    value = distinct_profile(6);
    add_access(list, 1'b1, 12'h218, profile_word(value, 0));
    add_access(list, 1'b1, 12'h20D, profile_word(value, 1));
    for (int word = 0; word < 3; word++)
      add_access(list, 1'b0, 12'h218 + 12'(word));
    add_access(list, 1'b0, 12'h20D);
    add_access(list, 1'b1, 12'h21A, profile_word(value, 2));
    for (int address = 12'h200; address < 12'h200 + 4 * NUM_PROFILES; address++)
      if (address % 4 != 3)
        add_access(list, 1'b0, 12'(address));

    for (int q = 0; q < 128; q++)
      add_access(list, 1'b1, 12'h100 + 12'(q), (q == 127) ? 32'd7 : 32'(1 + (5 * q + q / 6) % 6));
    for (int q = 0; q < 128; q++)
      add_access(list, 1'b0, 12'h100 + 12'(q));

    for (int b = 0; b < 8; b++)
      add_access(list, 1'b1, 12'h010 + 12'(b), 32'(random.range(2000, 20000)));
    add_access(list, 1'b0, 12'h010 + 12'(p));
    add_access(list, 1'b1, 12'h001, 32'd8);
    add_access(list, 1'b1, 12'h002, random.word());
    add_access(list, 1'b1, 12'h003, 32'(random.below(128)));

    unmapped = '{12'h006, 12'h00F, 12'h018, 12'h01F, 12'h028, 12'h0FF, 12'h180, 12'h1FF, 12'h203, 12'h220,
                 12'h2FF, 12'h301, 12'h802, 12'hFFF};
    read_only = '{12'h000, 12'h004, 12'h005, 12'h020, 12'h021, 12'h022, 12'h023, 12'h024, 12'h025, 12'h026,
                  12'h027};
    for (int i = 0; i < 2; i++) begin
      add_access(list, 1'b0, unmapped[(2 * p + i) % unmapped.size()]);
      add_access(list, 1'b1, unmapped[(2 * p + i + 5) % unmapped.size()], random.word());
      add_access(list, 1'b1, read_only[(2 * p + i) % read_only.size()], random.word());
    end
    add_access(list, 1'b1, 12'h001, 32'(random.range(13, 15)));
    add_access(list, 1'b1, 12'h100 + 12'(random.below(128)), 32'(random.range(8, 31)));
    add_access(list, 1'b0, 12'h001);
  endfunction

  task automatic check_registers(int p);
    access_t list [$];
    register_accesses(p, list);
    foreach (list[i])
      if (list[i].write)
        reg_write(p + 1, list[i].address, list[i].data);
      else
        reg_check(p + 1, list[i].address);
  endtask

  task automatic finish_bench();
    int total;
    total = errors;
    for (int p = 0; p < PORTS; p++) begin
      total += model[p].errors;
      if (!model[p].settled())
        fail($sformatf("partition %0d: %0d notification candidates and %0d feedback descriptors left", p,
                       model[p].candidates.size(), model[p].observed.size()));
      if (expected[p].size() > 0)
        fail($sformatf("port %0d: %0d descriptors still expected", p, expected[p].size()));
    end
    if (ring_rx.size() > 0)
      fail($sformatf("ring: %0d responses to no request, first %014h", ring_rx.size(), ring_rx[0].packet));
    total = errors;
    for (int p = 0; p < PORTS; p++) begin
      total += model[p].errors;
      notified_total += model[p].notify_count;
      held_total += model[p].held_count;
    end
    $display("checked %0d descriptors (%0d marked), %0d notifications, %0d held back, %0d ring accesses, %0d core cycles",
             checked_total, marked_total, notified_total, held_total, accesses, cycle);
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", total);
      $error("%0d errors", total);
    end
    $finish;
  endtask

  // The design's assertions look at state that a random start leaves random
  // until the power-on reset reaches it.
  initial begin
    $assertoff;
    wait (cycle > POWER_ON_CYCLE + SETTLE);
    $asserton;
  end

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %.0f ns", test_name, $realtime));
        finish_bench();
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh("tests/cases/decay_table.hex", decay_table);
    random = new(seed);
    hub = new();
    for (int p = 0; p < PORTS; p++) begin
      model[p] = new(p);
      foreach (decay_table[i])
        model[p].set_factor(i, decay_table[i]);
      traffic[p] = new(seed * 64'd1000003 + 64'(p) * 64'd7919 + 64'd17);
      mirror_of[p] = -1;
      traffic_on[p] = 1'b0;
      last_presented[p] = -1000;
      forwarded[p] = 0;
      next_sequence[p] = 0;
      profile_switched[p] = 1'b0;
    end
    core_reset_from.push_back(0.0);
    core_reset_to.push_back(1.0e12);
    $display("run %s, seed %0d, core period %.6f ns", test_name, seed, core_period_ns);

    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reset_sweep": run_reset_sweep();
      "cleared": run_cleared();
      "idle_windows": run_idle_windows();
      "credits": run_credits();
      "profile_rewrite": run_profile_rewrite();
      "marking": run_marking();
      "ring": run_ring();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
