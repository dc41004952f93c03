include tools/tools.mk
-include tools/bench.mk

.DEFAULT_GOAL := slice-place

# LEVELS
# Release 3.0's levels unless others are named. The column derivative runs the same stages on
# its own levels (make SLICE_LEVEL=aps_col_slice TOP_LEVEL=aps_col ..., or the column targets),
# each with its own outline data and build folder.
SLICE_LEVEL ?= aps_slice
TOP_LEVEL ?= aps
export SLICE_LEVEL TOP_LEVEL

SLICE := build/$(SLICE_LEVEL)
SLICE_RTL := $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
SLICE_SDC := constraints/aps_slice.sdc
SLICE_CONFIG := flow/slice/config.tcl flow/slice/levels/$(SLICE_LEVEL).tcl

.PHONY: ci function slice-synth slice-floorplan slice-place slice-early slice-check slice-equiv slice-abstract slice-picture
.PHONY: slice-stitch slice-cts slice-route slice-final slice-gds slice-views slice-signoff slice-check-final slice-final-picture

# CONTINUOUS INTEGRATION
# Sources and testbench with coverage and mutants at both levels, the testbench from random
# start states, the phase conversion over every phase, the slice through global placement with
# its checks and proof, and the early sign-off of both levels on their placed layouts, for
# release 3.0's levels and then for the column derivative's.
ci: function bench-random bench-phase slice-place slice-check slice-equiv slice-early top-early top-check
	$(MAKE) SLICE_LEVEL=aps_col_slice TOP_LEVEL=aps_col slice-place slice-check slice-equiv slice-early top-early top-check

# SIGN-OFF
# Every level from its sources to GDS, the whole sign-off of each, the project's own checks on
# the final layouts, and the hand-off views with their read-back. The slice goes first, since
# the top reads the routed slice's views. Release 3.0's layouts must rebuild to the digests of
# its release. The column derivative's levels are signed off by make column-signoff.
RELEASE_DIGESTS := $(if $(filter aps,$(TOP_LEVEL)),runs/release_3.0.sha256)

.PHONY: signoff column-signoff
signoff:
	$(MAKE) slice-signoff slice-check-final slice-memory-clocks slice-shift
	$(MAKE) TOP_SLICE_DB=$(SLICE)/final.odb top-signoff top-check-final top-flat top-shift top-equiv
	$(if $(RELEASE_DIGESTS),sha256sum -c $(RELEASE_DIGESTS))
	$(MAKE) bench-four-state bench-random
	$(MAKE) handoff

column-signoff:
	$(MAKE) SLICE_LEVEL=aps_col_slice TOP_LEVEL=aps_col signoff

# A mutant's bench can fail to start with ETXTBSY when the sign-off command writes and starts its
# run script in one moment; that run is repeated once, and any other failure stands.
function_run = log=build/function_$(1).log; mkdir -p build; \
  signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(1).function 2>&1 | tee $$log; \
  status=$${PIPESTATUS[0]}; \
  if [ $$status -ne 0 ] && grep -q 'Text file busy' $$log; then \
    echo "note: a bench did not start (Text file busy); the run is repeated once"; \
    signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(1).function; status=$$?; \
  fi; \
  exit $$status

# RECORD
# The sign-off command writes each level's figures to runs/signoff.csv from a whole run of its
# own, the slice first, since the top's run reads the slice's.
.PHONY: record
record:
	$(MAKE) $(SLICE)/final.def $(SLICE)/final.gds
	signoff run signoff/$(SLICE_LEVEL).toml --record
	$(MAKE) TOP_SLICE_DB=$(SLICE)/final.odb $(TOP)/final.def $(TOP)/final.gds $(TOP_FEEDS)
	signoff run signoff/$(TOP_LEVEL).toml --record

function: SHELL := /bin/bash
function:
	@$(call function_run,aps_slice)
	@$(call function_run,aps)

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/scan.odb
slice-place: $(SLICE)/place.odb

slice-early: $(SLICE)/place.def
	signoff run signoff/$(SLICE_LEVEL).toml --early $(SLICE)/place.def

slice-check: $(SLICE)/place.def
	$(call read_layout,tests/check_floorplan.tcl,$(SLICE)/check_floorplan.log)

