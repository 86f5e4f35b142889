{
 "top": "evenlode_rvd",
 "files": [
  "rtl/rvd_reorder_pkg.sv",
  "rtl/rvd_demosaic_pkg.sv",
  "rtl/rvd_idct_pkg.sv",
  "rtl/rvd_reset_sync.sv",
  "rtl/rvd_sync.sv",
  "rtl/rvd_clock_gate.sv",
  "rtl/rvd_sram_256x64.sv",
  "rtl/rvd_regfile_64x64.sv",
  "rtl/rvd_sram_256x128.sv",
  "rtl/rvd_sram_256x256.sv",
  "rtl/rvd_dispatch.sv",
  "rtl/rvd_vld.sv",
  "rtl/rvd_iq.sv",
  "rtl/rvd_idct_column.sv",
  "rtl/rvd_idct_row.sv",
  "rtl/rvd_idct_transpose.sv",
  "rtl/rvd_idct.sv",
  "rtl/rvd_lane.sv",
  "rtl/rvd_packer.sv",
  "rtl/rvd_reorder_pair.sv",
  "rtl/rvd_reorder.sv",
  "rtl/rvd_edge_rows.sv",
  "rtl/rvd_demosaic_seq.sv",
  "rtl/rvd_demosaic_core.sv",
  "rtl/rvd_axis_out.sv",
  "rtl/rvd_demosaic.sv",
  "rtl/rvd_ring_node.sv",
  "rtl/rvd_shadow_regs.sv",
  "rtl/rvd_active_regs.sv",
  "rtl/rvd_status_sync.sv",
  "rtl/rvd_regs_lookup.sv",
  "rtl/rvd_regs.sv",
  "rtl/evenlode_rvd.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "evenlode_rvd_tb",
  "files": [
   "tb/rvd_bench_pkg.sv",
   "tb/rvd_stream_source.sv",
   "tb/rvd_preview_sink.sv",
   "tb/rvd_scoreboard.sv",
   "tb/rvd_ring_master.sv",
   "tb/evenlode_rvd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=long_symbols",
   "+test=errors",
   "+test=geometry",
   "+test=commit",
   "+test=contention",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=reset_sweep"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/rvd_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64",
  "fakeram_256x128",
  "fakeram7_256x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_preview_pixels_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}