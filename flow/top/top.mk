include tools/top_tools.mk

TOP := build/aps
TOP_ABSTRACT := build/aps_abstract
TOP_RTL := $(sort $(wildcard rtl/top/*.v) rtl/common/aps_clock_gate.v)
TOP_SDC := constraints/aps.sdc
TOP_CONFIG := flow/top/config.tcl flow/top/checks.tcl
TOP_ROLES := slow typical fast
TOP_VIEWS := $(TOP_ABSTRACT)/aps_slice.lef $(TOP_ROLES:%=$(TOP_ABSTRACT)/aps_slice_%.lib)

# The slice's views come from its routed database once it exists, and from its placed one
# before, so that the early run of the top needs no routed slice.
TOP_SLICE_DB ?= $(firstword $(wildcard $(SLICE)/final.odb) $(SLICE)/place.odb)

.PHONY: top-abstract top-synth top-floorplan top-place top-picture top-early

top-abstract: $(TOP_VIEWS)
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/place.png

top-early: $(TOP)/place.def $(TOP_VIEWS)
	signoff run signoff/aps.toml --early $(TOP)/place.def

# CONTENT OF THE INPUTS
top_abstract_inputs := flow/top/abstract.tcl $(SLICE_SDC) $(TOP_CONFIG)
top_synth_inputs := $(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(TOP_SYNTH_SCRIPT) tools/top_tools.mk
top_floorplan_inputs := flow/top/floorplan.tcl $(TOP_SDC) $(TOP_CONFIG)
top_place_inputs := flow/top/place.tcl $(TOP_SDC) $(TOP_CONFIG)

$(TOP)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(top_$*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# THREADS
# The top's stages take four threads, whatever the slice's take.
$(TOP_VIEWS) $(TOP)/floorplan.odb $(TOP)/floorplan.def $(TOP)/place.odb $(TOP)/place.def $(TOP)/place.v $(TOP)/place.png: private THREADS := 4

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