slice-equiv: $(SLICE)/place.v
	$(call prove_slice,$(SLICE)/place.v,$(SLICE)/synth_stages,$(SLICE)/equiv,$(SLICE_RTL))

slice-abstract: $(SLICE)/aps_slice.lef $(SLICE)/aps_slice_slow.lib

slice-picture: $(SLICE)/place.def
	$(call read_layout,flow/slice/picture.tcl,$(SLICE)/picture.log)

# BACK END
# From the placement to the routed database, its GDS and the views that the top reads. The top's
# own copies of the timing views are written by flow/top/top.mk from TOP_SLICE_DB.
slice-stitch: $(SLICE)/stitch.odb
slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/route.odb
slice-final: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE)/aps_slice.lef $(SLICE)/aps_slice_slow.lib $(SLICE)/aps_slice_typical.lib \
  $(SLICE)/aps_slice_fast.lib $(SLICE)/final.v $(SLICE)/final.spef $(SLICE)/final.gds

slice-signoff: $(SLICE)/final.def $(SLICE)/final.gds
	signoff run signoff/$(SLICE_LEVEL).toml

slice-check-final: $(SLICE)/final.def
	CHECK_DEF=$(SLICE)/final.def $(call read_layout,tests/check_floorplan.tcl,$(SLICE)/check_final.log)

# The memories' clock pins against the registers' mean and sign-off's slew limit, on sign-off's
# own extraction of each corner.
.PHONY: slice-memory-clocks
slice-memory-clocks: private THREADS := 4
slice-memory-clocks: $(SLICE)/final.odb
	for corner in SS TT FF; do \
	  MEMORY_CLOCK_CORNER=$$corner $(call layout_stage,flow/slice/memory_clocks.tcl,$(SLICE)/memory_clocks_$$corner.log) || exit 1; \
	  grep 'passed' $(SLICE)/memory_clocks_$$corner.log; \
	done

slice-final-picture: $(SLICE)/final.def
	PICTURE_STAGE=final $(call read_layout,flow/slice/picture.tcl,$(SLICE)/final_picture.log)
	magick $(SLICE)/final.png -resize 520x -colors 64 runs/$(SLICE_LEVEL)_final.png

# CONTENT OF THE INPUTS
# Each stage keeps the sums of the committed files that it reads. The file changes only when a
# sum does, so a stage is redone when the content of an input changes, whatever its time says.
synth_inputs := $(SLICE_RTL) $(SLICE_SDC) $(SLICE_CONFIG) $(SLICE_SYNTH_SCRIPT)
floorplan_inputs := flow/slice/floorplan.tcl $(SLICE_SDC) $(SLICE_CONFIG)
macros_inputs := flow/slice/macros.tcl $(SLICE_SDC) $(SLICE_CONFIG)
pins_inputs := flow/slice/pins.tcl $(SLICE_SDC) $(SLICE_CONFIG)
pdn_inputs := flow/slice/pdn.tcl $(SLICE_SDC) $(SLICE_CONFIG)
scan_inputs := flow/slice/scan_swap.tcl flow/common/scan.tcl $(SLICE_SDC) $(SLICE_CONFIG)
place_inputs := flow/slice/place.tcl flow/common/spares.tcl $(SLICE_SDC) $(SLICE_CONFIG)
abstract_inputs := flow/slice/abstract.tcl flow/common/view_period.tcl $(SLICE_SDC) $(SLICE_CONFIG)
stitch_inputs := flow/slice/scan_stitch.tcl flow/common/scan.tcl $(SLICE_SDC) $(SLICE_CONFIG)
cts_inputs := flow/slice/cts.tcl flow/common/scan_order.tcl flow/common/eco.tcl $(LAYOUT_HOOKS) $(SLICE_SDC) $(SLICE_CONFIG)
route_inputs := flow/slice/route.tcl flow/common/eco.tcl $(LAYOUT_HOOKS) $(SLICE_SDC) $(SLICE_CONFIG)
final_inputs := flow/slice/eco.tcl flow/common/eco.tcl flow/common/recover.tcl flow/common/spares.tcl $(LAYOUT_HOOKS) $(SLICE_SDC) $(SLICE_CONFIG)
gds_inputs := flow/common/gds.py

