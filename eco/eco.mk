# RELEASE 1.3 SOURCES
# The released sources stay as they are. Release 1.3 is a copy of them with every patch in eco/
# applied in name order, and a patch that does not apply exactly stops the build.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FOLDERS := rtl model tests tb models designs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(shell find $(ECO_FOLDERS) -type f -not -path '*/__pycache__/*')

.PHONY: eco-src eco-bench eco-model

eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_INPUTS) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_FOLDERS) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO_SRC) -p1 -s --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { rm -rf $(ECO_SRC); exit 1; }; \
	done
	touch $@

# The bench of the copy, run from the copy's root with the project's own recipe.
eco-bench: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) -f $(CURDIR)/tools/bench.mk bench BENCH_DIR=$(CURDIR)/$(ECO_DIR)/bench

eco-model: $(ECO_SRC)/.patched
	python3 $(ECO_SRC)/model/test_aps_model.py
