# SYNTHESIS OF THE TOP
# $(call synthesize_top,OUT_DIR,ABSTRACT_DIR,RTL_FILES,LOG)
TOP_SYNTH_SCRIPT := tools/synth_top.tcl
synthesize_top = $(SYNTH) $(TOP_SYNTH_SCRIPT) $(1) $(2) $(3) > $(4) 2>&1 || (tail -20 $(4); exit 1)
