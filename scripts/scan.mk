# Scan shift simulation

# The top is read in the outline that TOP_OUTLINE names, and every outline
# but the base one writes to a folder of its own.
TOP_OUTLINE       ?= base
SCAN_TOP_VARIANT  ?= $(TOP_OUTLINE)
SCAN_OUT          := $(or $(BUILD),build)/scanshift$(if $(filter-out base,$(SCAN_TOP_VARIANT)),/$(SCAN_TOP_VARIANT))
SCAN_PNR          := $(or $(BUILD),build)/pnr
SCAN_LEVELS       := rxq_slice rxq_alloc rxq
SCAN_THREADS      ?= 4
FLOW_HOME         ?= /opt/orfs/flow

scan_results_of = $(SCAN_PNR)/$(1)/results/asap7/$(1)/$(if $(filter rxq,$(1)),$(SCAN_TOP_VARIANT),base)
scan_platform   := $(FLOW_HOME)/platforms/asap7/lef

# The top is simulated with the partitions' own netlists inside it, so that
# chains 0 to 35 are shifted through the top's wiring as well.
scan_args_rxq_slice := --lef $(scan_platform)/fakeregfile_128x64.lef
scan_args_rxq_alloc :=
scan_args_rxq       := $(foreach partition,rxq_slice rxq_alloc, \
  --partition $(call scan_results_of,$(partition))/6_final.v --lef $(call scan_results_of,$(partition))/$(partition).lef)

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_LEVELS)) scan-shift-case

# Run the levels one after the other, so that no more than SCAN_THREADS
# threads build at a time, and fail at the end if any level failed.
scan-shift:
	@status=0; for level in $(SCAN_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-$$level || status=1; \
	done; exit $$status

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	@mkdir -p $(SCAN_OUT)/$*
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py --level $* \
	  --netlist $(call scan_results_of,$*)/6_final.v --def $(call scan_results_of,$*)/6_final.def \
	  --macro macros/fakeregfile_128x64.sv $(scan_args_$*) \
	  --threads $(SCAN_THREADS) --out $(SCAN_OUT)/$* 2>&1 | tee $(SCAN_OUT)/$*.log

# Run the check on a netlist with one chain whose clock gate stays shut in
# shift, one chain broken by a tied scan input and one intact chain. The case
# passes only when the check fails on exactly the first two.
scan_case_expect := 'SCAN_CHAIN scan_broken 0 3 FAIL' 'SCAN_CHAIN scan_broken 1 1 FAIL' 'SCAN_CHAIN scan_broken 2 2 ok'

scan-shift-case:
	@mkdir -p $(SCAN_OUT)/cases
	@echo "case scan-broken: expecting a failure"
	@FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py --level scan_broken --netlist tests/cases/scan_broken.v \
	  --threads $(SCAN_THREADS) --out $(SCAN_OUT)/cases/scan_broken > $(SCAN_OUT)/cases/scan_broken.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|SCAN_CHAIN)' $(SCAN_OUT)/cases/scan_broken.log; \
	  if [ $$status -ne 1 ]; then echo "case scan-broken: check exited $$status, not 1"; exit 1; fi; \
	  for line in $(scan_case_expect); do \
	    grep -q -x "$$line" $(SCAN_OUT)/cases/scan_broken.log || { echo "case scan-broken: '$$line' not seen"; exit 1; }; \
	  done; \
	  echo "case scan-broken: failed as expected"
