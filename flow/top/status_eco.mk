# RELEASE 1.3
# The status clear made write-one-to-clear on the routed top of release 1.2 by rewiring its spare
# cells. The change starts only from the layouts whose digests release 1.2 recorded, and the
# slices stay those of release 1.2.
ECO := build/aps_eco
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
RELEASE_DIGESTS := runs/release_1.2.sha256

.PHONY: eco-base eco-synth eco-pick eco-final eco-gds eco-signoff eco-flat eco-shift eco-equiv eco-masks \
  eco-picture

eco-base: $(ECO)/base.ok
eco-synth: $(ECO)/synth.v
eco-final: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds
eco-flat: $(ECO)/flat.log
eco-masks: $(ECO)/masks.rst
eco-picture: runs/aps_eco_final.png

$(ECO)/base.ok: $(TOP)/final.def $(TOP)/final.gds $(SLICE)/final.def $(SLICE)/final.gds $(RELEASE_DIGESTS)
	@mkdir -p $(ECO)
	@sha256sum --check --strict $(RELEASE_DIGESTS) > $@.new || \
	  { cat $@.new; rm -f $@.new; echo "eco: these layouts are not those of release 1.2"; exit 1; }
	@cat $@.new
	@mv $@.new $@

# The new function's netlist, which sign-off proves the changed layout against.
$(ECO)/synth.v: $(ECO_SRC)/.patched $(TOP_ABSTRACT)/aps_slice_slow.lib $(TOP_ABSTRACT)/aps_slice.lef $(TOP_SYNTH_SCRIPT)
	@mkdir -p $(ECO)
	$(call synthesize_top,$(ECO),$(TOP_ABSTRACT),$(ECO_TOP_RTL),$(ECO)/synth.log)

# The edit list is written once from the release 1.2 layout and committed.
eco-pick: $(ECO)/base.ok
	$(call layout_stage,flow/top/status_eco_pick.tcl,$(ECO)/pick.log)

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef &: $(ECO)/base.ok eco/status_clear.edits \
  flow/top/status_eco.tcl $(TOP_CONFIG)
	$(call layout_stage,flow/top/status_eco.tcl,$(ECO)/final.log)

$(ECO)/final.gds: $(ECO)/final.def $(ECO)/base.ok flow/common/gds.py
	klayout -zz -rd level=aps_eco -r flow/common/gds.py > $(ECO)/gds.log 2>&1 || (tail -20 $(ECO)/gds.log; exit 1)

eco-signoff: $(ECO)/final.def $(ECO)/final.gds $(ECO)/synth.v $(ECO_SRC)/.patched signoff/aps_feeds.toml
	signoff run signoff/aps_eco.toml

$(ECO)/flat.log: $(ECO)/final.v $(ECO)/final.spef $(SLICE)/final.v $(SLICE)/final.spef flow/top/flat_timing.tcl $(TOP_CONFIG)
	@rm -f $@; failed=0; \
	for run in $(TOP_FLAT_RUNS); do \
	  TOP_BUILD=$(ECO) FLAT_CORNER=$${run%-*} FLAT_MODE=$${run#*-} \
	    $(call flat_timing,flow/top/flat_timing.tcl,$(ECO)/flat_$$run.log) || failed=1; \
	  grep '^flat:' $(ECO)/flat_$$run.log >> $@.new || echo "flat: $$run: no result" >> $@.new; \
	done; \
	cat $@.new; \
	if [ $$failed = 0 ]; then mv $@.new $@; else rm $@.new; exit 1; fi

eco-shift: $(SCAN_DIR)/cells.v $(ECO)/final.v $(SCAN_SLICE_NETLIST)
	@$(call scan_shift,eco,SCAN_LEVEL_TOP,$(ECO)/final.v $(SCAN_SLICE_NETLIST),$$(( $(call scan_flops,$(ECO)/final.v) + 8 * $(call scan_flops,$(SCAN_SLICE_NETLIST)) )))

eco-equiv: SHELL := /bin/bash
eco-equiv: $(ECO)/synth.v $(ECO)/final.v
	$(call prove_top,$(ECO)/final.v,$(ECO)/synth_stages,$(TOP_ABSTRACT)/aps_slice_slow.lib,$(ECO)/equiv,$(ECO_TOP_RTL))

# MASKS
# Every GDS layer of the top, release 1.2 against 1.3. The list fails on any change of a base
# layer, and names the layers that need a new mask.
$(ECO)/masks.rst: $(TOP)/final.gds $(ECO)/final.gds flow/common/mask_list.py
	klayout -zz -rd base=$(TOP)/final.gds -rd patched=$(ECO)/final.gds -rd out=$@.new -r flow/common/mask_list.py \
	  > $(ECO)/masks.log 2>&1 || (cat $(ECO)/masks.log; rm -f $@.new; exit 1)
	@mv $@.new $@
	@grep '^mask_list' $(ECO)/masks.log

$(ECO)/final.png: $(ECO)/final.def flow/top/picture.tcl
	TOP_BUILD=$(ECO) PICTURE_STAGE=final $(call read_layout,flow/top/picture.tcl,$(ECO)/final_picture.log)

runs/aps_eco_final.png: $(ECO)/final.png
	magick $< -resize 900x -colors 64 $@

# HAND-OFF
# Release 1.3's views: the top's from the changed layout, the slice's as in release 1.2, and the
# mask list.
.PHONY: eco-handoff
eco-handoff: $(ECO)/masks.rst
	$(MAKE) handoff HANDOFF_TOP=$(ECO) HANDOFF=build/handoff_eco
	cp $(ECO)/masks.rst build/handoff_eco/aps/aps_masks.rst
