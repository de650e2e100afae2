# Project checks

# The top is read in the outline that TOP_OUTLINE names, and every outline
# but the base one writes to a folder of its own.
TOP_OUTLINE    ?= base
SCRIPTS_OUT    := $(or $(BUILD),build)/scripts$(if $(filter-out base,$(TOP_OUTLINE)),/$(TOP_OUTLINE))
SCRIPTS_PNR    := $(or $(BUILD),build)/pnr
SCRIPTS_SYNTH  := $(or $(BUILD),build)/synth
SCRIPTS_LEVELS := rxq_slice rxq_alloc rxq
SCRIPTS_EXE    ?= openroad -exit -no_init -threads 4
FLOW_HOME      ?= /opt/orfs/flow

# Take the database named in DATABASE_<level>, else the newest DEF that the
# layout flow wrote for the level, else its newest ODB, else the synthesized
# netlist. A stage that failed is passed over.
pnr_results_of = $(SCRIPTS_PNR)/$(1)/results/asap7/$(1)/$(if $(filter rxq,$(1)),$(TOP_OUTLINE),base)
newest         = $(firstword $(shell ls -t $(1) 2>/dev/null | grep -v -- -failed))
database_of    = $(or $(DATABASE_$(1)),$(call newest,$(call pnr_results_of,$(1))/*.def),$(call newest,$(call pnr_results_of,$(1))/*.odb),$(wildcard $(SCRIPTS_SYNTH)/$(1)/netlist.v))

# The top needs the partitions' abstracts to read its own database.
partition_lefs = $(foreach partition,rxq_slice rxq_alloc,-lef $(call pnr_results_of,$(partition))/$(partition).lef)
lefs_of        = $(if $(filter rxq,$(1)),$(partition_lefs))

# Activity scopes in the testbench
ACTIVITY_SCOPE_rxq       ?= rxq_tb/dut
ACTIVITY_SCOPE_rxq_slice ?= rxq_tb/dut/u_slice0
ACTIVITY_SCOPE_rxq_alloc ?= rxq_tb/dut/u_alloc

.PHONY: vt-share leakage idle-power $(addprefix leakage-,$(SCRIPTS_LEVELS)) $(addprefix idle-power-,$(SCRIPTS_LEVELS))

# Count the Vt flavours of every level together, so that the whole block
# is judged with its four slices.
vt-share:
	@mkdir -p $(SCRIPTS_OUT)
	@$(foreach level,$(SCRIPTS_LEVELS),test -n "$(call database_of,$(level))" || { echo "FAIL: no database of $(level) under $(SCRIPTS_PNR)/$(level) or $(SCRIPTS_SYNTH)/$(level)"; exit 1; };)
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) \
	  VT_SHARE_ARGS="$(foreach level,$(SCRIPTS_LEVELS),-level $(level) $(call database_of,$(level))) $(partition_lefs)" \
	  $(SCRIPTS_EXE) scripts/vt_share.tcl 2>&1 | tee $(SCRIPTS_OUT)/vt_share.log

# Partition outlines at the utilisation targets, derived from the routed
# partitions of a release (OUTLINE_PNR, a layout folder of its build), for
# the plan's section on the partition outlines. The script fails when the
# geometry does not hold the outlines it derives.
OUTLINE_PNR ?= $(SCRIPTS_PNR)
OUTLINE_RELEASE ?= release 1.0
.PHONY: outline
outline:
	python3 scripts/outline.py --pnr $(OUTLINE_PNR) --release "$(OUTLINE_RELEASE)" --flow flow --out doc/outline_table.rst

# Leakage at SS and TT of each level, from the activity file in
# LEAKAGE_ACTIVITY_<level> if one is given
leakage: $(addprefix leakage-,$(SCRIPTS_LEVELS))
	@echo "leakage of the whole block, with four slices"
	@set -o pipefail; awk -v levels="$(SCRIPTS_LEVELS)" -v limit=8 ' \
	  $$1 == "LEAKAGE" || $$1 == "POWER" { sum[$$1 " " $$3] += ($$2 == "rxq_slice" ? 4 : 1) * $$4; seen[$$2 " " $$1 " " $$3] = 1 } \
	  END { count = split(levels, names, " "); \
	    for (i = 1; i <= count; i++) for (j = 0; j < 4; j++) { key = names[i] " " (j < 2 ? "LEAKAGE" : "POWER") " " (j % 2 ? "tt" : "ss"); \
	      if (!(key in seen)) { print "FAIL: no " key " line"; exit 1 } } \
	    for (j = 0; j < 4; j++) { key = (j < 2 ? "LEAKAGE" : "POWER") " " (j % 2 ? "tt" : "ss"); split(key, part, " "); \
	      printf "%s overall %s %.4f\n", part[1], part[2], sum[key] } \
	    share = 100 * sum["LEAKAGE ss"] / sum["POWER ss"]; printf "LEAKAGE_SHARE overall ss %.2f\n", share; \
	    if (share > limit) { printf "FAIL: leakage at SS is %.2f%% of full-load power, over %d%%\n", share, limit; exit 1 } }' \
	  $(foreach level,$(SCRIPTS_LEVELS),$(SCRIPTS_OUT)/$(level)/leakage.log) | tee $(SCRIPTS_OUT)/leakage_overall.log

$(addprefix leakage-,$(SCRIPTS_LEVELS)): leakage-%:
	@mkdir -p $(SCRIPTS_OUT)/$*
	@test -n "$(call database_of,$*)" || { echo "FAIL: no database of $* under $(SCRIPTS_PNR)/$* or $(SCRIPTS_SYNTH)/$*"; exit 1; }
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) \
	  LEAKAGE_ARGS="-level $* -design $(call database_of,$*) $(call lefs_of,$*) -sdc constraints/$*_func.sdc \
	    $(if $(LEAKAGE_ACTIVITY_$*),-activity $(LEAKAGE_ACTIVITY_$*) -scope $(ACTIVITY_SCOPE_$*)) -out $(SCRIPTS_OUT)/$*" \
	  $(SCRIPTS_EXE) scripts/leakage.tcl 2>&1 | tee $(SCRIPTS_OUT)/$*/leakage.log

# Idle against full-load power of each level, from the idle run and the
# sustained workload of the testbench (IDLE_ACTIVITY, FULL_ACTIVITY), with
# more options of the script in IDLE_POWER_ARGS
idle-power: $(addprefix idle-power-,$(SCRIPTS_LEVELS))

$(addprefix idle-power-,$(SCRIPTS_LEVELS)): idle-power-%:
	@mkdir -p $(SCRIPTS_OUT)/$*
	@test -n "$(IDLE_ACTIVITY)" -a -n "$(FULL_ACTIVITY)" || { echo "FAIL: idle power needs IDLE_ACTIVITY and FULL_ACTIVITY"; exit 1; }
	@test -n "$(call database_of,$*)" || { echo "FAIL: no database of $* under $(SCRIPTS_PNR)/$* or $(SCRIPTS_SYNTH)/$*"; exit 1; }
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) \
	  LEAKAGE_ARGS="-level $* -design $(call database_of,$*) $(call lefs_of,$*) -sdc constraints/$*_func.sdc \
	    -idle $(IDLE_ACTIVITY) -full $(FULL_ACTIVITY) -scope $(ACTIVITY_SCOPE_$*) -out $(SCRIPTS_OUT)/$*/idle $(IDLE_POWER_ARGS)" \
	  $(SCRIPTS_EXE) scripts/leakage.tcl 2>&1 | tee $(SCRIPTS_OUT)/$*/idle_power.log

# Idle against full load from the final netlists. The bench runs on the
# netlists in ACTIVITY_NETLIST_<level> (see tools/sim.mk), and each level
# is measured on the layout and parasitics written beside its netlist.
# Note that the top is measured on its own cells alone.
ACTIVITY_RUNS            := idle workload
ACTIVITY_FIGURE_idle     := idle
ACTIVITY_FIGURE_workload := steady
IDLE_POWER_OUT           := $(ACTIVITY_DIR)/power
IDLE_POWER_INSTANCES     := rxq rxq_alloc:u_alloc rxq_slice:u_slice0 rxq_slice:u_slice1 rxq_slice:u_slice2 rxq_slice:u_slice3
ACTIVITY_DEF_rxq         ?= $(ACTIVITY_NETLIST_rxq:.v=.def)
ACTIVITY_DEF_rxq_slice   ?= $(ACTIVITY_NETLIST_rxq_slice:.v=.def)
ACTIVITY_DEF_rxq_alloc   ?= $(ACTIVITY_NETLIST_rxq_alloc:.v=.def)
ACTIVITY_SPEF_rxq        ?= $(ACTIVITY_NETLIST_rxq:.v=.spef)
ACTIVITY_SPEF_rxq_slice  ?= $(ACTIVITY_NETLIST_rxq_slice:.v=.spef)
ACTIVITY_SPEF_rxq_alloc  ?= $(ACTIVITY_NETLIST_rxq_alloc:.v=.spef)
ACTIVITY_LAYOUTS         := $(ACTIVITY_DIR)/layouts
ACTIVITY_LAYOUT_FILES     = $(foreach level,rxq rxq_slice rxq_alloc,$(ACTIVITY_DEF_$(level)) $(ACTIVITY_SPEF_$(level))) \
  $(foreach partition,rxq_slice rxq_alloc,$(call pnr_results_of,$(partition))/$(partition).lef)

.PHONY: idle-power-run activity-layouts $(addprefix activity-check-,$(ACTIVITY_RUNS))
.PRECIOUS: $(ACTIVITY_DIR)/sim/%.window

# Copy the layouts, parasitics and abstracts just after the netlists, and
# check that no netlist changed in between, so that power is read from the
# layouts that were simulated while the flow writes new ones
activity-layouts: activity-sources
	@rm -rf $(ACTIVITY_LAYOUTS)
	@for file in $(ACTIVITY_LAYOUT_FILES); do \
	  test -s $$file || { echo "FAIL: $$file not found"; exit 1; }; \
	  mkdir -p $(ACTIVITY_LAYOUTS)/$$(dirname $$file) && cp $$file $(ACTIVITY_LAYOUTS)/$$file || exit 1; \
	done
	@for netlist in $(ACTIVITY_NETLISTS); do \
	  cmp -s $$netlist $(ACTIVITY_DIR)/sources/$$netlist || { echo "FAIL: $$netlist changed while it was copied"; exit 1; }; \
	done

# Take the window from the FIGURE lines of the plain run, in ps
$(ACTIVITY_DIR)/sim/%.window: $(ACTIVITY_DIR)/sim/%.log
	@awk -v name=$(ACTIVITY_FIGURE_$*) ' \
	  $$1 == "FIGURE" && $$2 == name "_start_ns" { start = $$3 } \
	  $$1 == "FIGURE" && $$2 == name "_end_ns" { end = $$3 } \
	  END { if (start == "" || end == "" || end <= start) { print "FAIL: no " name " window in $<" > "/dev/stderr"; exit 1 } \
	    printf "%d %d\n", 1000 * start, 1000 * end }' $< > $@ || { rm -f $@; exit 1; }

# Check that the activity run repeats the plain run up to its cut, covers
# the window and has clk toggling at the bench's period
$(addprefix activity-check-,$(ACTIVITY_RUNS)): activity-check-%: $(ACTIVITY_DIR)/sim/%.saif
	@lines=$$(wc -l < $(ACTIVITY_DIR)/sim/$*_window.log); \
	  test $$lines -gt 0 && head -n $$lines $(ACTIVITY_DIR)/sim/$*.log | cmp -s - $(ACTIVITY_DIR)/sim/$*_window.log || \
	    { echo "FAIL: the activity run of $* departs from its plain run (see $(ACTIVITY_DIR)/sim/$*_window.log)"; exit 1; }
	@read start end < $(ACTIVITY_DIR)/sim/$*.window; \
	  awk -v start=$$start -v end=$$end -v period=$$(awk "BEGIN { print 1000 * $(BENCH_PERIOD) }") ' \
	    /^\(TIMESCALE / { scale = $$2 * ($$3 ~ /^fs/ ? 0.001 : $$3 ~ /^ns/ ? 1000 : 1) } \
	    /^\(DURATION / { duration = $$2 * scale } \
	    /^\(clk \(/ { toggles = $$(NF) + 0; exit } \
	    END { if (duration < end - start - period || duration > end - start) { \
	        printf "FAIL: $< lasts %d ps, the window %d ps\n", duration, end - start; exit 1 } \
	      expected = 2 * duration / period; \
	      if (toggles < expected - 2 || toggles > expected + 2) { \
	        printf "FAIL: clk toggles %d times in $<, %d at %d ps\n", toggles, expected, period; exit 1 } \
	      printf "activity: $< covers %d ps, clk toggles %d times at %d ps\n", duration, toggles, period }' $<

# Measure every instance, and sum the block with its four slices. The
# ratio is of total standard-cell power, leakage included, as the limit
# is set on standard-cell power. The limits hold for the block, so each
# instance only reports its share, and the sum is judged: idle power at
# most 15% of full load at SS and TT, leakage at most 8% at SS. A check
# that could not run leaves no figures and fails the sum.
idle_power_level    = $(firstword $(subst :, ,$(1)))
idle_power_instance = $(or $(word 2,$(subst :, ,$(1))),$(1))
idle_power_scope    = rxq_tb/dut$(if $(word 2,$(subst :, ,$(1))),/$(word 2,$(subst :, ,$(1))))

# Another outline's top is simulated from its own final netlist, with its
# activity and power under ACTIVITY_DIR/OUTLINE. The simulation's rules
# take their folder when make reads them, so make starts again with it.
IDLE_POWER_OUTLINE_DIR :=
ifneq ($(TOP_OUTLINE),base)
ifeq ($(origin ACTIVITY_NETLIST_rxq),file)
ACTIVITY_NETLIST_rxq := $(call pnr_results_of,rxq)/6_final.v
endif
ifeq ($(origin ACTIVITY_DIR),file)
IDLE_POWER_OUTLINE_DIR := $(ACTIVITY_DIR)/$(TOP_OUTLINE)
endif
endif

ifneq ($(IDLE_POWER_OUTLINE_DIR),)
idle-power-run:
	@echo "idle power of the $(TOP_OUTLINE) outline in $(IDLE_POWER_OUTLINE_DIR)"
	@$(MAKE) --no-print-directory idle-power-run ACTIVITY_DIR=$(IDLE_POWER_OUTLINE_DIR)
else
idle-power-run: activity-layouts $(addprefix activity-check-,$(ACTIVITY_RUNS))
	@mkdir -p $(IDLE_POWER_OUT)
	@status=0; \
	$(foreach entry,$(IDLE_POWER_INSTANCES),\
	  echo "idle power of $(call idle_power_instance,$(entry)) ($(call idle_power_level,$(entry)))"; \
	  $(MAKE) --no-print-directory idle-power-$(call idle_power_level,$(entry)) \
	    IDLE_ACTIVITY=$(ACTIVITY_DIR)/sim/idle.saif FULL_ACTIVITY=$(ACTIVITY_DIR)/sim/workload.saif \
	    ACTIVITY_SCOPE_$(call idle_power_level,$(entry))=$(call idle_power_scope,$(entry)) \
	    SCRIPTS_OUT=$(IDLE_POWER_OUT)/$(call idle_power_instance,$(entry)) \
	    SCRIPTS_PNR=$(ACTIVITY_LAYOUTS)/$(SCRIPTS_PNR) \
	    DATABASE_$(call idle_power_level,$(entry))=$(ACTIVITY_LAYOUTS)/$(ACTIVITY_DEF_$(call idle_power_level,$(entry))) \
	    IDLE_POWER_ARGS="-spef $(ACTIVITY_LAYOUTS)/$(ACTIVITY_SPEF_$(call idle_power_level,$(entry))) \
	      -period_ns $(BENCH_PERIOD) -min_annotation 100 -judge 0" \
	    > $(IDLE_POWER_OUT)/$(call idle_power_instance,$(entry)).log 2>&1 || status=1; \
	  grep -E '^(FAIL|PASS|LEAKAGE|POWER|IDLE_RATIO|LEAKAGE_SHARE)' $(IDLE_POWER_OUT)/$(call idle_power_instance,$(entry)).log;) \
	set -o pipefail; awk -v limit=15 -v instances="$(foreach entry,$(IDLE_POWER_INSTANCES),$(call idle_power_instance,$(entry)))" ' \
	  FNR == 1 { name = FILENAME; sub(/.*\//, "", name); sub(/\.log$$/, "", name) } \
	  $$1 == "POWER" || $$1 == "POWER_IDLE" || $$1 == "LEAKAGE" || $$1 == "LEAKAGE_IDLE" { value[name, $$1, $$3] = $$4; seen[name, $$1, $$3] = 1 } \
	  END { count = split(instances, names, " "); split("POWER POWER_IDLE LEAKAGE LEAKAGE_IDLE", keys, " "); failed = 0; \
	    printf "%-10s %-6s %10s %10s %8s %12s %12s %12s\n", "instance", "corner", "full mW", "idle mW", "ratio %", "leak full mW", "leak idle mW", "dynamic %"; \
	    for (c = 1; c <= 2; c++) { corner = (c == 1 ? "ss" : "tt"); \
	      for (k = 1; k <= 4; k++) sum[keys[k]] = 0; \
	      for (i = 1; i <= count; i++) { \
	        for (k = 1; k <= 4; k++) { if (!((names[i], keys[k], corner) in seen)) { printf "FAIL: no %s %s figure of %s\n", keys[k], corner, names[i]; exit 1 } \
	          sum[keys[k]] += value[names[i], keys[k], corner] } \
	        row(names[i], corner, value[names[i], "POWER", corner], value[names[i], "POWER_IDLE", corner], \
	          value[names[i], "LEAKAGE", corner], value[names[i], "LEAKAGE_IDLE", corner]) } \
	      ratio = row("overall", corner, sum["POWER"], sum["POWER_IDLE"], sum["LEAKAGE"], sum["LEAKAGE_IDLE"]); \
	      printf "IDLE_RATIO overall %s %.2f\n", corner, ratio; \
	      if (corner == "ss") { share = 100 * sum["LEAKAGE"] / sum["POWER"]; printf "LEAKAGE_SHARE overall ss %.2f\n", share; \
	        if (share > 8) { printf "FAIL: leakage of the block at SS is %.2f%% of full load, over 8%%\n", share; failed = 1 } } \
	      if (ratio > limit) { printf "FAIL: idle power of the block at %s is %.2f%% of full load, over %d%%\n", toupper(corner), ratio, limit; failed = 1 } } \
	    exit failed } \
	  function row(name, corner, full, idle, leak_full, leak_idle,   ratio) { ratio = 100 * idle / full; \
	    printf "%-10s %-6s %10.4f %10.4f %8.2f %12.4f %12.4f %12.2f\n", name, corner, full, idle, ratio, leak_full, leak_idle, \
	      100 * (idle - leak_idle) / (full - leak_full); return ratio }' \
	  $(foreach entry,$(IDLE_POWER_INSTANCES),$(IDLE_POWER_OUT)/$(call idle_power_instance,$(entry)).log) \
	  | tee $(IDLE_POWER_OUT)/idle_power_overall.log || status=1; \
	exit $$status
endif

# Run each check on its bad input in tests/cases. A case passes only when
# the check fails with the message that the input provokes.
SCRIPT_CASES := vt-share-slvt-heavy vt-share-missing-netlist leakage-slvt-buffers leakage-missing-activity leakage-wrong-scope idle-ungated-bank \
  idle-partial-activity idle-other-period idle-partial-parasitics scan-unbalanced floorplan-slice-bad

case_args_vt-share-slvt-heavy  := VT_SHARE_ARGS="-level slvt_heavy tests/cases/vt_share_slvt_heavy.v"
case_script_vt-share-slvt-heavy := scripts/vt_share.tcl
case_expect_vt-share-slvt-heavy := FAIL: slvt_heavy SLVT share .* is over

case_args_vt-share-missing-netlist  := VT_SHARE_ARGS="-level missing tests/cases/missing_netlist.v"
case_script_vt-share-missing-netlist := scripts/vt_share.tcl
case_expect_vt-share-missing-netlist := FAIL: missing: .* not found

case_args_leakage-slvt-buffers  := LEAKAGE_ARGS="-level leaky_buffers -design tests/cases/leakage_slvt_buffers.v -out $(SCRIPTS_OUT)/cases/leaky_buffers"
case_script_leakage-slvt-buffers := scripts/leakage.tcl
case_expect_leakage-slvt-buffers := FAIL: leaky_buffers leakage at SS is .* over

case_args_leakage-missing-activity  := LEAKAGE_ARGS="-level ungated_bank -design tests/cases/idle_ungated_bank.v \
  -activity tests/cases/missing_activity.vcd -out $(SCRIPTS_OUT)/cases/missing_activity"
case_script_leakage-missing-activity := scripts/leakage.tcl
case_expect_leakage-missing-activity := FAIL: ungated_bank: .* not found

case_args_leakage-wrong-scope  := LEAKAGE_ARGS="-level ungated_bank -design tests/cases/idle_ungated_bank.v \
  -activity tests/cases/idle_ungated_bank_full.vcd -scope tb/missing -out $(SCRIPTS_OUT)/cases/wrong_scope"
case_script_leakage-wrong-scope := scripts/leakage.tcl
case_expect_leakage-wrong-scope := FAIL: ungated_bank: .* annotates no pin

case_args_idle-ungated-bank  := LEAKAGE_ARGS="-level ungated_bank -design tests/cases/idle_ungated_bank.v \
  -full tests/cases/idle_ungated_bank_full.vcd -idle tests/cases/idle_ungated_bank_idle.vcd -scope tb/dut -out $(SCRIPTS_OUT)/cases/ungated_bank"
case_script_idle-ungated-bank := scripts/leakage.tcl
case_expect_idle-ungated-bank := FAIL: ungated_bank idle power at SS is .* over

case_args_idle-partial-activity  := LEAKAGE_ARGS="-level ungated_bank -design tests/cases/idle_ungated_bank.v \
  -full tests/cases/idle_ungated_bank_full.vcd -idle tests/cases/idle_ungated_bank_idle.vcd -scope tb/dut -min_annotation 100 \
  -out $(SCRIPTS_OUT)/cases/partial_activity"
case_script_idle-partial-activity := scripts/leakage.tcl
case_expect_idle-partial-activity := FAIL: ungated_bank: .* annotates .* of pins, at least 100.00% needed

case_args_idle-other-period  := LEAKAGE_ARGS="-level ungated_bank -design tests/cases/idle_ungated_bank.v \
  -full tests/cases/idle_ungated_bank_full.vcd -idle tests/cases/idle_ungated_bank_idle.vcd -scope tb/dut -period_ns 1.0 \
  -out $(SCRIPTS_OUT)/cases/other_period"
case_script_idle-other-period := scripts/leakage.tcl
case_expect_idle-other-period := FAIL: ungated_bank: activity simulated at 1.0000 ns, the constraints give clk 1.1190 ns

case_args_idle-partial-parasitics  := LEAKAGE_ARGS="-level ungated_bank -design tests/cases/idle_ungated_bank.v \
  -full tests/cases/idle_ungated_bank_full.vcd -idle tests/cases/idle_ungated_bank_idle.vcd -scope tb/dut \
  -spef tests/cases/idle_ungated_bank_clock.spef -out $(SCRIPTS_OUT)/cases/partial_parasitics"
case_script_idle-partial-parasitics := scripts/leakage.tcl
case_expect_idle-partial-parasitics := FAIL: ungated_bank: .* leaves [0-9]* drivers without parasitics

# Every chain of this case shifts intact, and only the balance check fails.
case_command_scan-unbalanced := python3 scripts/scan_shift.py --level scan_unbalanced --netlist tests/cases/scan_unbalanced.v \
  --threads 4 --out $(SCRIPTS_OUT)/cases/scan_unbalanced
case_expect_scan-unbalanced := FAIL: scan_unbalanced chain 0 holds 4 flops, over 1.2 x 6 / 3 = 2.4

case_command_floorplan-slice-bad := python3 scripts/check_floorplan.py --pnr $(SCRIPTS_PNR) --flow flow \
  --def tests/cases/check_floorplan/slice_bad.def rxq_slice
case_expect_floorplan-slice-bad := FAIL rxq_slice: chain 1 from scan_in\[1\] reaches no scan flop

# A south pin at x = 339.6 um lies in the east strip, which starts at the
# reduced outline's edge (339.552 um), west of 95% of the die (339.811 um).
SCRIPT_CASES += floorplan-top-strip-pin
case_command_floorplan-top-strip-pin := python3 scripts/check_floorplan.py --pnr $(SCRIPTS_PNR) --flow flow \
  --def tests/cases/check_floorplan/top_strip_pin.def rxq
case_expect_floorplan-top-strip-pin := FAIL rxq: pin scan_out\[39\] is in the east strip

# Pin files: a pin on another layer in the abstract than in the layout, a
# north pin moved, two east pins swapped, and a north pin in the strip
SCRIPT_CASES += pin-file-wrong-layer pin-compare-moved pin-compare-east-order pin-compare-strip

case_command_pin-file-wrong-layer := python3 scripts/pin_file.py --def tests/cases/pins/small.def \
  --lef tests/cases/pins/small_wrong_layer.lef --outline small --out $(SCRIPTS_OUT)/cases/small_pins.csv
case_expect_pin-file-wrong-layer := FAIL: small pin rx_valid is M4 .* in the layout and M5 .* in the abstract

case_command_pin-compare-moved := python3 scripts/pin_compare.py tests/cases/pins/base.csv tests/cases/pins/reduced_moved.csv
case_expect_pin-compare-moved := FAIL: north pin core_data\[2047\] moved

case_command_pin-compare-east-order := python3 scripts/pin_compare.py tests/cases/pins/base.csv tests/cases/pins/reduced_east_order.csv
case_expect_pin-compare-east-order := FAIL: east pins change order at position 1

case_command_pin-compare-strip := python3 scripts/pin_compare.py tests/cases/pins/base_strip.csv tests/cases/pins/reduced_strip.csv
case_expect_pin-compare-strip := FAIL: north pin core_data\[2046\] lies in the strip in the base outline

# A built pin file against its release, with a north pin one M3 track east
# and a west pin on M6. Both cases run the same comparison, one for each
# difference that it must list.
SCRIPT_CASES += pin-released-moved pin-released-layer

case_command_pin-released-moved := python3 scripts/pin_compare.py --released tests/cases/pins/released_base.csv \
  tests/cases/pins/base_changed.csv
case_expect_pin-released-moved := FAIL: pin core_data\[2047\] x_um is 314.937, released 314.901

case_command_pin-released-layer := $(case_command_pin-released-moved)
case_expect_pin-released-layer := FAIL: pin rx_ready layer is M6, released M4

# Five worst setup and hold paths of every configuration's sign-off run,
# from the runs in WORST_PATHS_SIGNOFF. A table is kept only when every
# report of the run was read.
WORST_PATHS_CONFIGS := rxq_slice rxq_alloc rxq rxq_reduced
WORST_PATHS_SIGNOFF ?= $(or $(BUILD),build)/signoff
WORST_PATHS_OUT     ?= runs/release

.PHONY: worst-paths $(addprefix worst-paths-,$(WORST_PATHS_CONFIGS))
worst-paths: $(addprefix worst-paths-,$(WORST_PATHS_CONFIGS))

$(addprefix worst-paths-,$(WORST_PATHS_CONFIGS)): worst-paths-%:
	@mkdir -p $(WORST_PATHS_OUT)
	@echo "worst paths of $* from $(WORST_PATHS_SIGNOFF)/$*"
	@python3 scripts/worst_paths.py --config $* $(WORST_PATHS_SIGNOFF)/$* > $(WORST_PATHS_OUT)/$*_paths.txt.new || \
	  { cat $(WORST_PATHS_OUT)/$*_paths.txt.new; rm -f $(WORST_PATHS_OUT)/$*_paths.txt.new; exit 1; }
	@mv $(WORST_PATHS_OUT)/$*_paths.txt.new $(WORST_PATHS_OUT)/$*_paths.txt
	@cat $(WORST_PATHS_OUT)/$*_paths.txt

# Worst paths cases: a garbled slack line and a missing corner must fail,
# and a small run with fewer than five paths in each corner must give the
# expected table.
SCRIPT_CASES += paths-garbled-slack paths-missing-report

case_command_paths-garbled-slack := python3 scripts/worst_paths.py --config garbled_slack --modes func --corners SS,FF \
  tests/cases/paths/garbled_slack
case_expect_paths-garbled-slack := FAIL: tests/cases/paths/garbled_slack/timing/func/FF/setup.rpt:[0-9]*: slack line not understood

case_command_paths-missing-report := python3 scripts/worst_paths.py --config garbled_slack --modes func --corners SS,TT \
  tests/cases/paths/garbled_slack
case_expect_paths-missing-report := FAIL: tests/cases/paths/garbled_slack/timing/func/TT/setup.rpt not found

.PHONY: paths-cases-good
script-cases: paths-cases-good
paths-cases-good:
	@mkdir -p $(SCRIPTS_OUT)/cases
	@echo "case worst paths of a small run: expecting a pass"
	python3 scripts/worst_paths.py --config small --modes func,shift --corners SS,FF tests/cases/paths/small \
	  > $(SCRIPTS_OUT)/cases/paths_small.txt
	diff tests/cases/paths/small_paths.txt $(SCRIPTS_OUT)/cases/paths_small.txt

# Run the same scripts on good inputs, which must pass.
.PHONY: pin-cases-good
script-cases: pin-cases-good
pin-cases-good:
	@mkdir -p $(SCRIPTS_OUT)/cases
	@echo "case pin files: expecting a pass"
	python3 scripts/pin_file.py --def tests/cases/pins/small.def --lef tests/cases/pins/small.lef \
	  --outline small --out $(SCRIPTS_OUT)/cases/small_pins.csv
	python3 scripts/pin_compare.py tests/cases/pins/base.csv tests/cases/pins/reduced.csv
	python3 scripts/pin_compare.py --released tests/cases/pins/released_base.csv tests/cases/pins/base.csv

# Spare-cell cases on a copy of the slice's final layout: one island taken
# out, and one spare input moved onto a signal net, must each fail.
SCRIPT_CASES += spares-island-removed spares-input-on-signal
spare_case = python3 scripts/spare_case.py --def $(call results_of,rxq_slice)/6_final.def --case $(1) \
  --out $(SCRIPTS_OUT)/cases/spares_$(1).def && \
  python3 scripts/check_spares.py --def $(SCRIPTS_OUT)/cases/spares_$(1).def --flow $(FLOW_DIR) --level rxq_slice

case_command_spares-island-removed := $(call spare_case,island-removed)
case_expect_spares-island-removed := FAIL: rxq_slice: 34 islands, the plan gives 35

case_command_spares-input-on-signal := $(call spare_case,input-on-signal)
case_expect_spares-input-on-signal := FAIL: rxq_slice: spare input spare_001_compare_0/A is on

.PHONY: script-cases $(addprefix case-,$(SCRIPT_CASES))
script-cases: $(addprefix case-,$(SCRIPT_CASES))

$(addprefix case-,$(SCRIPT_CASES)): case-%:
	@mkdir -p $(SCRIPTS_OUT)/cases
	@echo "case $*: expecting a failure"
	@FLOW_HOME=$(FLOW_HOME) $(case_args_$*) $(or $(case_command_$*),$(SCRIPTS_EXE) $(case_script_$*)) > $(SCRIPTS_OUT)/cases/$*.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS|SLVT_SHARE|LEAKAGE|POWER|IDLE_RATIO|SCAN_)' $(SCRIPTS_OUT)/cases/$*.log; \
	  if [ $$status -ne 1 ]; then echo "case $*: check exited $$status, not 1"; exit 1; fi; \
	  if ! grep -q -E '^$(case_expect_$*)' $(SCRIPTS_OUT)/cases/$*.log; then echo "case $*: expected failure not seen"; exit 1; fi; \
	  echo "case $*: failed as expected"

