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

# $(call scan_shift,NAME,DEFINE,NETLISTS,FLOPS): builds and runs the test, which passes on SCAN PASS.
# FLOPS is a shell expression for the scan flip-flops that the chains must hold.
scan_flops = $$(grep -c '^ *SDFH' $(1))
scan_shift = mkdir -p $(SCAN_DIR)/$(1) && \
  python3 tests/scan_cells.py $(SCAN_DIR)/$(1)/extra_cells.v $(3) && \
  $(SIMULATOR) sim --top scan_shift_tb -D$(2) tests/scan_shift_tb.sv $(3) $(SCAN_DIR)/cells.v \
    $(SCAN_DIR)/$(1)/extra_cells.v $(SCAN_MODELS) \
    +flops=$(4) > $(SCAN_DIR)/$(1)/run.log 2>&1; \
  grep -v '^ *$$' $(SCAN_DIR)/$(1)/run.log | tail -n 12; \
  grep -q '^SCAN PASS' $(SCAN_DIR)/$(1)/run.log && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/$(1)/run.log

SCAN_SLICE_NETLIST ?= build/aps_slice/final.v
SCAN_TOP_NETLIST ?= build/aps/final.v

.PHONY: slice-shift top-shift

slice-shift: $(SCAN_DIR)/cells.v $(SCAN_SLICE_NETLIST)
	@$(call scan_shift,slice,SCAN_LEVEL_SLICE,$(SCAN_SLICE_NETLIST),$(call scan_flops,$(SCAN_SLICE_NETLIST)))

top-shift: $(SCAN_DIR)/cells.v $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	@$(call scan_shift,top,SCAN_LEVEL_TOP,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$$(( $(call scan_flops,$(SCAN_TOP_NETLIST)) + 8 * $(call scan_flops,$(SCAN_SLICE_NETLIST)) )))
