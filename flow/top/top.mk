include tools/top_tools.mk

TOP := build/$(TOP_LEVEL)
TOP_ABSTRACT := build/$(TOP_LEVEL)_abstract
TOP_FEEDS := signoff/$(TOP_LEVEL)_feeds.toml
TOP_RTL := $(sort $(wildcard rtl/top/*.v) rtl/common/aps_clock_gate.v)
TOP_SDC := constraints/aps.sdc
TOP_CONFIG := flow/top/config.tcl flow/top/checks.tcl flow/top/outline.tcl flow/top/levels/$(TOP_LEVEL).tcl
TOP_ROLES := slow typical fast
TOP_VIEWS := $(TOP_ABSTRACT)/aps_slice.lef $(TOP_ROLES:%=$(TOP_ABSTRACT)/aps_slice_%.lib)

# The slice's views come from its routed database once it exists, and from its placed one
# before, so that the early run of the top needs no routed slice.
TOP_SLICE_DB ?= $(firstword $(wildcard $(SLICE)/final.odb) $(SLICE)/place.odb)

.PHONY: top-abstract top-synth top-floorplan top-place top-picture top-early \
  top-scan top-cts top-route top-final top-gds top-final-picture top-flat top-power top-signoff

top-abstract: $(TOP_VIEWS)
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/place.png
top-scan: $(TOP)/scan.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-final-picture: runs/$(TOP_LEVEL)_final.png
top-flat: $(TOP)/flat.log
top-power: $(TOP)/power.log

# The placed and the final top against its level's outline, pin plan, spares and SLVT share.
.PHONY: top-check top-check-final
top-check: $(TOP)/place.def $(TOP_VIEWS)
	$(call read_layout,tests/check_top_floorplan.tcl,$(TOP)/check_floorplan.log)
	@tail -1 $(TOP)/check_floorplan.log

top-check-final: $(TOP)/final.def $(TOP_VIEWS)
	CHECK_DEF=$(TOP)/final.def $(call read_layout,tests/check_top_floorplan.tcl,$(TOP)/check_final.log)
	@tail -1 $(TOP)/check_final.log

top-early: $(TOP)/place.def $(TOP_VIEWS)
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP)/place.def

# The whole run needs the slice's own whole run, for the check of the levels.
top-signoff: $(TOP)/final.def $(TOP)/final.gds $(TOP_FEEDS)
	signoff run signoff/$(TOP_LEVEL).toml

# CONTENT OF THE INPUTS
top_abstract_inputs := flow/top/abstract.tcl flow/common/view_period.tcl flow/slice/levels/$(SLICE_LEVEL).tcl $(SLICE_SDC) $(TOP_CONFIG)
top_synth_inputs := $(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(TOP_SYNTH_SCRIPT) tools/top_tools.mk
top_floorplan_inputs := flow/top/floorplan.tcl flow/common/scan.tcl $(TOP_SDC) $(TOP_CONFIG)
top_place_inputs := flow/top/place.tcl flow/common/spares.tcl $(TOP_SDC) $(TOP_CONFIG)
top_scan_inputs := flow/top/scan.tcl flow/common/scan.tcl flow/common/spares.tcl $(TOP_SDC) $(TOP_CONFIG)
top_cts_inputs := flow/top/cts.tcl flow/top/trunk.tcl flow/common/scan_order.tcl flow/common/eco.tcl flow/common/early_clock.tcl $(LAYOUT_HOOKS) $(TOP_SDC) $(TOP_CONFIG)
top_route_inputs := flow/top/route.tcl flow/top/trunk.tcl flow/common/eco.tcl $(LAYOUT_HOOKS) $(TOP_SDC) $(TOP_CONFIG)
top_final_inputs := flow/top/eco.tcl flow/top/trunk.tcl flow/common/eco.tcl flow/common/recover.tcl flow/common/spares.tcl $(LAYOUT_HOOKS) $(TOP_SDC) $(TOP_CONFIG)
top_gds_inputs := flow/common/gds.py
top_flat_inputs := flow/top/flat_timing.tcl $(TOP_SDC) $(TOP_CONFIG)
top_power_inputs := flow/top/power.tcl $(TOP_SDC) $(TOP_CONFIG)

$(TOP)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(top_$*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# THREADS
# The top's stages take four threads, whatever the slice's take.
TOP_LAYOUT_FILES := floorplan place scan cts route final
$(TOP_VIEWS) $(foreach stage,$(TOP_LAYOUT_FILES),$(TOP)/$(stage).odb $(TOP)/$(stage).def $(TOP)/$(stage).v) \
  $(TOP)/place.png $(TOP)/final.png $(TOP)/flat.log $(TOP)/power.log $(TOP_FEEDS) top-check top-check-final: private THREADS := 4

# SLICE VIEWS
# One session a corner, named by its role. The slow one also writes the LEF.
abstract_corner = ABSTRACT_ROLE=$(1) ABSTRACT_SOURCE=$(TOP_SLICE_DB) \
	$(call layout_stage,flow/top/abstract.tcl,$(TOP_ABSTRACT)/abstract_$(1).log)

$(TOP_ABSTRACT)/aps_slice_slow.lib $(TOP_ABSTRACT)/aps_slice.lef &: $(TOP_SLICE_DB) $(TOP)/abstract.inputs
	@mkdir -p $(TOP_ABSTRACT)
	$(call abstract_corner,slow)

$(TOP_ABSTRACT)/aps_slice_%.lib: $(TOP_SLICE_DB) $(TOP)/abstract.inputs
	@mkdir -p $(TOP_ABSTRACT)
	$(call abstract_corner,$*)

# TOP STAGES
$(TOP)/synth.v: $(TOP)/synth.inputs $(TOP_ABSTRACT)/aps_slice_slow.lib $(TOP_ABSTRACT)/aps_slice.lef
	$(call synthesize_top,$(TOP),$(TOP_ABSTRACT),$(TOP_RTL),$(TOP)/synth.log)

$(TOP)/floorplan.odb $(TOP)/floorplan.def &: $(TOP)/synth.v $(TOP)/floorplan.inputs
	$(call layout_stage,flow/top/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/place.odb $(TOP)/place.def $(TOP)/place.v &: $(TOP)/floorplan.odb $(TOP)/place.inputs
	$(call layout_stage,flow/top/place.tcl,$(TOP)/place.log)

$(TOP)/place.png: $(TOP)/place.def flow/top/picture.tcl
	$(call read_layout,flow/top/picture.tcl,$(TOP)/picture.log)

$(TOP)/scan.odb $(TOP)/scan.def $(TOP)/scan.v &: $(TOP)/place.odb $(TOP)/scan.inputs
	$(call layout_stage,flow/top/scan.tcl,$(TOP)/scan.log)

$(TOP)/cts.odb $(TOP)/cts.def $(TOP)/cts.v &: $(TOP)/scan.odb $(TOP)/cts.inputs $(TOP_VIEWS)
	$(call layout_stage,flow/top/cts.tcl,$(TOP)/cts.log)

$(TOP)/route.odb $(TOP)/route.def $(TOP)/route.v $(TOP)/route.spef &: $(TOP)/cts.odb $(TOP)/route.inputs
	$(call layout_stage,flow/top/route.tcl,$(TOP)/route.log)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/route.odb $(TOP)/final.inputs
	$(call layout_stage,flow/top/eco.tcl,$(TOP)/final.log)

# The GDS merge runs in KLayout and takes the slice's own GDS.
$(TOP)/final.gds: $(TOP)/final.def $(TOP)/gds.inputs $(SLICE)/final.gds
	klayout -zz -rd level=$(TOP_LEVEL) -rd slice_level=$(SLICE_LEVEL) -r flow/common/gds.py > $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)

$(TOP)/final.png: $(TOP)/final.def flow/top/picture.tcl
	PICTURE_STAGE=final $(call read_layout,flow/top/picture.tcl,$(TOP)/final_picture.log)

runs/$(TOP_LEVEL)_final.png: $(TOP)/final.png
	magick $< -resize 900x -colors 64 $@

# STATIC DROP
# The feed points of the sign-off configuration come from the floorplan's M9 straps.
.PHONY: top-feeds slice-power
top-feeds: $(TOP_FEEDS)
slice-power: $(SLICE)/power.log

$(TOP_FEEDS): $(TOP)/floorplan.odb flow/top/feeds.tcl $(TOP_CONFIG)
	$(call layout_stage,flow/top/feeds.tcl,$(TOP)/feeds.log)

# The workload's activity comes from the testbench run on the routed netlists: the top's with
# the slices as RTL, and the slice's in every lane under the top's RTL.
WORKLOAD_MODELS := $(SCAN_DIR)/cells.v $(wildcard models/*.v)

$(TOP)/workload.saif: $(TOP)/final.v $(BENCH_TB) $(SLICE_RTL) $(WORKLOAD_MODELS) tests/scan_cells.py
	$(if $(workload_activity),,$(error workload_activity is not defined in tools/))
	python3 tests/scan_cells.py $(TOP)/workload_cells.v $(TOP)/final.v
	printf '%s\n' $(BENCH_TB) $(TOP)/final.v $(SLICE_RTL) $(WORKLOAD_MODELS) $(TOP)/workload_cells.v > $(TOP)/workload.f
	$(call workload_activity,$(TOP)/workload.f,$@,$(TOP)/workload.log)

$(SLICE)/workload.saif: $(SLICE)/final.v $(BENCH_TB) $(TOP_RTL) $(WORKLOAD_MODELS) tests/scan_cells.py
	$(if $(workload_activity),,$(error workload_activity is not defined in tools/))
	python3 tests/scan_cells.py $(SLICE)/workload_cells.v $(SLICE)/final.v
	printf '%s\n' $(BENCH_TB) $(SLICE)/final.v $(TOP_RTL) $(WORKLOAD_MODELS) $(SLICE)/workload_cells.v > $(SLICE)/workload.f
	$(call workload_activity,$(SLICE)/workload.f,$@,$(SLICE)/workload.log)

# Each level's estimate takes two sessions: the cell powers at the workload's activity, and
# then the drop. The slice's figure, memories included, is the power of each slice at the top.
$(SLICE)/power.log: $(SLICE)/final.def $(SLICE)/final.spef $(SLICE)/workload.saif flow/slice/power.tcl $(SLICE_CONFIG)
	$(call read_layout,flow/slice/power.tcl,$(SLICE)/power_cells.log)
	POWER_STEP=drop $(call read_layout,flow/slice/power.tcl,$@)
	@grep '^power:' $@

$(TOP)/power.log: $(TOP)/final.def $(TOP)/final.spef $(TOP)/workload.saif $(TOP_VIEWS) $(SLICE)/power.log \
  $(TOP_FEEDS) $(TOP)/power.inputs
	$(call read_layout,flow/top/power.tcl,$(TOP)/power_cells.log)
	POWER_STEP=drop $(call read_layout,flow/top/power.tcl,$@)
	@grep '^power:' $@

$(TOP)/workload.saif $(SLICE)/workload.saif $(SLICE)/power.log: private THREADS := 4

# FLAT TIMING
# Both levels' netlists and parasitics, one session for each corner and mode. Every run is
# made, and the target fails after them if any of them met a negative slack or could not run.
TOP_FLAT_RUNS := slow-func slow-shift fast-func fast-shift

$(TOP)/flat.log: $(TOP)/final.v $(TOP)/final.spef $(SLICE)/final.v $(SLICE)/final.spef $(TOP)/flat.inputs
	@rm -f $@; failed=0; \
	for run in $(TOP_FLAT_RUNS); do \
	  FLAT_CORNER=$${run%-*} FLAT_MODE=$${run#*-} $(call flat_timing,flow/top/flat_timing.tcl,$(TOP)/flat_$$run.log) \
	    || failed=1; \
	  grep '^flat:' $(TOP)/flat_$$run.log >> $@.new || echo "flat: $$run: no result" >> $@.new; \
	done; \
	cat $@.new; \
	if [ $$failed = 0 ]; then mv $@.new $@; else rm $@.new; exit 1; fi

# UNIT PLACES
# Where each unit of the top stands on the spine, for the floorplan note.
.PHONY: top-places
top-places: $(TOP)/final.odb
	$(call layout_stage,flow/top/stage_places.tcl,$(TOP)/places.log)
	@grep '^unit' $(TOP)/places.log
