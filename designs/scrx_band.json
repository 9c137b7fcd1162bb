{
 "top": "scrx_band",
 "files": [
  "rtl/common/scrx_pkg.sv",
  "rtl/lane/eq_pkg.sv",
  "rtl/band/band_pfb_coefficients_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/sync_2ff.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sram_ram_128x64.sv",
  "rtl/common/sram_regfile_128x64.sv",
  "rtl/lane/eq_token_pipe.sv",
  "rtl/lane/eq_fir.sv",
  "rtl/lane/eq_derotate.sv",
  "rtl/lane/eq_cpr.sv",
  "rtl/lane/eq_update.sv",
  "rtl/lane/eq_report.sv",
  "rtl/lane/eq_lane.sv",
  "rtl/band/band_pfb_branches.sv",
  "rtl/band/band_pfb_rotation.sv",
  "rtl/band/band_pfb_dft8.sv",
  "rtl/band/band_pfb_feedback_stage.sv",
  "rtl/band/band_pfb_fft.sv",
  "rtl/band/band_pfb.sv",
  "rtl/band/band_ct.sv",
  "rtl/band/band_sched.sv",
  "rtl/band/band_ctx.sv",
  "rtl/band/band_frq.sv",
  "rtl/band/band_merge.sv",
  "rtl/band/band_out.sv",
  "rtl/band/scrx_band.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "scrx_band_tb",
  "files": [
   "tb/scrx_band_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=gaps",
   "+test=tail",
   "+test=reset",
   "+test=config",
   "+test=gaps_random",
   "+test=reset_early",
   "+test=edges",
   "+test=overload",
   "+test=tones",
   "+test=neighbours"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/scrx_model/band.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/scrx_band/config.mk",
  "sdc": [
   "constraints/scrx_band.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbols_per_20_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}