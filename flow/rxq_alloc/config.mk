# Steal allocator layout

export DESIGN_NAME = rxq_alloc
export PLATFORM    = asap7

# inputs
export RESULTS_NETLIST = $(WORK_HOME)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)/1_2_yosys.v
export VERILOG_FILES   = $(RESULTS_NETLIST)
export SDC_FILE        = $(WORK_HOME)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)/1_2_yosys.sdc

# corners and cells
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export DIE_AREA            = $(shell tclsh $(FLOW_DIR)/common/geometry.tcl $(DESIGN_NAME) die)
export CORE_AREA           = $(shell tclsh $(FLOW_DIR)/common/geometry.tcl $(DESIGN_NAME) core)
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/rxq_alloc/pins.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/common/partition_grid.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/common/floorplan_done.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
# Buffer every input, so that a neighbour's flop drives one small pin as
# the port budgets assume, and not the whole fan-out behind it.
export BUFFER_PORTS_ARGS     = -inputs
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS           = clk {0 1 2 3}
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/common/placement_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/placement_finish.tcl