$(SLICE)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# SLICE STAGES
$(SLICE)/synth.v: $(SLICE)/synth.inputs
	$(call synthesize_slice,$(SLICE),$(SLICE_RTL),$(SLICE)/synth.log)

$(SLICE)/floorplan.odb $(SLICE)/floorplan.def $(SLICE)/floorplan.v &: $(SLICE)/synth.v $(SLICE)/floorplan.inputs
	$(call layout_stage,flow/slice/floorplan.tcl,$(SLICE)/floorplan.log)

$(SLICE)/macros.odb $(SLICE)/macros.def $(SLICE)/macros.v &: $(SLICE)/floorplan.odb $(SLICE)/macros.inputs
	$(call layout_stage,flow/slice/macros.tcl,$(SLICE)/macros.log)

$(SLICE)/pins.odb $(SLICE)/pins.def $(SLICE)/pins.v &: $(SLICE)/macros.odb $(SLICE)/pins.inputs
	$(call layout_stage,flow/slice/pins.tcl,$(SLICE)/pins.log)

$(SLICE)/pdn.odb $(SLICE)/pdn.def $(SLICE)/pdn.v &: $(SLICE)/pins.odb $(SLICE)/pdn.inputs
	$(call layout_stage,flow/slice/pdn.tcl,$(SLICE)/pdn.log)

$(SLICE)/scan.odb $(SLICE)/scan.def $(SLICE)/scan.v &: $(SLICE)/pdn.odb $(SLICE)/scan.inputs
	$(call layout_stage,flow/slice/scan_swap.tcl,$(SLICE)/scan.log)

$(SLICE)/place.odb $(SLICE)/place.def $(SLICE)/place.v &: $(SLICE)/scan.odb $(SLICE)/place.inputs
	$(call layout_stage,flow/slice/place.tcl,$(SLICE)/place.log)

$(SLICE)/stitch.odb $(SLICE)/stitch.def $(SLICE)/stitch.v &: $(SLICE)/place.odb $(SLICE)/stitch.inputs
	$(call layout_stage,flow/slice/scan_stitch.tcl,$(SLICE)/stitch.log)

$(SLICE)/cts.odb $(SLICE)/cts.def $(SLICE)/cts.v &: $(SLICE)/stitch.odb $(SLICE)/cts.inputs
	$(call layout_stage,flow/slice/cts.tcl,$(SLICE)/cts.log)

$(SLICE)/route.odb $(SLICE)/route.def $(SLICE)/route.v &: $(SLICE)/cts.odb $(SLICE)/route.inputs
	$(call layout_stage,flow/slice/route.tcl,$(SLICE)/route.log)

$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef &: $(SLICE)/route.odb $(SLICE)/final.inputs
	$(call layout_stage,flow/slice/eco.tcl,$(SLICE)/final.log)

# The GDS merge runs in KLayout, with the platform's layer map and cell layouts where they lie.
$(SLICE)/final.gds: $(SLICE)/final.def $(SLICE)/gds.inputs
	klayout -zz -rd level=$(SLICE_LEVEL) -r flow/common/gds.py > $(SLICE)/gds.log 2>&1 || (tail -20 $(SLICE)/gds.log; exit 1)

# One session a corner, named by its role. The slow one also writes the LEF.
$(SLICE)/aps_slice_slow.lib $(SLICE)/aps_slice.lef &: $(SLICE)/final.odb $(SLICE)/abstract.inputs
	ABSTRACT_ROLE=slow $(call layout_stage,flow/slice/abstract.tcl,$(SLICE)/abstract_slow.log)

$(SLICE)/aps_slice_%.lib: $(SLICE)/final.odb $(SLICE)/abstract.inputs
	ABSTRACT_ROLE=$* $(call layout_stage,flow/slice/abstract.tcl,$(SLICE)/abstract_$*.log)

include flow/top/top.mk
# The scan shift test names the netlists of the levels, so it comes after both levels' folders.
include tools/scan.mk
include flow/handoff/handoff.mk
include flow/common/measure.mk
