# Synthesis with gatesyn

SYNTH_EXE ?= gatesyn
SYNTH_OUT := $(abspath $(or $(BUILD),build))/synth
SYNTH_RTL := $(wildcard rtl/*.sv)
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
FLOW_HOME ?= /opt/orfs/flow

# slow views of the partitions for the top, once they are written
SYNTH_VIEWS ?=

.PHONY: synth synth-rxq_slice synth-rxq_alloc synth-rxq
synth: synth-rxq_slice synth-rxq_alloc synth-rxq
synth-rxq_slice synth-rxq_alloc synth-rxq: synth-%: $(SYNTH_OUT)/%/netlist.v

# Synthesize one level from the RTL and its functional constraints. A
# partition is built alone, and the top keeps both partitions as black boxes.
$(SYNTH_OUT)/%/netlist.v: tools/synth.tcl $(SYNTH_RTL) constraints/%_func.sdc $(wildcard constraints/*.sdc)
	@echo "synthesis of $*"
	rm -rf $(@D)
	mkdir -p $(@D)
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) SYNTH_VIEWS='$(if $(filter rxq,$*),$(SYNTH_VIEWS))' $(SYNTH_EXE) tools/synth.tcl $* $(@D) 2>&1 | tee $(@D)/synth.log
	awk '/^=== /{on=1} on&&/^Note:/{exit} on' $(@D)/synth.log > $(@D)/cells.txt
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log > $(@D)/summary.txt
	awk '$$3 ~ /_ASAP7_75t_/ {all += $$1} $$3 ~ /_ASAP7_75t_SL$$/ {slvt += $$1} \
	  END {printf "slvt share %.1f%%\n", all ? 100 * slvt / all : 0}' $(@D)/cells.txt >> $(@D)/summary.txt
	cat $(@D)/summary.txt

# Count the cells of every level together, with the partitions' netlists in
# place of their black boxes.
.PHONY: synth-counts
synth-counts: $(SYNTH_OUT)/all_levels_cells.txt
$(SYNTH_OUT)/all_levels_cells.txt: $(foreach level,rxq rxq_slice rxq_alloc,$(SYNTH_OUT)/$(level)/netlist.v)
	$(SYNTH_EXE) counts $(addprefix --lib ,$(SYNTH_LIBS)) --top rxq -o $@ $^
