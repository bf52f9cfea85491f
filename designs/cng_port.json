{
 "top": "cng_port",
 "files": [
  "rtl/cng_pkg.sv",
  "rtl/cng_clock_gate.sv",
  "rtl/cng_sram_128x64.sv",
  "rtl/cng_sync.sv",
  "rtl/cng_ring_node.sv",
  "rtl/cng_reg_handshake.sv",
  "rtl/cng_stat_counter.sv",
  "rtl/cng_port_regs.sv",
  "rtl/cng_sram_clear.sv",
  "rtl/cng_decay_table.sv",
  "rtl/cng_queue_state.sv",
  "rtl/cng_rate_level.sv",
  "rtl/cng_draw.sv",
  "rtl/cng_pacing.sv",
  "rtl/cng_output_stage.sv",
  "rtl/cng_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst",
  "active": "high",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst",
   "active": "high",
   "sync": true
  }
 ],
 "bench": {
  "top": "cng_tb",
  "files": [
   "rtl/cng_reset_sync.sv",
   "rtl/cng_reset_dist.sv",
   "rtl/cng_tod.sv",
   "rtl/cng_hub_regs.sv",
   "rtl/cng_ring_controller.sv",
   "rtl/cng_fb_fifo.sv",
   "rtl/cng_fb_merge.sv",
   "rtl/cng_hub.sv",
   "rtl/cng_top.sv",
   "model/fakeregfile_128x64.sv",
   "tb/cng_model_pkg.sv",
   "tb/cng_stimulus_pkg.sv",
   "tb/cng_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/decay_table.hex"
  ],
  "seconds": 40,
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=core_reset +seed=1",
   "+test=ring_reset +seed=1",
   "+test=reset_sweep +seed=1",
   "+test=cleared +seed=1",
   "+test=idle_windows +seed=1",
   "+test=credits +seed=1",
   "+test=profile_rewrite +seed=1",
   "+test=marking +seed=1",
   "+test=ring +seed=1",
   "+test=registers +seed=1"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/cng_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/cng_port_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "Numbers and Arithmetic"
  ]
 }
}
