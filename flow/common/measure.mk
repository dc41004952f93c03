# POWER AND CLOCK SPLIT
# Another release is measured by naming its sign-off folder and database, for example
# TOP_SPLIT_SIGNOFF=build/signoff/aps_eco TOP_SPLIT_DB=build/aps_eco/final.odb.
SLICE_SPLIT_SIGNOFF ?= build/signoff/aps_slice
SLICE_SPLIT_DB ?= $(SLICE)/final.odb
SLICE_SPLIT_OUT ?= $(SLICE)
TOP_SPLIT_SIGNOFF ?= build/signoff/aps
TOP_SPLIT_DB ?= $(TOP)/final.odb
TOP_SPLIT_OUT ?= $(TOP)
TOP_SPLIT_SLICE_REPORT ?= $(SLICE_SPLIT_SIGNOFF)/report.json
TOP_SPLIT_SLICE_LIMITS ?= signoff/aps_slice.limits.toml
TOP_SPLIT_ABSTRACT ?= $(TOP_ABSTRACT)

# $(call split_session,LEVEL,SIGNOFF,DATABASE,OUT,CORNER): one corner's session of the layout tool.
split_session = MEASURE_LEVEL=$(1) MEASURE_SIGNOFF=$(2) MEASURE_DB=$(3) MEASURE_OUT=$(4)/power_split \
  MEASURE_CORNER=$(5) MEASURE_ABSTRACT=$(TOP_SPLIT_ABSTRACT) MEASURE_TIMER_HOOK=$(SIGNOFF_TIMER_HOOK) \
  $(call layout_stage,flow/common/power_split.tcl,$(4)/power_split/$(5).log)

.PHONY: slice-power-split top-power-split
slice-power-split top-power-split: private THREADS := 4

slice-power-split:
	@mkdir -p $(SLICE_SPLIT_OUT)/power_split
	$(call split_session,aps_slice,$(SLICE_SPLIT_SIGNOFF),$(SLICE_SPLIT_DB),$(SLICE_SPLIT_OUT),FF)
	$(call split_session,aps_slice,$(SLICE_SPLIT_SIGNOFF),$(SLICE_SPLIT_DB),$(SLICE_SPLIT_OUT),SS)
	python3 flow/common/power_split.py --level aps_slice --signoff $(SLICE_SPLIT_SIGNOFF) \
	  --database $(SLICE_SPLIT_DB) --facts $(SLICE_SPLIT_OUT)/power_split --out $(SLICE_SPLIT_OUT)/power_split.rpt

top-power-split:
	@mkdir -p $(TOP_SPLIT_OUT)/power_split
	$(call split_session,aps,$(TOP_SPLIT_SIGNOFF),$(TOP_SPLIT_DB),$(TOP_SPLIT_OUT),FF)
	$(call split_session,aps,$(TOP_SPLIT_SIGNOFF),$(TOP_SPLIT_DB),$(TOP_SPLIT_OUT),SS)
	python3 flow/common/power_split.py --level aps --signoff $(TOP_SPLIT_SIGNOFF) --database $(TOP_SPLIT_DB) \
	  --slice-report $(TOP_SPLIT_SLICE_REPORT) --slice-limits $(TOP_SPLIT_SLICE_LIMITS) --abstract $(TOP_SPLIT_ABSTRACT) \
	  --facts $(TOP_SPLIT_OUT)/power_split --out $(TOP_SPLIT_OUT)/power_split.rpt

# POWER RECOVERY ESTIMATE
# The cells' power of a final layout at the typical corner, as laid and with the recovered cells
# back on their former masters, at the workload activity of a sign-off run of that level.
SLICE_ESTIMATE_ACTIVITY ?= build/signoff/aps_slice/activity/activity.tcl
TOP_ESTIMATE_ACTIVITY ?= build/signoff/aps/activity/activity.tcl

# $(call estimate_session,LEVEL,ACTIVITY,CHANGES,LOG)
estimate_session = ESTIMATE_LEVEL=$(1) ESTIMATE_ACTIVITY=$(2) ESTIMATE_CHANGES=$(3) \
  $(call read_layout,flow/common/power_estimate.tcl,$(4))

.PHONY: slice-power-estimate top-power-estimate
slice-power-estimate top-power-estimate: private THREADS := 4

slice-power-estimate: $(SLICE)/final.def $(SLICE)/final.spef
	$(call estimate_session,aps_slice,$(SLICE_ESTIMATE_ACTIVITY),$(SLICE)/recover.tsv,$(SLICE)/power_estimate.log)
	@grep '^estimate:' $(SLICE)/power_estimate.log

top-power-estimate: $(TOP)/final.def $(TOP)/final.spef $(TOP_VIEWS)
	$(call estimate_session,aps,$(TOP_ESTIMATE_ACTIVITY),$(TOP)/recover.tsv,$(TOP)/power_estimate.log)
	@grep '^estimate:' $(TOP)/power_estimate.log
