# Top layout

export DESIGN_NAME = rxq
export PLATFORM    = asap7

# inputs
export RESULTS_NETLIST = $(WORK_HOME)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)/1_2_yosys.v
export VERILOG_FILES   = $(RESULTS_NETLIST)
export SDC_FILE        = $(WORK_HOME)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)/1_2_yosys.sdc

# partition views, written from each partition's placement
PARTITION_RESULTS = $(PNR_DIR)/$(1)/results/asap7/$(1)/base
export ADDITIONAL_LEFS = $(call PARTITION_RESULTS,rxq_slice)/rxq_slice.lef \
                         $(call PARTITION_RESULTS,rxq_alloc)/rxq_alloc.lef
SLOW_VIEWS = $(call PARTITION_RESULTS,rxq_slice)/rxq_slice_slow.lib \
             $(call PARTITION_RESULTS,rxq_alloc)/rxq_alloc_slow.lib
FAST_VIEWS = $(call PARTITION_RESULTS,rxq_slice)/rxq_slice_fast.lib \
             $(call PARTITION_RESULTS,rxq_alloc)/rxq_alloc_fast.lib

# corners and cells
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export ADDITIONAL_LIBS = $(SLOW_VIEWS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_VIEWS)

# floorplan
export DIE_AREA            = $(shell tclsh $(FLOW_DIR)/common/geometry.tcl $(DESIGN_NAME) die)
export CORE_AREA           = $(shell tclsh $(FLOW_DIR)/common/geometry.tcl $(DESIGN_NAME) core)
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rxq/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/rxq/pins.tcl
export MACRO_PLACE_HALO    = 1.0 1.08
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/rxq/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/common/floorplan_done.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# Buffer every port, inputs and outputs alike. The core ports' buffers go
# to the rows of the north gap, between the pins and the allocator.
export DONT_BUFFER_PORTS     = 0
export BUFFER_PORTS_ARGS     = -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS           = clk {36 37 38} ring_clk {39}
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/global_place_done.tcl
# The reduced outline keeps the base's logic, so its chains keep the base's
# order rather than the order of the top's new placement, and it keeps the
# base's spare cells in their places.
ifeq ($(TOP_OUTLINE),reduced)
export SCAN_ORDER            = $(PNR_DIR)/rxq/results/asap7/rxq/base/scan_order.txt
export SPARE_FROM            = $(PNR_DIR)/rxq/results/asap7/rxq/base/spares.csv
endif
export POST_RESIZE_TCL       = $(FLOW_DIR)/common/placement_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/placement_finish.tcl

# clock tree
# The partitions' clock pins are sinks with the insertion delays of their
# timing views, so the tree balances the top's flops against them. After
# it, each slice's pin is delayed to meet the allocator's registers.
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/common/wire_rc.tcl
export PRE_CTS_TCL            = $(FLOW_DIR)/rxq/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(SDC_FILE)
export PARTITION_SLOW_VIEWS   = $(SLOW_VIEWS)
export POST_CTS_TCL           = $(FLOW_DIR)/rxq/clock_balance.tcl
# Aims of each slice's registers against the allocator's, and of the
# allocator's against the top's own registers, in the layout's timer (ps,
# negative is earlier), by outline. They are derived from flat timing of a
# built top, the register pairs across the joint and the registers' middles
# (make clock-aim, runs/skew_closure.rst).
include $(FLOW_DIR)/rxq/clock_aim.mk
export SLICE_CLOCK_AIM        = $(SLICE_CLOCK_AIM_$(TOP_OUTLINE))
export ALLOC_CLOCK_AIM        = $(ALLOC_CLOCK_AIM_$(TOP_OUTLINE))
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 5

# routing
# The slices' clock delays are timed again on the routed wires.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/global_route_done.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/rxq/clock_route.tcl

# final report and GDS, merged with the partitions' own
# The slices' clock arrivals are reported on the routed layout first.
export SKIP_REPORT_METRICS   = 1
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/rxq/clock_final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_figures.tcl
export ADDITIONAL_GDS        = $(call PARTITION_RESULTS,rxq_slice)/6_final.gds \
                               $(call PARTITION_RESULTS,rxq_alloc)/6_final.gds
export GDS_ALLOW_EMPTY       = fake.*
