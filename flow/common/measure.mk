# POWER AND CLOCK SPLIT
# Another release is measured by naming its sign-off folder and database, for example
# TOP_SPLIT_SIGNOFF=build/signoff/aps_eco TOP_SPLIT_DB=build/aps_eco/final.odb.
SLICE_SPLIT_SIGNOFF ?= build/signoff/$(SLICE_LEVEL)
SLICE_SPLIT_DB ?= $(SLICE)/final.odb
SLICE_SPLIT_OUT ?= $(SLICE)
TOP_SPLIT_SIGNOFF ?= build/signoff/$(TOP_LEVEL)
TOP_SPLIT_DB ?= $(TOP)/final.odb
TOP_SPLIT_OUT ?= $(TOP)
TOP_SPLIT_SLICE_REPORT ?= $(SLICE_SPLIT_SIGNOFF)/report.json
TOP_SPLIT_SLICE_LIMITS ?= signoff/$(SLICE_LEVEL).limits.toml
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
SLICE_ESTIMATE_ACTIVITY ?= build/signoff/$(SLICE_LEVEL)/activity/activity.tcl
TOP_ESTIMATE_ACTIVITY ?= build/signoff/$(TOP_LEVEL)/activity/activity.tcl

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

# ENDPOINT GROUPS
# Every endpoint of a routed level below the margins (setup 10 ps at SS, hold 5 ps at FF), in both
# modes, on sign-off's extraction, sorted into units and classes. Another layout is timed by
# naming its database, sign-off folder and views, for example
# SLICE_ENDPOINT_DB=other/final.odb SLICE_ENDPOINT_SIGNOFF=other/signoff.
SLICE_ENDPOINT_DB ?= $(SLICE)/final.odb
SLICE_ENDPOINT_SIGNOFF ?= build/signoff/$(SLICE_LEVEL)
SLICE_ENDPOINT_OUT ?= $(SLICE)/endpoints
TOP_ENDPOINT_DB ?= $(TOP)/final.odb
TOP_ENDPOINT_SIGNOFF ?= build/signoff/$(TOP_LEVEL)
TOP_ENDPOINT_VIEWS ?= $(TOP_ABSTRACT)
TOP_ENDPOINT_OUT ?= $(TOP)/endpoints
ENDPOINT_RUNS := SS-func SS-shift FF-func FF-shift

# $(call endpoint_sessions,LEVEL,DATABASE,SIGNOFF,VIEWS,OUT)
endpoint_sessions = @mkdir -p $(5); for run in $(ENDPOINT_RUNS); do \
  ENDPOINT_LEVEL=$(1) ENDPOINT_DB=$(2) ENDPOINT_SIGNOFF=$(3) ENDPOINT_VIEWS=$(4) ENDPOINT_OUT=$(5) \
  ENDPOINT_CORNER=$${run%-*} ENDPOINT_MODE=$${run\#*-} \
  $(call layout_stage,flow/common/endpoint_level.tcl,$(5)/$(1)-$$run.log) || exit 1; done

# $(call endpoint_tables,LEVEL,OUT): setup at SS and hold at FF of both modes.
endpoint_tables = $(foreach mode,func shift,$(2)/$(1)-$(mode)-SS-setup.tsv $(2)/$(1)-$(mode)-FF-hold.tsv)

.PHONY: slice-endpoints top-endpoints flat-endpoints
slice-endpoints top-endpoints: private THREADS := 4

slice-endpoints:
	$(call endpoint_sessions,aps_slice,$(SLICE_ENDPOINT_DB),$(SLICE_ENDPOINT_SIGNOFF),none,$(SLICE_ENDPOINT_OUT))
	python3 flow/common/endpoint_groups.py --level aps_slice --out $(SLICE_ENDPOINT_OUT)/groups.rpt \
	  $(call endpoint_tables,aps_slice,$(SLICE_ENDPOINT_OUT))

top-endpoints:
	$(call endpoint_sessions,aps,$(TOP_ENDPOINT_DB),$(TOP_ENDPOINT_SIGNOFF),$(TOP_ENDPOINT_VIEWS),$(TOP_ENDPOINT_OUT))
	python3 flow/common/endpoint_groups.py --level aps --out $(TOP_ENDPOINT_OUT)/groups.rpt \
	  $(call endpoint_tables,aps,$(TOP_ENDPOINT_OUT))

# The flat tables are written by top-flat.
flat-endpoints:
	python3 flow/common/endpoint_groups.py --level flat --out $(TOP)/endpoints/flat_groups.rpt \
	  $(call endpoint_tables,flat,$(TOP)/endpoints)
