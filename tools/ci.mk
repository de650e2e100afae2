# Continuous integration

CI_OUT := $(or $(BUILD),build)/signoff-ci
SIGNOFF ?= signoff

# placed slice, as the layout flow leaves it after global placement
PLACED_DIR ?= $(or $(BUILD),build)/pnr/rxq_slice/results/asap7/rxq_slice/base
PLACED_DEF ?= $(PLACED_DIR)/3_place.def
PLACED_NETLIST ?= $(or $(BUILD),build)/equiv/rxq_slice.placed.v

CI_STEPS := ci-bench ci-synth ci-place ci-equiv ci-early-rxq_slice ci-early-rxq_alloc ci-early-rxq ci-floorplan

# Run every step, so one failure hides none of the others, and fail at the
# end if any step failed.
.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The testbench passes, so its mutants are judged too.
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

ci-bench:
	$(SIGNOFF) run signoff/rxq.toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/rxq.bench -j 8

ci-synth: synth-rxq_slice synth-rxq_alloc synth-rxq

# The placement must hold its macros legally and connect every supply pin.
ci-place: place-rxq_slice
	PLACED_DEF=$(PLACED_DEF) FLOW_HOME=$(FLOW_HOME) laypnr -exit -no_init -threads 4 tools/placed_check.tcl

ci-equiv:
	mkdir -p $(dir $(PLACED_NETLIST))
	PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) FLOW_HOME=$(FLOW_HOME) laypnr -exit -no_init tools/placed_netlist.tcl
	$(MAKE) --no-print-directory equiv-rxq_slice EQUIV_NETLIST_rxq_slice=$(PLACED_NETLIST)

# Unconstrained endpoints and constraints that match nothing fail here, on
# the placed slice and on the synthesized allocator and top.
ci-early-rxq_slice:
	$(SIGNOFF) run signoff/rxq_slice.toml --early $(PLACED_DEF) --out $(CI_OUT)/rxq_slice.early -j 4

ci-early-rxq_alloc:
	$(SIGNOFF) run signoff/rxq_alloc.toml --early $(SYNTH_OUT)/rxq_alloc/netlist.v --out $(CI_OUT)/rxq_alloc.early -j 4

# The top reads the committed partition views, since CI routes no partition.
ci-early-rxq:
	$(SIGNOFF) run signoff/rxq.toml --early $(SYNTH_OUT)/rxq/netlist.v --out $(CI_OUT)/rxq.early -j 4 -D slice_views=views -D alloc_views=views

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan
