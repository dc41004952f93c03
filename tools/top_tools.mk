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
  --build-threads $(THREADS) +test=workload +period_ns=0.800 --activity $(2) --activity-scope aps_tb.dut \
  > $(3) 2>&1 && grep -q '^BENCH PASS' $(3) || (tail -20 $(3); exit 1)

# EQUIVALENCE OF THE TOP
# $(call prove_top,NETLIST,STAGES,SLICE_LIB,DIR,RTL_FILES): the netlist against the RTL, with the
# slices as boxes. The checker refuses paths through links, so it runs in the real folder, with
# its inputs one below it. The report is read after any end of the checker, and only exit 0 with
# every compare point proved passes.
prove_top = dir=$$(realpath -m $(4)) && rm -rf $$dir && mkdir -p $$dir/in && cp -r $(2) $$dir/in/stages && \
  { $(SYNTH) tools/equiv_top.tcl $$dir/in $(1) $(3) $(5) > $$dir/reference.log 2>&1 || { tail -5 $$dir/reference.log; exit 1; }; } && \
  (cd $$dir && $(EQUIVALENCE) --config in/job.yaml > equiv.log 2>&1); status=$$?; \
  python3 tools/equiv_report.py $$dir/equiv.json 8 | tee $$dir/summary.txt; report=$${PIPESTATUS[0]}; \
  if [ $$status -ne 0 ] || [ $$report -ne 0 ]; then tail -3 $$dir/equiv.log; echo "equiv: exit $$status"; exit 1; fi

.PHONY: top-equiv
top-equiv: SHELL := /bin/bash
top-equiv: top-synth top-final
	$(call prove_top,$(TOP)/final.v,$(TOP)/synth_stages,$(TOP_ABSTRACT)/aps_slice_slow.lib,$(TOP)/equiv,$(TOP_RTL))
