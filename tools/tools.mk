# TOOLS
SYNTH := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
VIEWER := openroad
THREADS := 8

# SYNTHESIS
# $(call synthesize_slice,OUT_DIR,RTL_FILES,LOG)
SLICE_SYNTH_SCRIPT := tools/synth_slice.tcl
synthesize_slice = $(SYNTH) $(SLICE_SYNTH_SCRIPT) $(1) $(2) > $(3) 2>&1 || (tail -20 $(3); exit 1)

# LAYOUT
# $(call layout_stage,SCRIPT,LOG): one stage of the layout, which stops at the first error. The
# stages that repair hold source LAYOUT_HOOKS for the tool's own options.
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout_stage = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)

# EQUIVALENCE
# $(call prove_slice,NETLIST,STAGES,DIR,RTL_FILES): the netlist against the RTL. The checker
# refuses paths through links, so it runs in the real folder, with its inputs one below it.
prove_slice = dir=$$(realpath -m $(3)) && rm -rf $$dir && mkdir -p $$dir/in && \
  cp $(1) $$dir/in/netlist.v && cp -r $(2) $$dir/in/stages && \
  $(SYNTH) tools/equiv_slice.tcl $$dir/in $(4) > $$dir/reference.log 2>&1 && \
  cd $$dir && $(EQUIVALENCE) --config in/job.yaml > equiv.log 2>&1 || (tail -5 $$dir/*.log; exit 1)

# TIMER AS SIGN-OFF'S
# Sourced by a measuring session that compares its timer with sign-off's: the layout tool
# delays a gate whose inputs carry one signal as if they switched together, sign-off's timer
# one input at a time.
SIGNOFF_TIMER_HOOK := tools/signoff_timer.tcl

# VIEWS
# $(call read_layout,SCRIPT,LOG): a script that reads a DEF, such as a check or a picture.
read_layout = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)

# TOOL CHECK
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  $$tool --version 2>&1 | grep -v '^generated-by' | head -n 1; \
	done
