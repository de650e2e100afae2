# Flat timing and clock skew across the levels

# The top's outline picks its layout and sign-off run. Every outline but
# the base one writes to a folder of its own.
TOP_OUTLINE       ?= base
HIERARCHY_OUT     := $(or $(BUILD),build)/hierarchy$(if $(filter-out base,$(TOP_OUTLINE)),/$(TOP_OUTLINE))
HIERARCHY_SIGNOFF := $(or $(BUILD),build)/signoff
HIERARCHY_PNR     := $(or $(BUILD),build)/pnr
HIERARCHY_CORNERS ?= SS FF
HIERARCHY_EXE     ?= sta -no_init -no_splash -threads 4 -exit
FLOW_HOME         ?= /opt/orfs/flow

# Take a level's netlist and SPEF from its whole sign-off run when both
# are there, else the router's final netlist and SPEF. The router writes
# one SPEF, which then serves every corner.
hierarchy_variant  = $(if $(filter rxq,$(1)),$(TOP_OUTLINE),base)
hierarchy_run      = $(HIERARCHY_SIGNOFF)/$(1)$(if $(filter rxq,$(1)),$(if $(filter-out base,$(TOP_OUTLINE)),_$(TOP_OUTLINE)))
hierarchy_router   = $(HIERARCHY_PNR)/$(1)/results/asap7/$(1)/$(call hierarchy_variant,$(1))
hierarchy_signed   = $(and $(wildcard $(call hierarchy_run,$(1))/layout/final.v),$(wildcard $(call hierarchy_run,$(1))/parasitics/$(2).spef))
hierarchy_netlist  = $(if $(call hierarchy_signed,$(1),$(2)),$(call hierarchy_run,$(1))/layout/final.v,$(call hierarchy_router,$(1))/6_final.v)
hierarchy_spef     = $(if $(call hierarchy_signed,$(1),$(2)),$(call hierarchy_run,$(1))/parasitics/$(2).spef,$(call hierarchy_router,$(1))/6_final.spef)
hierarchy_inputs   = -corner $(1) \
  -top_netlist $(call hierarchy_netlist,rxq,$(1)) -top_spef $(HIERARCHY_OUT)/spef/$(1).spef \
  -slice_netlist $(call hierarchy_netlist,rxq_slice,$(1)) -slice_spef $(call hierarchy_spef,rxq_slice,$(1)) \
  -alloc_netlist $(call hierarchy_netlist,rxq_alloc,$(1)) -alloc_spef $(call hierarchy_spef,rxq_alloc,$(1))

# The timer joins no parasitics across a hierarchical pin, so it would
# give each partition's first clock cells the driver's own arrival and slew
# and leave their load off the driver: 3.5 ps early on the allocator's
# 40 um wire of the base top, 10 ps on the reduced. Hang each partition's
# clock net on the top's net at the pin instead, in a copy of the top's SPEF.
$(HIERARCHY_OUT)/spef/%.spef: FORCE
	@mkdir -p $(dir $@)
	python3 scripts/join_clock_spef.py --top $(call hierarchy_spef,rxq,$*) \
	  --partition rxq_slice=$(call hierarchy_spef,rxq_slice,$*) --partition rxq_alloc=$(call hierarchy_spef,rxq_alloc,$*) \
	  --out $@

FLAT_TIMING_CORNERS := $(addprefix flat-timing-,$(HIERARCHY_CORNERS))
CLOCK_SKEW_CORNERS  := $(addprefix clock-skew-,$(HIERARCHY_CORNERS))

.PHONY: flat-timing clock-skew $(FLAT_TIMING_CORNERS) $(CLOCK_SKEW_CORNERS)

# Run the corners one after the other, so that each session keeps its
# threads to itself.
flat-timing:
	@status=0; for corner in $(HIERARCHY_CORNERS); do $(MAKE) --no-print-directory flat-timing-$$corner || status=1; done; exit $$status

clock-skew:
	@status=0; for corner in $(HIERARCHY_CORNERS); do $(MAKE) --no-print-directory clock-skew-$$corner || status=1; done; exit $$status

$(FLAT_TIMING_CORNERS): flat-timing-%: $(HIERARCHY_OUT)/spef/%.spef
	@mkdir -p $(HIERARCHY_OUT)/flat_timing/$*
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) \
	  FLAT_TIMING_ARGS="$(call hierarchy_inputs,$*) -out $(HIERARCHY_OUT)/flat_timing/$*" \
	  $(HIERARCHY_EXE) scripts/flat_timing.tcl 2>&1 | tee $(HIERARCHY_OUT)/flat_timing/$*.log

