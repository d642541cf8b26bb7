{
 "top": "mpla_top",
 "files": [
  "rtl/lib/mpla_clock_gate.v",
  "rtl/lib/mpla_reset_sync.v",
  "rtl/lib/mpla_sram_1p_256x32.v",
  "rtl/lib/mpla_sram_1p_512x32.v",
  "rtl/lib/mpla_sram_2p_1024x32.v",
  "rtl/lib/mpla_sync.v",
  "rtl/chan/mpla_chan.v",
  "rtl/chan/mpla_chan_control.v",
  "rtl/chan/mpla_chan_lane.v",
  "rtl/chan/mpla_chan_reader.v",
  "rtl/chan/mpla_chan_timebase.v",
  "rtl/top/apb_core_bridge.v",
  "rtl/top/apb_regs.v",
  "rtl/top/chan_ctrl.v",
  "rtl/top/crossing_link.v",
  "rtl/top/pattern_fifo.v",
  "rtl/top/predictor.v",
  "rtl/top/readout.v",
  "rtl/top/rls_average.v",
  "rtl/top/rls_divider.v",
  "rtl/top/rls_engine.v",
  "rtl/top/rls_intake.v",
  "rtl/top/rls_multiplier.v",
  "rtl/top/rls_scanner.v",
  "rtl/top/rls_solver.v",
  "rtl/top/skid_buffer.v",
  "rtl/top/stream_out.v",
  "rtl/top/mpla_top.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ch0_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "ch1_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "ch2_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "ch3_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "core_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "presetn",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "core_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mpla_tb",
  "files": [
   "tb/mpla_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 15,
  "plusargs": [
   "+test=workload",
   "+test=stop_restart",
   "+test=resets_presetn,bridge_presetn",
   "+test=resets_core,bridge_core_reset",
   "+test=resets_both",
   "+test=readout",
   "+test=apb_errors",
   "+test=review_cases",
   "+test=fits",
   "+test=lanes",
   "+test=review_cases,races +seed=3",
   "+test=resets_core +seed=4"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/mpla_model.py",
 "macros": [
  "RM_IHPSG13_2P_1024x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "mpla_chan"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "flow/top/mpla_top_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}