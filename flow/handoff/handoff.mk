# HAND-OFF
# The views that chip integration takes: each level's GDS, netlist, SPEF and SDC, and the slice's
# LEF and one Liberty a corner, which the top is built on.
HANDOFF := build/handoff
.PHONY: handoff
handoff: slice-views
	$(MAKE) TOP_SLICE_DB=$(SLICE)/final.odb top-gds top-final
	mkdir -p $(HANDOFF)/aps_slice $(HANDOFF)/aps
	cp $(SLICE)/final.gds $(HANDOFF)/aps_slice/aps_slice.gds
	cp $(SLICE)/final.v $(HANDOFF)/aps_slice/aps_slice.v
	cp $(SLICE)/final.spef $(HANDOFF)/aps_slice/aps_slice.spef
	cp $(SLICE)/aps_slice.lef $(SLICE)/aps_slice_slow.lib $(SLICE)/aps_slice_typical.lib \
	  $(SLICE)/aps_slice_fast.lib $(HANDOFF)/aps_slice/
	cp $(SLICE_SDC) $(HANDOFF)/aps_slice/aps_slice.sdc
	cp $(TOP)/final.gds $(HANDOFF)/aps/aps.gds
	cp $(TOP)/final.v $(HANDOFF)/aps/aps.v
	cp $(TOP)/final.spef $(HANDOFF)/aps/aps.spef
	cp $(TOP_SDC) $(HANDOFF)/aps/aps.sdc
