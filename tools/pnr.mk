# Place and route tool

PNR_EXE ?= $(shell command -v laypnr)

# Run the layout flow on the router, with its timing aimed at sign-off from
# the first database on, and set again at each load of a design.
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) POST_SYNTH_TCL=$(CURDIR)/tools/hooks/signoff_aim.tcl \
  TIMING_SETTINGS_TCL=$(CURDIR)/tools/hooks/signoff_aim.tcl
PNR_FLOW_DEPS = $(CURDIR)/tools/pnr.mk $(CURDIR)/tools/hooks/signoff_aim.tcl

# Bound the tree's skew, or the router's tree builder spends it on data
# paths: 30 ps between any two registers, the skew that the partition
# budgets allow between allocator and slice registers.
PNR_FLOW_VARS += CTS_ARGS='-sink_clustering_enable -repair_clock_nets -max_skew 30'
