# SCAN SHIFT SIMULATION
# Cell models come from the slow Liberty of every flavour that the netlists use. Clock gates and
# physical cells have no readable function there, so tests/scan_cells.py writes theirs.

SCAN_DIR ?= build/scan
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS = $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
SCAN_MODELS := models/fakeram_256x64.v models/fakeram_256x128.v models/fakeregfile_32x46.v

$(SCAN_DIR)/cells.v:
	mkdir -p $(SCAN_DIR)
	$(SYNTH) models $(addprefix --lib ,$(SCAN_LIBS)) -o $@ > $(SCAN_DIR)/cells.log 2>&1 || (tail -5 $(SCAN_DIR)/cells.log; exit 1)

# $(call scan_shift,NAME,DEFINE,NETLISTS,FLOPS): builds and runs the test. FLOPS is a shell
# expression for the scan flip-flops that the chains must hold. The test passes on SCAN PASS
# only if poppy exits 0 and reports no error, since the memory models' clock checks report as
# failed assertions (ERROR lines) that the testbench itself does not see.
SCAN_TB ?= tests/scan_shift_tb.sv
SCAN_THREADS ?= 4
scan_flops = $$(grep -c '^ *SDFH' $(1))
scan_shift = mkdir -p $(SCAN_DIR)/$(1) && \
  python3 tests/scan_cells.py $(SCAN_DIR)/$(1)/extra_cells.v $(3) && \
  log=$(SCAN_DIR)/$(1)/run.log; \
  $(SIMULATOR) sim --top scan_shift_tb --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
    -D$(2) $(SCAN_TB) $(3) $(SCAN_DIR)/cells.v $(SCAN_DIR)/$(1)/extra_cells.v $(SCAN_MODELS) \
    +flops=$(4) > $$log 2>&1; code=$$?; \
  grep -v '^ *$$' $$log | grep -v '^ERROR\|^ *Time:' | tail -n 12; \
  errors=$$(grep -c '^ERROR' $$log); \
  grep -m 4 -A 1 '^ERROR' $$log; \
  echo "$$errors errors reported, simulator exit $$code"; \
  [ $$code -eq 0 ] && [ $$errors -eq 0 ] && grep -q '^SCAN PASS' $$log && ! grep -q 'SCAN FAIL' $$log

SCAN_SLICE_NETLIST ?= $(SLICE)/final.v
SCAN_TOP_NETLIST ?= $(TOP)/final.v

.PHONY: slice-shift top-shift

slice-shift: $(SCAN_DIR)/cells.v $(SCAN_SLICE_NETLIST)
	@$(call scan_shift,$(SLICE_LEVEL),SCAN_LEVEL_SLICE,$(SCAN_SLICE_NETLIST),$(call scan_flops,$(SCAN_SLICE_NETLIST)))

top-shift: $(SCAN_DIR)/cells.v $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	@$(call scan_shift,$(TOP_LEVEL),SCAN_LEVEL_TOP,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$$(( $(call scan_flops,$(SCAN_TOP_NETLIST)) + 8 * $(call scan_flops,$(SCAN_SLICE_NETLIST)) )))
