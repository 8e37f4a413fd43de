{
 "top": "prx_top",
 "files": [
  "build/eco4/src/rtl/part/prx_part_pkg.sv",
  "build/eco4/src/rtl/common/prx_clock_gate.sv",
  "build/eco4/src/rtl/common/prx_reset_sync.sv",
  "build/eco4/src/rtl/common/prx_sram_2p_256x32.sv",
  "build/eco4/src/rtl/part/prx_part_ctl.sv",
  "build/eco4/src/rtl/part/prx_capture.sv",
  "build/eco4/src/rtl/part/prx_diff.sv",
  "build/eco4/src/rtl/part/prx_psum.sv",
  "build/eco4/src/rtl/part/prx_refs.sv",
  "build/eco4/src/rtl/part/prx_lane.sv",
  "build/eco4/src/rtl/part/prx_demod.sv",
  "build/eco4/src/rtl/part/prx_part.sv",
  "build/eco4/src/rtl/common/prx_sync.sv",
  "build/eco4/src/rtl/common/prx_sram_2p_256x16.sv",
  "build/eco4/src/rtl/common/prx_sram_1p_256x32.sv",
  "build/eco4/src/rtl/top/prx_top_pkg.sv",
  "build/eco4/src/rtl/top/prx_nco_rom.sv",
  "build/eco4/src/rtl/top/prx_clock_mux.sv",
  "build/eco4/src/rtl/top/prx_clock_entry.sv",
  "build/eco4/src/rtl/top/prx_reset_sync_mux.sv",
  "build/eco4/src/rtl/top/prx_reset_sync_clocked.sv",
  "build/eco4/src/rtl/top/prx_reset.sv",
  "build/eco4/src/rtl/top/prx_cmd_sync.sv",
  "build/eco4/src/rtl/top/prx_apb.sv",
  "build/eco4/src/rtl/top/prx_sequencer.sv",
  "build/eco4/src/rtl/top/prx_line_sync.sv",
  "build/eco4/src/rtl/top/prx_cm.sv",
  "build/eco4/src/rtl/top/prx_nco.sv",
  "build/eco4/src/rtl/top/prx_broadcast.sv",
  "build/eco4/src/rtl/top/prx_result_bank.sv",
  "build/eco4/src/rtl/top/prx_results.sv",
  "build/eco4/src/rtl/top/prx_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_a",
   "period_ns": 7.512,
   "target_ns": 7.512
  },
  {
   "port": "clk_b",
   "period_ns": 10.416,
   "target_ns": 10.416
  },
  {
   "port": "pclk",
   "period_ns": 40.0,
   "target_ns": 40.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "prx_tb",
  "files": [
   "build/eco4/src/model/prx_model_pkg.sv",
   "build/eco4/src/tb/prx_tb_pkg.sv",
   "build/eco4/src/tb/prx_tb_apb.sv",
   "build/eco4/src/tb/prx_tb_core.sv",
   "build/eco4/src/tb/prx_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=idle +seed=2",
   "+test=switch +seed=3",
   "+test=resets +seed=4",
   "+test=backpressure +seed=5",
   "+test=history +seed=6",
   "+test=frame +seed=7",
   "+test=linelock +seed=8",
   "+test=dc_pen +seed=9",
   "+test=commands +seed=10",
   "+test=random +seed=11",
   "+test=long +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/eco4/src/model/prx_model_pkg.sv",
 "macros": [
  "prx_part",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/prx_top_func_a.sdc",
   "constraints/prx_top_func_b.sdc",
   "constraints/prx_top_scan_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_sample_cycles",
  "claimed": 256
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
