`timescale 1ns/1ps

module cng_model_test;

  import cng_pkg::*;
  import cng_model_pkg::*;

  logic [16:0] factors [1024];
  int failures = 0;

  task automatic expect_value(string what, longint got, longint want);
    if (got != want) begin
      failures++;
      $display("ERROR: %s: got %0d, expected %0d", what, got, want);
    end
  endtask

  function automatic descriptor_t make(int queue, int length, int depth, logic [31:0] enq_time, int flow);
    descriptor_t d;
    d = '0;
    d.queue = 7'(queue);
    d.length = 14'(length);
    d.depth = 16'(depth);
    d.enq_time = enq_time;
    d.flow_hash = 16'(flow);
    d.ecn = 2'b01;
    return d;
  endfunction

  initial begin
    string table_file;
    cng_port_model model;
    cng_hub_model hub;
    profile_t profile;
    annotation_t current;
    annotation_t former;
    telemetry_t telem;
    feedback_t f;
    bit both;
    logic [31:0] data;
    bit known;

    if (!$value$plusargs("table=%s", table_file))
      table_file = "tests/cases/decay_table.hex";
    $readmemh(table_file, factors);

    // decay table
    expect_value("F1(1)", factors[256 * 0 + 1], 32768);
    expect_value("F2(1)", factors[256 * 1 + 1], 49152);
    expect_value("F3(1)", factors[256 * 2 + 1], 57344);
    expect_value("F4(1)", factors[256 * 3 + 1], 61440);
    expect_value("F2(2)", factors[256 * 1 + 2], 36864);
    expect_value("F3(2)", factors[256 * 2 + 2], 50176);
    expect_value("F4(2)", factors[256 * 3 + 2], 57600);
    expect_value("F1(16)", factors[16], 1);
    expect_value("F1(17)", factors[17], 0);

    // one empty window decays as a fold toward zero
    for (int k = 1; k <= 4; k++)
      for (int a = 0; a < 65536; a++)
        if (decay(16'(a), factors[(k - 1) * 256 + 1]) != fold(16'(a), 16'h0, k)) begin
          failures++;
          $display("ERROR: decay(%0d, 1) differs from fold at k = %0d", a, k);
          break;
        end

    // fold, utilization, sample and sojourn
    expect_value("fold up", fold(16'h8000, 16'hFFFF, 3), 16'h8FFF);
    expect_value("fold down", fold(16'h8000, 16'h0, 3), 16'h7000);
    expect_value("fold rounds down", fold(16'd5, 16'h0, 2), 3);
    expect_value("fold full", fold(16'hFFFF, 16'h0, 1), 16'h7FFF);
    expect_value("util saturates", utilization_of(28'h10000, 8), 16'hFFFF);
    expect_value("util W9", utilization_of(28'h10000, 9), 16'h8000);
    expect_value("util W12", utilization_of(28'h8000, 12), 16'h0800);
    expect_value("sample 100 B", sample_of(14'd100, 16'd5243), 2048);
    expect_value("sample largest", sample_of(14'h3FFF, 16'hFFFF), 4193984);
    expect_value("sojourn negative", sojourn_of(32'd100, 32'd200), 0);
    expect_value("sojourn wraps", sojourn_of(32'h10, 32'hFFFFFFF0), 2);
    expect_value("sojourn saturates", sojourn_of(32'h100000, 32'h0), 16'hFFFF);
    expect_value("sojourn top", sojourn_of(32'hFFFFF, 32'h0), 16'hFFFF);
    expect_value("sojourn half range", sojourn_of(32'h80000000, 32'h0), 0);

    // rate level
    profile = PROFILE_RESET;
    profile.depth_threshold = 16'd100;
    profile.depth_shift = 4'd2;
    profile.sojourn_threshold = 16'd10;
    profile.sojourn_shift = 4'd1;
    profile.utilization_target = 16'h8000;
    profile.utilization_shift = 4'd8;
    profile.max_level = 8'd60;
    expect_value("level limited", rate_level(profile, 16'd300, 16'd20, 16'h9000), 60);
    profile.max_level = 8'd255;
    expect_value("level sum", rate_level(profile, 16'd300, 16'd20, 16'h9000), 71);
    expect_value("level at thresholds", rate_level(profile, 16'd100, 16'd10, 16'h8000), 0);
    expect_value("reset profile", rate_level(PROFILE_RESET, 16'hFFFF, 16'hFFFF, 16'hFFFF), 0);

    // draw generator
    expect_value("lfsr 1", lfsr_next(32'h1D872B41), 32'h8EE395A3);
    expect_value("lfsr 2", lfsr_next(32'h8EE395A3), 32'hC751CAD2);
    model = new(3);
    expect_value("seed of port 3", model.lfsr, 32'h7D872B41);
    expect_value("seed of zero", model.write(12'h002, 32'h60000000), STATUS_DONE);
    expect_value("seed zero gives one", model.lfsr, 1);

    // queue state: W = 8, 100-byte frames at 100 Gb/s, k = 3
    model = new(0);
    foreach (factors[i])
      model.set_factor(i, factors[i]);
    expect_value("window 8", model.write(12'h001, 32'd8), STATUS_DONE);
    expect_value("window 7 refused", model.write(12'h001, 32'd7), STATUS_REFUSED);
    expect_value("window 13 refused", model.write(12'h001, 32'd13), STATUS_REFUSED);
    model.apply(make(9, 100, 40, 32'd0, 0), 32'd0, 100, current, former, both);
    expect_value("first count", model.qstate[9].count, 2048);
    expect_value("first average", model.qstate[9].average, 0);
    model.apply(make(9, 100, 30, 32'd300, 0), 32'd300, 200, current, former, both);
    telem = current.telem;
    expect_value("closed average", model.qstate[9].average, 256);
    expect_value("closed peak", telem.peak_depth, 40);
    expect_value("closed utilization", telem.utilization, 1);
    model.apply(make(9, 100, 20, 32'd1100, 0), 32'd1100, 300, current, former, both);
    telem = current.telem;
    expect_value("fold then decay", model.qstate[9].average, 367);
    expect_value("decayed peak", telem.peak_depth, 0);
    expect_value("decayed count", model.qstate[9].count, 2048);
    model.apply(make(9, 100, 20, 32'd1400, 0), 32'd1400, 302, current, former, both);
    expect_value("forwarded fold", model.qstate[9].average, 577);
    model.apply(make(9, 100, 20, 32'd3000, 0), 32'd3000, 304, current, former, both);
    expect_value("forwarded row takes no decay", model.qstate[9].average, 760);
    telem = current.telem;
    expect_value("utilization field", telem.utilization, 2);

    // notification: first candidate of a bucket is due, the next within the interval is not
    model = new(5);
    profile = PROFILE_RESET;
    profile.depth_threshold = 16'd0;
    profile.max_level = 8'd255;
    profile.pace_interval = 16'd10;
    void'(model.write(12'h200, profile_word(profile, 0)));
    void'(model.write(12'h201, profile_word(profile, 1)));
    void'(model.write(12'h202, profile_word(profile, 2)));
    expect_value("profile read back", model.read(12'h202, data, known), STATUS_DONE);
    expect_value("profile word 2", data, 32'h00000AFF);
    model.apply(make(1, 64, 500, 32'd1000, 16'h1234), 32'd1000, 10, current, former, both);
    expect_value("marked", current.mark, 1);
    expect_value("ecn set", current.desc[86:85], 2'b11);
    model.account(make(1, 64, 500, 32'd1000, 16'h1234), current, 32'd1000, 10);
    f = model.expected_feedback(model.candidates[0]);
    expect_value("bucket", f.bucket, 8'h12 ^ 8'h34);
    model.add_transfer(f, 30);
    model.resolve(1'b0);
    expect_value("sent", model.notify_count, 1);
    model.apply(make(1, 64, 500, 32'd1000, 16'h1234), 32'd1100, 11, current, former, both);
    model.account(make(1, 64, 500, 32'd1000, 16'h1234), current, 32'd1100, 11);
    model.resolve(1'b1);
    expect_value("within interval", model.notify_count + model.held_count, 1);
    model.apply(make(1, 64, 500, 32'd1000, 16'h1234), 32'd1320, 12, current, former, both);
    model.account(make(1, 64, 500, 32'd1000, 16'h1234), current, 32'd1320, 12);
    expect_value("due after interval", model.candidates.size(), 1);
    model.errors = 0;
    model.quiet = 1'b1;
    model.resolve(1'b1);
    expect_value("a due candidate with credits is never held", model.errors, 1);

    // hub time of day
    hub = new();
    expect_value("stamp at cycle 4", hub.stamp(4), 0);
    expect_value("stamp at cycle 6", hub.stamp(6), 0);
    expect_value("stamp at cycle 7", hub.stamp(7), 1);
    expect_value("stamp after 1e6 cycles", hub.stamp(1000005), 941176);

    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL (%0d)", failures);
    $finish;
  end

endmodule