# Write the bump feed points of the top's mesh, whose extent is the top's
# core in both outlines.
.PHONY: bumps
bumps:
	python3 scripts/bumps.py --outline "the base and reduced outlines" \
	  --width $$(tclsh flow/common/geometry.tcl rxq core | cut -d' ' -f3) \
	  --height $$(tclsh flow/common/geometry.tcl rxq core | cut -d' ' -f4) > signoff/rxq_bumps.toml

# Pin file of the top in TOP_OUTLINE, from its routed layout, held to the
# abstract that the hand-off writes beside it and to the outline's released
# pin file, which the top's flow places its pins from
HAND_OFF ?= $(or $(BUILD),build)/hand-off
RELEASED_PINS = flow/rxq/pins_$(TOP_OUTLINE).csv

.PHONY: pin-file pin-files
pin-file: $(call results_of,rxq)/rxq.lef
	python3 scripts/pin_file.py --def $(call results_of,rxq)/6_final.def --lef $(call results_of,rxq)/rxq.lef \
	  --outline $(TOP_OUTLINE) --out $(HAND_OFF)/$(TOP_OUTLINE)/rxq_pins.csv
	python3 scripts/pin_compare.py --released $(RELEASED_PINS) $(HAND_OFF)/$(TOP_OUTLINE)/rxq_pins.csv

# Write both outlines' pin files and hold the reduced one to the base.
pin-files:
	$(MAKE) --no-print-directory TOP_OUTLINE=base pin-file
	$(MAKE) --no-print-directory TOP_OUTLINE=reduced pin-file
	python3 scripts/pin_compare.py $(HAND_OFF)/base/rxq_pins.csv $(HAND_OFF)/reduced/rxq_pins.csv


# Spare cells of each level's final layout against the plan's section on
# spare cells: kinds and counts, ties, open outputs and reach. The top is
# checked on TOP_OUTLINE.
SPARE_LEVELS ?= rxq_slice rxq_alloc rxq
.PHONY: check-spares $(addprefix check-spares-,$(SPARE_LEVELS))
check-spares: $(addprefix check-spares-,$(SPARE_LEVELS))

$(addprefix check-spares-,$(SPARE_LEVELS)): check-spares-%:
	python3 scripts/check_spares.py --def $(call results_of,$*)/6_final.def --flow $(FLOW_DIR) --level $* --outline $(TOP_OUTLINE)