$(CLOCK_SKEW_CORNERS): clock-skew-%: $(HIERARCHY_OUT)/spef/%.spef
	@mkdir -p $(HIERARCHY_OUT)/clock_skew/$*
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) \
	  CLOCK_SKEW_ARGS="$(call hierarchy_inputs,$*) -out $(HIERARCHY_OUT)/clock_skew/$*" \
	  $(HIERARCHY_EXE) scripts/clock_skew.tcl 2>&1 | tee $(HIERARCHY_OUT)/clock_skew/$*.log

# Run each check on its bad input in tests/cases. A case passes only when
# the check fails with the message that the input provokes.
HIERARCHY_CASES := flat-timing-tight-period flat-timing-missing-spef clock-skew-slow-slice-tree

case_variable_flat-timing-tight-period := FLAT_TIMING_ARGS
case_args_flat-timing-tight-period     := -sdc tests/cases/flat_timing_tight_period.sdc
case_script_flat-timing-tight-period   := scripts/flat_timing.tcl
case_expect_flat-timing-tight-period   := FAIL: setup slack -

case_variable_flat-timing-missing-spef := FLAT_TIMING_ARGS
case_args_flat-timing-missing-spef     := -alloc_spef tests/cases/missing_alloc.spef
case_script_flat-timing-missing-spef   := scripts/flat_timing.tcl
case_expect_flat-timing-missing-spef   := FAIL: allocator SPEF .* not found

case_variable_clock-skew-slow-slice-tree := CLOCK_SKEW_ARGS
case_args_clock-skew-slow-slice-tree     := -sdc tests/cases/clock_skew_slow_slice_tree.sdc
case_script_clock-skew-slow-slice-tree   := scripts/clock_skew.tcl
case_expect_clock-skew-slow-slice-tree   := FAIL: skew

.PHONY: hierarchy-cases $(addprefix case-,$(HIERARCHY_CASES))
hierarchy-cases: $(addprefix case-,$(HIERARCHY_CASES))

$(addprefix case-,$(HIERARCHY_CASES)): case-%: $(HIERARCHY_OUT)/spef/SS.spef
	@mkdir -p $(HIERARCHY_OUT)/cases/$*
	@echo "case $*: expecting a failure"
	@FLOW_HOME=$(FLOW_HOME) $(case_variable_$*)="$(call hierarchy_inputs,SS) $(case_args_$*) -out $(HIERARCHY_OUT)/cases/$*" \
	  $(HIERARCHY_EXE) $(case_script_$*) > $(HIERARCHY_OUT)/cases/$*.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS|FLAT_|SKEW_)' $(HIERARCHY_OUT)/cases/$*.log; \
	  if [ $$status -ne 1 ]; then echo "case $*: check exited $$status, not 1"; exit 1; fi; \
	  if ! grep -q -E '^$(case_expect_$*)' $(HIERARCHY_OUT)/cases/$*.log; then echo "case $*: expected failure not seen"; exit 1; fi; \
	  echo "case $*: failed as expected"

# Derive the top's clock aims for TOP_OUTLINE from flat timing of its built
# layout at SS and from its clock report, and write them into the flow's
# aim file. The top must be built again from its clock tree after.
CLOCK_AIM_SOURCE ?= flat timing at SS of the $(TOP_OUTLINE) top of commit $(shell git rev-parse --short HEAD)
.PHONY: clock-aim
clock-aim:
	$(MAKE) --no-print-directory clock-offsets
	rm -f $(HIERARCHY_OUT)/clock_skew/SS/pairs.tsv $(HIERARCHY_OUT)/clock_skew/SS/arrivals.tsv
	$(MAKE) --no-print-directory clock-skew-SS || echo "skew at SS is over its limits; the aims follow from it"
	python3 scripts/clock_aim.py --pairs $(HIERARCHY_OUT)/clock_skew/SS/pairs.tsv \
	  --arrivals $(HIERARCHY_OUT)/clock_skew/SS/arrivals.tsv \
	  --offsets $(HIERARCHY_PNR)/rxq/logs/asap7/rxq/$(TOP_OUTLINE)/clock_offsets.log \
	  --aims flow/rxq/clock_aim.mk --outline $(TOP_OUTLINE) --source "$(CLOCK_AIM_SOURCE)" --write
