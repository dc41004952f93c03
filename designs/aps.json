{
 "top": "aps",
 "files": [
  "rtl/common/aps_clock_gate.v",
  "rtl/common/aps_ram_acc.v",
  "rtl/common/aps_ram_corr.v",
  "rtl/common/aps_ram_prev.v",
  "rtl/slice/aps_carry_save.v",
  "rtl/slice/aps_cordic_shift.v",
  "rtl/slice/aps_multiplier.v",
  "rtl/slice/aps_partial_products.v",
  "rtl/slice/aps_product_sum.v",
  "rtl/slice/aps_saturate.v",
  "rtl/slice/aps_slice.v",
  "rtl/slice/aps_slice_correlator.v",
  "rtl/slice/aps_slice_filter.v",
  "rtl/slice/aps_slice_mixer.v",
  "rtl/slice/aps_slice_phase.v",
  "rtl/slice/aps_slice_previous.v",
  "rtl/slice/aps_write_buffer.v",
  "rtl/top/aps.v",
  "rtl/top/aps_config.v",
  "rtl/top/aps_crossbar.v",
  "rtl/top/aps_delay.v",
  "rtl/top/aps_gather.v",
  "rtl/top/aps_ingress.v",
  "rtl/top/aps_lane_port.v",
  "rtl/top/aps_out_fifo.v",
  "rtl/top/aps_reset_pipe.v",
  "rtl/top/aps_schedule.v",
  "rtl/top/aps_sequencer.v",
  "rtl/top/aps_tracker.v",
  "rtl/top/aps_tracker_cordic.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.800,
   "target_ns": 0.800
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "aps_tb",
  "files": [
   "tb/aps_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=falling_walk",
   "+test=swath_mix",
   "+test=decimation",
   "+test=idles +seed=1",
   "+test=config",
   "+test=fullscale",
   "+test=reset",
   "+test=errors",
   "+test=tracking",
   "+test=idles +seed=2",
   "+test=weak"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/aps_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_32x46",
  "aps_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/aps.sdc"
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