# Equivalence checks with eqcheck

EQUIV_EXE ?= eqcheck
EQUIV_OUT := $(or $(BUILD),build)/equiv
EQUIV_SOURCES = rtl/rxq_pkg.sv $(filter-out rtl/rxq_pkg.sv,$(sort $(wildcard rtl/rxq*.sv)))

# netlist under test; the layout flow's last netlist can be named instead
EQUIV_NETLIST_rxq_slice ?= $(SYNTH_OUT)/rxq_slice/netlist.v
EQUIV_NETLIST_rxq_alloc ?= $(SYNTH_OUT)/rxq_alloc/netlist.v

.PHONY: equiv-rxq_slice equiv-rxq_alloc
equiv-rxq_slice equiv-rxq_alloc: equiv-%: $(abspath $(or $(BUILD),build))/synth/%/netlist.v
	@echo "equivalence check of $* on $(EQUIV_NETLIST_$*)"
	rm -rf $(EQUIV_OUT)/$*
	mkdir -p $(EQUIV_OUT)/$*/in/lib

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one below.
	cp $(SYNTH_LIBS) $(EQUIV_OUT)/$*/in/lib/
	cp -r $(SYNTH_OUT)/$*/stages $(EQUIV_OUT)/$*/in/stages
	cp tools/eqcheck/$*.yaml $(EQUIV_OUT)/$*/job.yaml

# reference from the RTL, without the scan outputs that the chains rewire
	$(SYNTH_EXE) ref --top $* $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_OUT)/$*/in/ref.found -o $(EQUIV_OUT)/$*/in/ref.v $(EQUIV_SOURCES)

# netlist with its scan outputs turned into plain wires
	perl -0pe 's/,\s*scan_out(\s*[,)])/$$1/; s/\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
	  $(EQUIV_NETLIST_$*) > $(EQUIV_OUT)/$*/in/net.v

	cd $$(realpath $(EQUIV_OUT)/$*) && $(EQUIV_EXE) --config job.yaml
