# HAND-OFF
# The views that chip integration takes, for each level from its routed database: GDS, abstract
# LEF, Liberty and SPEF at each corner, the routed netlist and the SDC of each mode. The top's
# slices come from the views that the top was built on. The source folders can be named on the
# command line, to take the views of another copy of the layouts.
HANDOFF := build/$(if $(filter aps,$(TOP_LEVEL)),handoff,$(TOP_LEVEL)_handoff)
HANDOFF_SLICE := $(SLICE)
HANDOFF_TOP := $(TOP)
HANDOFF_ABSTRACT := $(TOP_ABSTRACT)
HANDOFF_ROLES := slow typical fast
HANDOFF_MODES := func shift

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(HANDOFF_ROLES:%=_%.lib) \
  $(HANDOFF_ROLES:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_VIEWS := $(call handoff_files,aps_slice) $(call handoff_files,aps)

.PHONY: handoff handoff-read-back handoff-compare
handoff: $(HANDOFF)/compare.log $(HANDOFF)/read_back.log

# The hand-off sessions take four threads, as the top's stages do.
$(HANDOFF_VIEWS) $(HANDOFF)/read_back.log $(HANDOFF)/compare.log handoff-read-back handoff-compare: \
  private THREADS := 4

# COPIES
# The GDS, the netlist and the parasitics are the routed layouts' own. The kit's extraction
# rules hold one RC corner, so the three SPEF files of a level hold the same parasitics.
handoff_copies := $(addprefix $(HANDOFF)/aps_slice/aps_slice,.gds .v $(HANDOFF_ROLES:%=_%.spef)) \
  $(addprefix $(HANDOFF)/aps/aps,.gds .v $(HANDOFF_ROLES:%=_%.spef))

$(HANDOFF)/aps_slice/aps_slice.gds: $(HANDOFF_SLICE)/final.gds
$(HANDOFF)/aps_slice/aps_slice.v: $(HANDOFF_SLICE)/final.v
$(HANDOFF_ROLES:%=$(HANDOFF)/aps_slice/aps_slice_%.spef): $(HANDOFF_SLICE)/final.spef
$(HANDOFF)/aps/aps.gds: $(HANDOFF_TOP)/final.gds
$(HANDOFF)/aps/aps.v: $(HANDOFF_TOP)/final.v
$(HANDOFF_ROLES:%=$(HANDOFF)/aps/aps_%.spef): $(HANDOFF_TOP)/final.spef

$(handoff_copies):
	@mkdir -p $(@D)
	cp $< $@

# The slice's LEF and Liberty are those that its flow writes, and they must be the views that
# the top was built and timed on.
define handoff_slice_view
@mkdir -p $(@D)
@cmp -s $< $(word 2,$^) || { echo "handoff: $< differs from $(word 2,$^), on which the top was built"; exit 1; }
cp $< $@
endef

$(HANDOFF)/aps_slice/aps_slice.lef: $(HANDOFF_SLICE)/aps_slice.lef $(HANDOFF_ABSTRACT)/aps_slice.lef
	$(handoff_slice_view)

$(HANDOFF)/aps_slice/aps_slice_%.lib: $(HANDOFF_SLICE)/aps_slice_%.lib $(HANDOFF_ABSTRACT)/aps_slice_%.lib
	$(handoff_slice_view)

# TOP VIEWS
# One session a corner, named by its role, with the slices' view of the same corner. The slow
# one also writes the LEF.
handoff_top_inputs := $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(TOP_SDC) \
  flow/top/config.tcl flow/top/checks.tcl flow/handoff/top_views.tcl
handoff_top_views = @mkdir -p $(HANDOFF)/aps $(HANDOFF)/logs; \
  HANDOFF_ROLE=$(1) HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_ABSTRACT=$(HANDOFF_ABSTRACT) HANDOFF_OUT=$(HANDOFF)/aps \
  $(call layout_stage,flow/handoff/top_views.tcl,$(HANDOFF)/logs/top_views_$(1).log)

$(HANDOFF)/aps/aps_slow.lib $(HANDOFF)/aps/aps.lef &: $(handoff_top_inputs) $(HANDOFF_ABSTRACT)/aps_slice_slow.lib
	$(call handoff_top_views,slow)

$(HANDOFF)/aps/aps_%.lib: $(handoff_top_inputs) $(HANDOFF_ABSTRACT)/aps_slice_%.lib
	$(call handoff_top_views,$*)

# SDC OF EACH MODE
# Written by the timer from the project's SDC as sign-off reads it, one session a level and mode.
handoff_sdc = @mkdir -p $(@D) $(HANDOFF)/logs; \
  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$* HANDOFF_SOURCE=$(2) HANDOFF_ABSTRACT=$(HANDOFF_ABSTRACT) HANDOFF_SDC=$@ \
  $(call layout_stage,flow/handoff/write_sdc.tcl,$(HANDOFF)/logs/sdc_$(1)_$*.log)

$(HANDOFF)/aps_slice/aps_slice_%.sdc: $(HANDOFF_SLICE)/final.odb $(HANDOFF_SLICE)/final.spef $(SLICE_SDC) \
  flow/slice/config.tcl flow/handoff/write_sdc.tcl
	$(call handoff_sdc,aps_slice,$(HANDOFF_SLICE))

$(HANDOFF)/aps/aps_%.sdc: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(TOP_SDC) flow/top/config.tcl \
  flow/top/checks.tcl flow/handoff/write_sdc.tcl $(HANDOFF_ROLES:%=$(HANDOFF_ABSTRACT)/aps_slice_%.lib)
	$(call handoff_sdc,aps,$(HANDOFF_TOP))

# READ-BACK
# Each level's LEF and Liberty in the placer and the timer with a netlist that places the level
# as one cell, at each corner, and its routed netlist linked with the parasitics and the SDC of
# each mode, one session each. Every session is run, and the target fails after them if any of
# them found a fault or could not run.
read_back_runs := $(foreach level,aps_slice aps,$(foreach role,$(HANDOFF_ROLES),\
  $(foreach part,views $(HANDOFF_MODES),$(level):$(role):$(part))))

read_back_all = mkdir -p $(HANDOFF)/logs; rm -f $(HANDOFF)/read_back.log $(HANDOFF)/read_back.new; failed=0; \
  for run in $(read_back_runs); do \
    level=$${run%%:*}; rest=$${run\#*:}; role=$${rest%%:*}; part=$${rest\#*:}; \
    log=$(HANDOFF)/logs/read_back_$${level}_$${role}_$${part}.log; \
    READ_BACK_DIR=$(HANDOFF) READ_BACK_LEVEL=$$level READ_BACK_CORNER=$$role READ_BACK_PART=$$part \
      $(call layout_stage,flow/handoff/read_back.tcl,$$log) || failed=1; \
    grep '^read-back:' $$log >> $(HANDOFF)/read_back.new || echo "read-back: $$level $$role $$part: no result" >> $(HANDOFF)/read_back.new; \
  done; \
  grep -c ': ok$$' $(HANDOFF)/read_back.new | sed 's/$$/ sessions passed/'; grep 'FAIL\|no result' $(HANDOFF)/read_back.new; \
  if [ $$failed = 0 ]; then mv $(HANDOFF)/read_back.new $(HANDOFF)/read_back.log; else mv $(HANDOFF)/read_back.new $(HANDOFF)/read_back.failed; exit 1; fi

$(HANDOFF)/read_back.log: $(HANDOFF_VIEWS) flow/handoff/read_back.tcl flow/handoff/harness.tcl
	@$(read_back_all)

handoff-read-back:
	@$(read_back_all)

# VIEW AGAINST FLAT TIMING
# The top's view in the timer, and both levels' netlists with their parasitics, at ports of each
# interface: input setup and clock to output at the slow corner, hold and clock to output at the
# fast one. The flat session of a corner prints its figures beside the view's.
compare_all = mkdir -p $(HANDOFF)/logs $(HANDOFF)/compare; rm -f $(HANDOFF)/compare.log $(HANDOFF)/compare.new; failed=0; \
  for run in view:slow flat:slow view:fast flat:fast; do \
    side=$${run%%:*}; role=$${run\#*:}; log=$(HANDOFF)/logs/compare_$${side}_$${role}.log; \
    COMPARE_DIR=$(HANDOFF) COMPARE_SIDE=$$side COMPARE_CORNER=$$role \
      $(call layout_stage,flow/handoff/compare_views.tcl,$$log) || failed=1; \
    grep '^compare:' $$log >> $(HANDOFF)/compare.new || true; \
  done; \
  cat $(HANDOFF)/compare.new; \
  if [ $$failed = 0 ]; then mv $(HANDOFF)/compare.new $(HANDOFF)/compare.log; else rm $(HANDOFF)/compare.new; exit 1; fi

$(HANDOFF)/compare.log: $(HANDOFF)/aps/aps_slow.lib $(HANDOFF)/aps/aps_fast.lib $(HANDOFF)/aps/aps.v \
  $(HANDOFF)/aps/aps_slow.spef $(HANDOFF)/aps/aps_fast.spef $(HANDOFF)/aps_slice/aps_slice.v \
  $(HANDOFF)/aps_slice/aps_slice_slow.spef $(HANDOFF)/aps_slice/aps_slice_fast.spef \
  flow/handoff/compare_views.tcl flow/handoff/harness.tcl flow/top/config.tcl
	@$(compare_all)

handoff-compare:
	@$(compare_all)
