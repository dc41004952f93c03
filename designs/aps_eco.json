{
 "top": "aps",
 "files": [
  "build/eco/src/rtl/common/aps_clock_gate.v",
  "build/eco/src/rtl/common/aps_ram_acc.v",
  "build/eco/src/rtl/common/aps_ram_corr.v",
  "build/eco/src/rtl/common/aps_ram_prev.v",
  "build/eco/src/rtl/slice/aps_carry_save.v",
  "build/eco/src/rtl/slice/aps_cordic_shift.v",
  "build/eco/src/rtl/slice/aps_multiplier.v",
  "build/eco/src/rtl/slice/aps_partial_products.v",
  "build/eco/src/rtl/slice/aps_product_sum.v",
  "build/eco/src/rtl/slice/aps_saturate.v",
  "build/eco/src/rtl/slice/aps_slice.v",
  "build/eco/src/rtl/slice/aps_slice_correlator.v",
  "build/eco/src/rtl/slice/aps_slice_filter.v",
  "build/eco/src/rtl/slice/aps_slice_mixer.v",
  "build/eco/src/rtl/slice/aps_slice_phase.v",
  "build/eco/src/rtl/slice/aps_slice_previous.v",
  "build/eco/src/rtl/slice/aps_write_buffer.v",
  "build/eco/src/rtl/top/aps.v",
  "build/eco/src/rtl/top/aps_config.v",
  "build/eco/src/rtl/top/aps_crossbar.v",
  "build/eco/src/rtl/top/aps_delay.v",
  "build/eco/src/rtl/top/aps_gather.v",
  "build/eco/src/rtl/top/aps_ingress.v",
  "build/eco/src/rtl/top/aps_lane_port.v",
  "build/eco/src/rtl/top/aps_out_fifo.v",
  "build/eco/src/rtl/top/aps_reset_pipe.v",
  "build/eco/src/rtl/top/aps_schedule.v",
  "build/eco/src/rtl/top/aps_sequencer.v",
  "build/eco/src/rtl/top/aps_tracker.v",
  "build/eco/src/rtl/top/aps_tracker_cordic.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.888,
   "target_ns": 0.888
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
   "build/eco/src/tb/aps_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cases=build/eco/src/tests/cases",
   "+test=falling_walk +cases=build/eco/src/tests/cases",
   "+test=swath_mix +cases=build/eco/src/tests/cases",
   "+test=decimation +cases=build/eco/src/tests/cases",
   "+test=idles +seed=1 +cases=build/eco/src/tests/cases",
   "+test=config +cases=build/eco/src/tests/cases",
   "+test=fullscale +cases=build/eco/src/tests/cases",
   "+test=reset +cases=build/eco/src/tests/cases",
   "+test=errors +cases=build/eco/src/tests/cases",
   "+test=tracking +cases=build/eco/src/tests/cases",
   "+test=idles +seed=2 +cases=build/eco/src/tests/cases",
   "+test=weak +cases=build/eco/src/tests/cases"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "build/eco/src/model/aps_model.py",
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