include tools/tools.mk
-include tools/bench.mk

.DEFAULT_GOAL := slice-place

SLICE := build/aps_slice
SLICE_RTL := $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
SLICE_SDC := constraints/aps_slice.sdc
SLICE_CONFIG := flow/slice/config.tcl

.PHONY: ci function slice-synth slice-floorplan slice-place slice-early slice-check slice-equiv slice-abstract slice-picture

# CONTINUOUS INTEGRATION
# Sources and testbench with mutants at both levels, the slice through global placement with its
# checks and proof, and the early sign-off of both levels on their placed layouts.
ci: function slice-place slice-check slice-equiv slice-early top-early

function:
	signoff run signoff/aps_slice.toml --only lock,design,bench,mutants
	signoff run signoff/aps.toml --only lock,design,bench,mutants

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/scan.odb
slice-place: $(SLICE)/place.odb

slice-early: $(SLICE)/place.def
	signoff run signoff/aps_slice.toml --early $(SLICE)/place.def

slice-check: $(SLICE)/place.def
	$(call read_layout,tests/check_floorplan.tcl,$(SLICE)/check_floorplan.log)

slice-equiv: $(SLICE)/place.v
	$(call prove_slice,$(SLICE)/place.v,$(SLICE)/synth_stages,$(SLICE)/equiv,$(SLICE_RTL))

slice-abstract: $(SLICE)/aps_slice.lef

slice-picture: $(SLICE)/place.def
	$(call read_layout,flow/slice/picture.tcl,$(SLICE)/picture.log)

# CONTENT OF THE INPUTS
# Each stage keeps the sums of the committed files that it reads. The file changes only when a
# sum does, so a stage is redone when the content of an input changes, whatever its time says.
synth_inputs := $(SLICE_RTL) $(SLICE_SDC) $(SLICE_CONFIG) $(SLICE_SYNTH_SCRIPT)
floorplan_inputs := flow/slice/floorplan.tcl $(SLICE_SDC) $(SLICE_CONFIG)
macros_inputs := flow/slice/macros.tcl $(SLICE_SDC) $(SLICE_CONFIG)
pins_inputs := flow/slice/pins.tcl $(SLICE_SDC) $(SLICE_CONFIG)
pdn_inputs := flow/slice/pdn.tcl $(SLICE_SDC) $(SLICE_CONFIG)
scan_inputs := flow/slice/scan_swap.tcl $(SLICE_SDC) $(SLICE_CONFIG)
place_inputs := flow/slice/place.tcl $(SLICE_SDC) $(SLICE_CONFIG)
abstract_inputs := flow/slice/abstract.tcl $(SLICE_CONFIG)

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

$(SLICE)/aps_slice.lef: $(SLICE)/place.odb $(SLICE)/abstract.inputs
	$(call layout_stage,flow/slice/abstract.tcl,$(SLICE)/abstract.log)

include flow/top/top.mk
