# Testbench simulation

BENCH_DIR ?= build/tb
BENCH_PERIOD ?= 1.119
BENCH_TOP = rxq_tb
# RTL folder, which a patched copy can replace
BENCH_RTL_DIR ?= rtl
BENCH_RTL = $(BENCH_RTL_DIR)/rxq_pkg.sv $(filter-out $(BENCH_RTL_DIR)/rxq_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv))) \
  macros/fakeregfile_128x64.sv
BENCH_SOURCES = model/rxq_model_pkg.sv tb/rxq_tb.sv
BENCH_CELLS = $(BENCH_DIR)/ICGx1_ASAP7_75t_L.sv

# Runs as test or test:seed, the sign-off runs and reset_both with a second seed
BENCH_RUNS ?= workload idle head full stall storm pops reset_core reset_ring reset_both reset_both:2 mix
BENCH_SECONDS ?= 40

VERILATOR ?= verilator
POPPY ?= poppy

# A run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL
# The runs together must stay under BENCH_SECONDS, because gate simulation and mutants repeat them.
define bench_run
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; total=0; for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=1; case $$run in *:*) seed=$${run##*:};; esac; \
	  log=$(BENCH_DIR)/logs/$(1)_$${test}_$${seed}.log; \
	  start=$$EPOCHREALTIME; \
	  $(2) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }"); \
	  total=$$(awk "BEGIN { printf \"%.1f\", $$total + $$seconds }"); \
	  last=$$(tail -n 1 $$log); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict="FAIL (exit $$code): $$(grep -m1 -E 'BENCH FAIL|ERROR|Error' $$log)"; status=1; fi; \
	  echo "$(1): +test=$$test +seed=$$seed, $$seconds s, $$verdict"; \
	done; \
	echo "$(1): $(words $(BENCH_RUNS)) runs in $$total s, limit $(BENCH_SECONDS) s"; \
	if awk "BEGIN { exit !($$total >= $(BENCH_SECONDS)) }"; then echo "$(1): FAIL, runs took $$total s"; status=1; fi; \
	exit $$status
endef

.PHONY: bench bench-random bench-sim bench-sim-random

# Clock gate cell for bench runs only; the kit's own cell is used at sign-off
$(BENCH_CELLS):
	@mkdir -p $(dir $@)
	@printf '%s\n' '// Clock gate cell for bench runs' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable;' '  always_latch' '    if (!CLK)' '      enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' 'endmodule' > $@

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CELLS)
	$(VERILATOR) --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) -Mdir $(dir $@) \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES)

$(BENCH_DIR)/random/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CELLS)
	$(VERILATOR) --binary --timing -Wno-fatal -j 4 --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  -Mdir $(dir $@) $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES)

# Quiet the simulator's closing report, so the verdict is the last line
bench: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	$(call bench_run,verilator,$< +verilator+quiet)

bench-random: $(BENCH_DIR)/random/V$(BENCH_TOP)
	$(call bench_run,random,$< +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$$seed)

bench-sim: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CELLS)
	$(call bench_run,sim,$(POPPY) sim --top $(BENCH_TOP) --threads 4 --seed $$seed --cache $(BENCH_DIR)/sim_cache \
	  $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES))

bench-sim-random: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CELLS)
	$(call bench_run,sim_random,$(POPPY) sim --top $(BENCH_TOP) --threads 4 --seed $$seed --two-state=random:$$seed \
	  --two-state-module rxq --cache $(BENCH_DIR)/sim_cache $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES))
