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
# Buffer every port, so that a neighbour's flop drives one small pin as the
# port budgets assume, and the port select behind core_data drives only its
# buffer.
export BUFFER_PORTS_ARGS     = -inputs -outputs
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS           = clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
# The steal reports and pop drops leave at the east end of the south edge,
# toward the top's ring column, up to 230 um from where their fan-in puts
# their registers: move those registers to their pins, so that the wire
# lies on the register-to-register path, which has the whole cycle, and
# not on the output, which has what the top's budget leaves.
export PORT_REGISTERS        = pop_drop* steal_hit_*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/global_place_done.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/common/placement_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/placement_finish.tcl

# clock tree
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/common/wire_rc.tcl
export PRE_CTS_TCL            = $(FLOW_DIR)/common/clock_tree.tcl
export ROOT_GATE_PORT         = clk
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(SDC_FILE)
export POST_CTS_TCL           = $(FLOW_DIR)/common/clock_repair.tcl
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 5
export HOLD_PADS              = ports

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/global_route_done.tcl

# final report and views
# The stage figures are the project's own, at each corner.
export SKIP_REPORT_METRICS   = 1
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_figures.tcl
