# TESTBENCH

BENCH_DIR ?= build/bench
BENCH_TOP := aps_tb
BENCH_TB := tb/aps_tb.sv
BENCH_RTL = $(wildcard rtl/common/*.v) $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v) $(wildcard models/*.v)
BENCH_PERIOD_NS ?= 0.800
BENCH_THREADS ?= 4
BENCH_SEED ?= 1
BENCH_RUN_ARGS ?=

# One entry a run, with commas in place of the spaces between plusargs.
BENCH_RUNS ?= test=workload test=falling_walk test=swath_mix test=decimation \
  test=idles,seed=1 test=config test=fullscale test=reset test=errors \
  test=tracking test=idles,seed=2 test=weak

# Random start states: three seeds, then every bit set.
BENCH_RANDOM_STARTS ?= verilator+rand+reset+2,verilator+seed+1 verilator+rand+reset+2,verilator+seed+2 \
  verilator+rand+reset+2,verilator+seed+3 verilator+rand+reset+1
BENCH_RANDOM_RUNS = $(foreach start,$(BENCH_RANDOM_STARTS),test=reset,$(start) test=workload,$(start))

BENCH_VERILATOR := $(BENCH_DIR)/verilator
BENCH_POPPY := $(BENCH_DIR)/poppy

# A run passes when the bench's last line is BENCH PASS, the simulator exits 0
# and no BENCH FAIL or error appears. Lines that start with "- " are the simulator's.
define bench_judge
status=0; \
for run in $(3); do \
  args="$(BENCH_RUN_ARGS) +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
  log=$(2)/$$run.log; \
  start=$$(date +%s.%N); \
  $(1) $$args > $$log 2>&1; code=$$?; \
  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
    printf 'PASS  %-56s %6.1f s\n' $$run $$seconds; \
  else \
    printf 'FAIL  %-56s %6.1f s  %s\n' $$run $$seconds "$$(grep -m 1 -E 'FAIL|ERROR|%Error|Assertion' $$log)"; status=1; \
  fi; \
done; \
exit $$status
endef

.PHONY: bench bench-random bench-build bench-four-state bench-clean

bench-build: $(BENCH_VERILATOR)/V$(BENCH_TOP)

$(BENCH_VERILATOR)/V$(BENCH_TOP): $(BENCH_TB) $(BENCH_RTL)
	mkdir -p $(BENCH_VERILATOR)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal --assert \
	  --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_VERILATOR) +incdir+rtl/common \
	  $(BENCH_TB) $(BENCH_RTL) > $(BENCH_VERILATOR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_VERILATOR)/build.log; exit 1; }

bench: $(BENCH_VERILATOR)/V$(BENCH_TOP)
	@$(call bench_judge,$(BENCH_VERILATOR)/V$(BENCH_TOP),$(BENCH_VERILATOR),$(BENCH_RUNS))

bench-random: $(BENCH_VERILATOR)/V$(BENCH_TOP)
	mkdir -p $(BENCH_VERILATOR)/random
	@$(call bench_judge,$(BENCH_VERILATOR)/V$(BENCH_TOP),$(BENCH_VERILATOR)/random,$(BENCH_RANDOM_RUNS))

$(BENCH_POPPY)/files.f: $(BENCH_TB) $(BENCH_RTL)
	mkdir -p $(BENCH_POPPY)
	printf '%s\n' +incdir+rtl/common $(BENCH_TB) $(BENCH_RTL) > $@

bench-four-state: $(BENCH_POPPY)/files.f
	@$(call bench_judge,poppy sim -f $(BENCH_POPPY)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps \
	  --seed $(BENCH_SEED) --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	  --cache $(BENCH_POPPY)/cache,$(BENCH_POPPY),$(BENCH_RUNS))

bench-clean:
	rm -rf $(BENCH_VERILATOR) $(BENCH_POPPY)

# PHASE CONVERSION
# The conversion unit against the model's table over all 65,536 phases.
PHASE_DIR ?= build/phase
PHASE_RTL := rtl/slice/aps_slice_phase.v rtl/slice/aps_cordic_shift.v rtl/slice/aps_saturate.v \
  rtl/common/aps_clock_gate.v models/ICGx1_ASAP7_75t_L.v

.PHONY: bench-phase

$(PHASE_DIR)/phase_table.hex: tests/phase_table.py model/aps_model.py
	mkdir -p $(PHASE_DIR)
	python3 tests/phase_table.py $@

$(PHASE_DIR)/verilator/Vphase_tb: tests/phase_tb.sv $(PHASE_RTL)
	mkdir -p $(PHASE_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal \
	  --top-module phase_tb -Mdir $(PHASE_DIR)/verilator tests/phase_tb.sv $(PHASE_RTL) \
	  > $(PHASE_DIR)/verilator/build.log 2>&1 || { tail -n 20 $(PHASE_DIR)/verilator/build.log; exit 1; }

bench-phase: $(PHASE_DIR)/verilator/Vphase_tb $(PHASE_DIR)/phase_table.hex
	@$(PHASE_DIR)/verilator/Vphase_tb +table=$(PHASE_DIR)/phase_table.hex > $(PHASE_DIR)/phase.log 2>&1; code=$$?; \
	last=$$(grep -v '^- ' $(PHASE_DIR)/phase.log | grep -v '^ *$$' | tail -n 1); \
	grep -m 5 'FAIL\|RUN' $(PHASE_DIR)/phase.log; \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS  phase"; else echo "FAIL  phase"; exit 1; fi
