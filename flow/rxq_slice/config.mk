# Queue slice layout

export DESIGN_NAME = rxq_slice
export PLATFORM    = asap7

# inputs
export RESULTS_NETLIST = $(WORK_HOME)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)/1_2_yosys.v
export VERILOG_FILES   = $(RESULTS_NETLIST)
export SDC_FILE        = $(WORK_HOME)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)/1_2_yosys.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# corners and cells
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export DIE_AREA            = $(shell tclsh $(FLOW_DIR)/common/geometry.tcl $(DESIGN_NAME) die)
export CORE_AREA           = $(shell tclsh $(FLOW_DIR)/common/geometry.tcl $(DESIGN_NAME) core)
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/rxq_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rxq_slice/floorplan.tcl
export MACRO_PLACE_HALO    = 2.0 1.08
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/rxq_slice/pdn.tcl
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
export PORT_REGISTERS        = *
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/global_place_done.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/common/placement_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/placement_finish.tcl

# clock tree
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/common/wire_rc.tcl
export PRE_CTS_TCL            = $(FLOW_DIR)/common/clock_tree.tcl
export ROOT_GATE_PORT         = clk
export CLOCK_LEAF_MACROS      = fakeregfile_128x64
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(SDC_FILE)
export POST_CTS_TCL           = $(FLOW_DIR)/common/clock_repair.tcl
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 5

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/global_route_done.tcl

# final report and views
# The stage figures are the project's own, at each corner.
export SKIP_REPORT_METRICS   = 1
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_figures.tcl
