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
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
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

# Activity of the final netlists

ACTIVITY_DIR ?= build/idlepower
ACTIVITY_NETLIST_rxq ?= build/pnr/rxq/results/asap7/rxq/base/6_final.v
ACTIVITY_NETLIST_rxq_slice ?= build/pnr/rxq_slice/results/asap7/rxq_slice/base/6_final.v
ACTIVITY_NETLIST_rxq_alloc ?= build/pnr/rxq_alloc/results/asap7/rxq_alloc/base/6_final.v
ACTIVITY_NETLISTS = $(strip $(foreach level,rxq rxq_slice rxq_alloc,$(ACTIVITY_NETLIST_$(level))))
ACTIVITY_SCOPE ?= rxq_tb.dut
ACTIVITY_KIT_CELLS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
ACTIVITY_CELLS = $(addprefix $(ACTIVITY_DIR)/cells/,primitives.v cells_R.v cells_L.v cells_SL.v)

# A level whose netlist variable is empty stays RTL. The RTL file of each
# module that a netlist defines is left out.
activity_modules = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(ACTIVITY_NETLISTS))
ACTIVITY_SOURCES = $(filter-out $(patsubst %,$(BENCH_RTL_DIR)/%.sv,$(activity_modules)),$(BENCH_RTL)) \
  $(ACTIVITY_NETLISTS) $(BENCH_SOURCES)

# Simulate in steps of 100 fs, because at the bench's 1 ps half of the
# 1.119 ns period rounds to 560 ps. Times given to the simulator are then
# in these steps.
ACTIVITY_SIM = $(POPPY) sim --top $(BENCH_TOP) --threads 4 --seed 1 -nospecify --timescale-override 1ns/100fs \
  --cache $(ACTIVITY_DIR)/sim_cache -f $(ACTIVITY_DIR)/sources.f
ACTIVITY_STEPS_PER_PS := 10

.PHONY: activity-sources
.PRECIOUS: $(ACTIVITY_DIR)/sim/%.log $(ACTIVITY_DIR)/sim/%.saif

$(ACTIVITY_CELLS) &: tools/cell_models.awk
	@mkdir -p $(dir $@)
	rm -f $(ACTIVITY_CELLS)
	awk -v directory=$(dir $@) -f $< $(wildcard $(ACTIVITY_KIT_CELLS)/asap7sc7p5t_*.v) $(ACTIVITY_KIT_CELLS)/empty.v
	@for file in $(ACTIVITY_CELLS); do test -s $$file || { echo "FAIL: no cell models in $$file"; exit 1; }; done

# Copy the sources and netlists, so that both runs of a test simulate the
# same files while the tree changes
activity-sources: $(ACTIVITY_CELLS)
	@test -n "$(ACTIVITY_NETLISTS)" || { echo "FAIL: no final netlist given"; exit 1; }
	@for netlist in $(ACTIVITY_NETLISTS); do \
	  test -s $$netlist || { echo "FAIL: final netlist $$netlist not found"; exit 1; }; \
	  echo "activity: netlist $$netlist"; \
	done
	@rm -rf $(ACTIVITY_DIR)/sources
	@for file in $(ACTIVITY_SOURCES); do \
	  mkdir -p $(ACTIVITY_DIR)/sources/$$(dirname $$file) && cp $$file $(ACTIVITY_DIR)/sources/$$file || exit 1; \
	done
	@printf '%s\n' $(ACTIVITY_CELLS) $(addprefix $(ACTIVITY_DIR)/sources/,$(ACTIVITY_SOURCES)) > $(ACTIVITY_DIR)/sources.f

# Run the bench on the netlists once, and keep the log only if it passes
$(ACTIVITY_DIR)/sim/%.log: activity-sources
	@mkdir -p $(dir $@)
	@echo "activity: +test=$* on the netlists"
	@$(ACTIVITY_SIM) +test=$* +seed=1 +period_ns=$(BENCH_PERIOD) > $@.run 2> $@.err; code=$$?; \
	  if [ $$code -ne 0 ] || [ "$$(tail -n 1 $@.run)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $@.run; then \
	    echo "FAIL: +test=$* on the netlists (exit $$code): $$(grep -h -m1 -E 'BENCH FAIL|ERROR|error' $@.run $@.err)"; exit 1; fi
	@mv $@.run $@

# Record the activity over the window alone: from its start to its end,
# where the run is cut off. The window file holds both times in ps. Dots
# and dollars in instance names are then unescaped, because the power tool
# reads them so.
$(ACTIVITY_DIR)/sim/%.saif: $(ACTIVITY_DIR)/sim/%.window
	@echo "activity: +test=$* from $$(cut -d' ' -f1 $<) ps to $$(cut -d' ' -f2 $<) ps under $(ACTIVITY_SCOPE)"
	@read start end < $<; \
	  $(ACTIVITY_SIM) +test=$* +seed=1 +period_ns=$(BENCH_PERIOD) --activity $@.raw --activity-scope $(ACTIVITY_SCOPE) \
	    --activity-from $$((start * $(ACTIVITY_STEPS_PER_PS))) -timeout $$((end * $(ACTIVITY_STEPS_PER_PS))) \
	    --status $(@:.saif=.status) --status-ended > $(@:.saif=_window.log) 2> $(@:.saif=_window.err); \
	  if ! grep -q '^timeout ' $(@:.saif=.status) || grep -q -E 'BENCH FAIL|ERROR' $(@:.saif=_window.log); then \
	    echo "FAIL: +test=$* did not run to the end of its window: $$(tr '\n' ' ' < $(@:.saif=.status))"; exit 1; fi
	@sed 's/\\\([.$$]\)/\1/g' $@.raw > $@
	@rm $@.raw
