# SYNTHESIS OF THE TOP
# $(call synthesize_top,OUT_DIR,ABSTRACT_DIR,RTL_FILES,LOG)
TOP_SYNTH_SCRIPT := tools/synth_top.tcl
synthesize_top = $(SYNTH) $(TOP_SYNTH_SCRIPT) $(1) $(2) $(3) > $(4) 2>&1 || (tail -20 $(4); exit 1)

# FLAT TIMING
# $(call flat_timing,SCRIPT,LOG): one corner and mode of the flat timing run. The exit code is
# the script's own, so that the caller can go on to the other runs.
flat_timing = $(LAYOUT) -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1
