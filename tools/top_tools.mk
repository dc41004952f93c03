# SYNTHESIS OF THE TOP
# $(call synthesize_top,OUT_DIR,ABSTRACT_DIR,RTL_FILES,LOG)
TOP_SYNTH_SCRIPT := tools/synth_top.tcl
synthesize_top = $(SYNTH) $(TOP_SYNTH_SCRIPT) $(1) $(2) $(3) > $(4) 2>&1 || (tail -20 $(4); exit 1)

# FLAT TIMING
# $(call flat_timing,SCRIPT,LOG): one corner and mode of the flat timing run. The exit code is
# the script's own, so that the caller can go on to the other runs.
flat_timing = $(LAYOUT) -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1

# WORKLOAD ACTIVITY
# $(call workload_activity,FILE_LIST,SAIF,LOG): the testbench's workload run on the files listed,
# with the switching activity of the design under test written as SAIF.
workload_activity = $(SIMULATOR) sim -f $(1) --top aps_tb --timescale 1ns/1ps --threads $(THREADS) \
  --build-threads $(THREADS) +test=workload +period_ns=0.888 --activity $(2) --activity-scope aps_tb.dut \
  > $(3) 2>&1 && grep -q '^BENCH PASS' $(3) || (tail -20 $(3); exit 1)
