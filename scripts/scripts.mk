# Project checks

SCRIPTS_OUT    := $(or $(BUILD),build)/scripts
SCRIPTS_PNR    := $(or $(BUILD),build)/pnr
SCRIPTS_SYNTH  := $(or $(BUILD),build)/synth
SCRIPTS_LEVELS := rxq_slice rxq_alloc rxq
SCRIPTS_EXE    ?= openroad -exit -no_init -threads 4
FLOW_HOME      ?= /opt/orfs/flow

# Take the database named in DATABASE_<level>, else the newest DEF that the
# layout flow wrote for the level, else its newest ODB, else the synthesized
# netlist. A stage that failed is passed over.
pnr_results_of = $(SCRIPTS_PNR)/$(1)/results/asap7/$(1)/base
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
# sustained workload of the testbench (IDLE_ACTIVITY, FULL_ACTIVITY)
idle-power: $(addprefix idle-power-,$(SCRIPTS_LEVELS))

$(addprefix idle-power-,$(SCRIPTS_LEVELS)): idle-power-%:
	@mkdir -p $(SCRIPTS_OUT)/$*
	@test -n "$(IDLE_ACTIVITY)" -a -n "$(FULL_ACTIVITY)" || { echo "FAIL: idle power needs IDLE_ACTIVITY and FULL_ACTIVITY"; exit 1; }
	@test -n "$(call database_of,$*)" || { echo "FAIL: no database of $* under $(SCRIPTS_PNR)/$* or $(SCRIPTS_SYNTH)/$*"; exit 1; }
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) \
	  LEAKAGE_ARGS="-level $* -design $(call database_of,$*) $(call lefs_of,$*) -sdc constraints/$*_func.sdc \
	    -idle $(IDLE_ACTIVITY) -full $(FULL_ACTIVITY) -scope $(ACTIVITY_SCOPE_$*) -out $(SCRIPTS_OUT)/$*/idle" \
	  $(SCRIPTS_EXE) scripts/leakage.tcl 2>&1 | tee $(SCRIPTS_OUT)/$*/idle_power.log

# Run each check on its bad input in tests/cases. A case passes only when
# the check fails with the message that the input provokes.
SCRIPT_CASES := vt-share-slvt-heavy vt-share-missing-netlist leakage-slvt-buffers leakage-missing-activity leakage-wrong-scope idle-ungated-bank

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

.PHONY: script-cases $(addprefix case-,$(SCRIPT_CASES))
script-cases: $(addprefix case-,$(SCRIPT_CASES))

$(addprefix case-,$(SCRIPT_CASES)): case-%:
	@mkdir -p $(SCRIPTS_OUT)/cases
	@echo "case $*: expecting a failure"
	@FLOW_HOME=$(FLOW_HOME) $(case_args_$*) $(SCRIPTS_EXE) $(case_script_$*) > $(SCRIPTS_OUT)/cases/$*.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS|SLVT_SHARE|LEAKAGE|POWER|IDLE_RATIO)' $(SCRIPTS_OUT)/cases/$*.log; \
	  if [ $$status -ne 1 ]; then echo "case $*: check exited $$status, not 1"; exit 1; fi; \
	  if ! grep -q -E '^$(case_expect_$*)' $(SCRIPTS_OUT)/cases/$*.log; then echo "case $*: expected failure not seen"; exit 1; fi; \
	  echo "case $*: failed as expected"
