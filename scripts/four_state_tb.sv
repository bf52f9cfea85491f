`timescale 1ns/1ps

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 160;
  localparam int RING_RESET_CYCLES = 8;
  localparam int FIRST_TRAFFIC_CYCLES = 300;
  localparam int MARKED_TRAFFIC_CYCLES = 400;
  localparam int RING_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 20;

  int unknowns = 0;
  int errors = 0;
  bit checking = 0;
  bit traffic = 0;
  int forwarded = 0;
  int marked = 0;
  int notified = 0;

  // clocks and resets

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  always #0.470588 core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #5 ring_clk = ~ring_clk;
  end

  // design, every input known

  logic [111:0] desc = '0;
  logic         deq_valid = 0;
  logic         fb_ready = 1;
  logic         ring_in_valid = 0;
  logic [55:0]  ring_in_data = '0;
  logic         scan_en = 0;
  logic         scan_in_0 = 0, scan_in_1 = 0, scan_in_2 = 0, scan_in_3 = 0;

  wire          deq_valid_0 = deq_valid, deq_valid_1 = deq_valid, deq_valid_2 = deq_valid, deq_valid_3 = deq_valid;
  wire          deq_valid_4 = deq_valid, deq_valid_5 = deq_valid, deq_valid_6 = deq_valid, deq_valid_7 = deq_valid;
  wire [111:0]  deq_desc_0 = desc, deq_desc_1 = desc, deq_desc_2 = desc, deq_desc_3 = desc;
  wire [111:0]  deq_desc_4 = desc, deq_desc_5 = desc, deq_desc_6 = desc, deq_desc_7 = desc;
  wire          fwd_valid_0, fwd_valid_1, fwd_valid_2, fwd_valid_3, fwd_valid_4, fwd_valid_5, fwd_valid_6, fwd_valid_7;
  wire          fwd_mark_0, fwd_mark_1, fwd_mark_2, fwd_mark_3, fwd_mark_4, fwd_mark_5, fwd_mark_6, fwd_mark_7;
  wire [111:0]  fwd_desc_0, fwd_desc_1, fwd_desc_2, fwd_desc_3, fwd_desc_4, fwd_desc_5, fwd_desc_6, fwd_desc_7;
  wire [63:0]   fwd_telem_0, fwd_telem_1, fwd_telem_2, fwd_telem_3, fwd_telem_4, fwd_telem_5, fwd_telem_6, fwd_telem_7;
  wire          fb_valid;
  wire [95:0]   fb_desc;
  wire          ring_out_valid;
  wire [55:0]   ring_out_data;
  wire          scan_out_0, scan_out_1, scan_out_2, scan_out_3;

  cng_top dut (.*);

  // Every register and SRAM row must start unknown, or the run proves
  // nothing about the reset.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #0.1;
    if (dut.\u_port0.s0_desc !== 112'bx || dut.\u_port0.u_queue_state.u_qstate_ram.u_macro .rows[0] !== 64'bx) begin
      $display("ERROR: registers or SRAM rows do not start unknown");
      errors++;
    end
  end

  // control outputs of the top and of every partition, and what they qualify

  wire [7:0] fwd_valid = {fwd_valid_7, fwd_valid_6, fwd_valid_5, fwd_valid_4,
                          fwd_valid_3, fwd_valid_2, fwd_valid_1, fwd_valid_0};
  wire [8*177-1:0] fwd_payload = {fwd_desc_7, fwd_mark_7, fwd_telem_7, fwd_desc_6, fwd_mark_6, fwd_telem_6,
                                  fwd_desc_5, fwd_mark_5, fwd_telem_5, fwd_desc_4, fwd_mark_4, fwd_telem_4,
                                  fwd_desc_3, fwd_mark_3, fwd_telem_3, fwd_desc_2, fwd_mark_2, fwd_telem_2,
                                  fwd_desc_1, fwd_mark_1, fwd_telem_1, fwd_desc_0, fwd_mark_0, fwd_telem_0};
  wire [7:0] port_fwd_valid = {dut.\u_port7.fwd_valid , dut.\u_port6.fwd_valid , dut.\u_port5.fwd_valid ,
                               dut.\u_port4.fwd_valid , dut.\u_port3.fwd_valid , dut.\u_port2.fwd_valid ,
                               dut.\u_port1.fwd_valid , dut.\u_port0.fwd_valid };
  wire [7:0] port_fb_valid = {dut.\u_port7.fb_valid , dut.\u_port6.fb_valid , dut.\u_port5.fb_valid ,
                              dut.\u_port4.fb_valid , dut.\u_port3.fb_valid , dut.\u_port2.fb_valid ,
                              dut.\u_port1.fb_valid , dut.\u_port0.fb_valid };
  wire [8*96-1:0] port_fb_desc = {dut.\u_port7.fb_desc , dut.\u_port6.fb_desc , dut.\u_port5.fb_desc ,
                                  dut.\u_port4.fb_desc , dut.\u_port3.fb_desc , dut.\u_port2.fb_desc ,
                                  dut.\u_port1.fb_desc , dut.\u_port0.fb_desc };
  wire [7:0] port_ring_out_valid = {dut.\u_port7.ring_out_valid , dut.\u_port6.ring_out_valid ,
                                    dut.\u_port5.ring_out_valid , dut.\u_port4.ring_out_valid ,
                                    dut.\u_port3.ring_out_valid , dut.\u_port2.ring_out_valid ,
                                    dut.\u_port1.ring_out_valid , dut.\u_port0.ring_out_valid };

  task automatic check(input string name, input logic [511:0] value);
    if (^value === 1'bx) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("X: %t %s = %0h", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      for (int p = 0; p < 8; p++) begin
        check($sformatf("fwd_valid_%0d", p), fwd_valid[p]);
        if (fwd_valid[p] === 1) begin
          check($sformatf("fwd_desc_%0d, fwd_mark_%0d, fwd_telem_%0d", p, p, p), fwd_payload[p * 177 +: 177]);
          forwarded++;
          marked += fwd_payload[p * 177 + 64];
        end
        check($sformatf("u_port%0d.fwd_valid", p), port_fwd_valid[p]);
        check($sformatf("u_port%0d.fb_valid", p), port_fb_valid[p]);
        if (port_fb_valid[p] === 1)
          check($sformatf("u_port%0d.fb_desc", p), port_fb_desc[p * 96 +: 96]);
        check($sformatf("u_port%0d.ring_out_valid", p), port_ring_out_valid[p]);
        check($sformatf("u_port%0d.fb_credit", p), dut.port_fb_credit[p]);
      end
      check("fb_valid", fb_valid);
      if (fb_valid === 1) begin
        check("fb_desc", fb_desc);
        notified += fb_ready;
      end
      check("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1)
        check("ring_out_data", ring_out_data);
    end
  end

  // The SRAM row counter has no reset and sweeps every row from any start
  // state. In four-state simulation it would stay unknown for good, so each
  // partition's counter gets a random known value once its reset input is
  // known, and the SRAM rows stay unknown until the sweep writes them.
  initial begin
    wait ({dut.\u_port0.u_sram_clear.rst , dut.\u_port1.u_sram_clear.rst , dut.\u_port2.u_sram_clear.rst ,
           dut.\u_port3.u_sram_clear.rst , dut.\u_port4.u_sram_clear.rst , dut.\u_port5.u_sram_clear.rst ,
           dut.\u_port6.u_sram_clear.rst , dut.\u_port7.u_sram_clear.rst } === 8'hFF);
    @(negedge core_clk);
    dut.\u_port0.u_sram_clear.row = $urandom;
    dut.\u_port1.u_sram_clear.row = $urandom;
    dut.\u_port2.u_sram_clear.row = $urandom;
    dut.\u_port3.u_sram_clear.row = $urandom;
    dut.\u_port4.u_sram_clear.row = $urandom;
    dut.\u_port5.u_sram_clear.row = $urandom;
    dut.\u_port6.u_sram_clear.row = $urandom;
    dut.\u_port7.u_sram_clear.row = $urandom;
    $display("SRAM row counters set at %t, partition 0 at row %0d", $realtime, dut.\u_port0.u_sram_clear.row );
  end

  // Every queue and every bucket gets descriptors from the first cycle that
  // takes them. Later, a depth far over the threshold written from the ring
  // saturates the rate level, so nearly every descriptor is marked and
  // notifies.
  int cycle = 0;

  always @(negedge core_clk) begin
    deq_valid = traffic;
    if (traffic) begin
      desc = {25'($urandom), 2'b01, 32'd0, 16'h4000, 14'(64 + cycle % 1400), 8'h00, 8'(cycle), 7'(cycle)};
      cycle++;
    end
  end

  // ring writes

  task automatic ring_write(input logic [3:0] station, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {2'd0, 1'b0, 1'b1, 4'd0, station, address, data};
    @(negedge ring_clk);
    ring_in_valid = 0;
    while (!(ring_out_valid === 1 && ring_out_data[53] === 1) && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited == RING_TIMEOUT || ring_out_data[55:54] !== 2'd0) begin
      $display("ERROR: ring write to station %0d address %h: no done response", station, address);
      errors++;
    end
  endtask

  // Both resets are held for exactly their minimum length, then released.
  // The interface manual has every valid output low from the third cycle of
  // a reset, so checking starts soon after.
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1;
        repeat (3) @(posedge core_clk);
        traffic = 1;
        repeat (FIRST_TRAFFIC_CYCLES) @(posedge core_clk);
        traffic = 0;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        checking = 1;
      end
    join
    repeat (5) @(posedge ring_clk);

    // profile 0, which every queue uses after reset: thresholds 0, highest
    // level 255, no pacing
    for (int station = 1; station <= 8; station++) begin
      ring_write(4'(station), 12'h200, 32'h0000_0000);
      ring_write(4'(station), 12'h202, 32'h0000_00FF);
    end
    traffic = 1;
    repeat (MARKED_TRAFFIC_CYCLES) @(posedge core_clk);
    traffic = 0;
    repeat (30) @(posedge core_clk);

    $display("%0d descriptors forwarded, %0d marked, %0d feedback descriptors taken", forwarded, marked, notified);
    if (marked == 0 || notified == 0) begin
      $display("ERROR: no descriptor was marked or no feedback left, so the check saw too little");
      errors++;
    end
    if (unknowns || errors)
      $display("FOUR STATE FAIL: %0d unknown values, %0d errors", unknowns, errors);
    else
      $display("FOUR STATE PASS");
    $finish;
  end

endmodule
