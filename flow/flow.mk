# Layout flow

FLOW_LEVELS := rxq_slice rxq_alloc rxq
FLOW_DIR    := $(CURDIR)/flow
PNR_DIR     := $(abspath $(or $(BUILD),build))/pnr
SYNTH_DIR   := $(abspath $(or $(BUILD),build))/synth
FLOW_HOME   ?= /opt/orfs/flow

# inputs of a level
netlist_of = $(or $(NETLIST_$(1)),$(SYNTH_DIR)/$(1)/netlist.v)
sdc_of     = $(or $(SDC_$(1)),$(CURDIR)/constraints/$(1).sdc)
results_of = $(PNR_DIR)/$(1)/results/asap7/$(1)/$(call variant_of,$(1))

# The top has two outlines: base, and reduced by the east strip.
TOP_OUTLINE ?= base
variant_of = $(if $(filter rxq,$(1)),$(TOP_OUTLINE),base)

# Keep DFFHQx4 out, because it has no scan twin, and let repair size the
# scan flops and clock gates, which the platform's own list bars. Keep the
# SLVT clock gates out too: repair took them for the gates' enable checks,
# and their leakage stays on while the clocks are gated off.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*_ASAP7_75t_SL

FLOW_THREADS ?= 4

# Run the flow's make on one level. The netlist and constraints come from
# outside the flow, so its make is told never to rebuild them, and this one
# reads them in again when they change.
define run_flow
	mkdir -p $(PNR_DIR)/$(1)
	cd $(PNR_DIR)/$(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(PNR_DIR)/$(1) \
	  PROJECT_DIR=$(CURDIR) FLOW_DIR=$(FLOW_DIR) PNR_DIR=$(PNR_DIR) \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  FLOW_VARIANT=$(call variant_of,$(1)) TOP_OUTLINE=$(TOP_OUTLINE) \
	  $(PNR_FLOW_VARS) \
	  -o $(call results_of,$(1))/1_2_yosys.v -o $(call results_of,$(1))/1_2_yosys.sdc \
	  $(2)
endef

# Settings of the floorplan and of the placement. A change to the first
# starts the level again from its netlist, one to the second from its
# floorplan.
floorplan_settings = $(FLOW_DIR)/$(1)/config.mk $(filter-out %/spare_plan.tcl,$(wildcard $(FLOW_DIR)/$(1)/*.tcl $(FLOW_DIR)/$(1)/*.csv)) \
  $(addprefix $(FLOW_DIR)/common/,geometry.tcl joint.tcl scan_swap.tcl tapcell.tcl partition_grid.tcl floorplan_done.tcl)
# The spare cells are a placement stage; the reduced top takes its spares
# from the base top's inventory.
placement_settings = $(addprefix $(FLOW_DIR)/common/,global_place_done.tcl port_registers.tcl scan_stitch.tcl placement_repair.tcl placement_finish.tcl \
  spare_cells.tcl spare_mix.csv) $(wildcard $(FLOW_DIR)/$(1)/spare_plan.tcl) \
  $(if $(filter rxq,$(1)),$(if $(filter-out base,$(TOP_OUTLINE)),$(wildcard $(PNR_DIR)/rxq/results/asap7/rxq/base/spares.csv)))
clock_settings = $(addprefix $(FLOW_DIR)/common/,wire_rc.tcl clock_tree.tcl clock_repair.tcl hold_pads.tcl stage_figures.tcl) \
  $(wildcard $(FLOW_DIR)/$(1)/clock_aim.mk)
routing_settings = $(FLOW_DIR)/common/global_route_done.tcl
finish_settings = $(FLOW_DIR)/common/final_figures.tcl $(FLOW_DIR)/common/spare_inventory.tcl $(wildcard $(FLOW_DIR)/rxq/upper_layers.tcl)

# Draw stage $(2) of level $(1) as doc/images/$(1)_$(3).png, or for the
# top on another outline doc/images/$(1)_OUTLINE_$(3).png.
image_name = $(1)$(if $(filter rxq,$(1)),$(if $(filter-out base,$(TOP_OUTLINE)),_$(TOP_OUTLINE)))_$(2)
define draw_level
	mkdir -p doc/images
	cd $(PNR_DIR)/$(1) && IMAGE_DEF=$(call results_of,$(1))/$(2).def \
	  IMAGE_FILE=$(CURDIR)/doc/images/$(call image_name,$(1),$(3)).png \
	  IMAGE_LEFS='$(if $(filter rxq,$(1)),$(call results_of,rxq_slice)/rxq_slice.lef $(call results_of,rxq_alloc)/rxq_alloc.lef)' \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_DIR)/common/save_image.tcl
	magick doc/images/$(call image_name,$(1),$(3)).png -resize '800x800>' -colors 48 doc/images/$(call image_name,$(1),$(3)).png
endef

# Keep the sum of a stage's settings in its stamp, and when the sum changes,
# touch the database that the stage starts from, so that the flow runs the
# stage again. Dates alone never start a stage.
define settings_stamp
	@sum=$$(cat $(2) | sha1sum | cut -c1-40); \
	if [ "$$(cat $(1) 2>/dev/null)" != "$$sum" ]; then \
	  if [ -f $(3) ]; then touch $(3); fi; \
	  mkdir -p $$(dirname $(1)); echo $$sum > $(1); \
	fi
endef

define level_rules
# Copy the netlist and constraints into the run, as the flow's synthesis
# would, when their content changes. A new floorplan setting starts the
# level again from its netlist.
$(call results_of,$(1))/floorplan.stamp: FORCE
	$$(call settings_stamp,$$@,$(call floorplan_settings,$(1)),$(call results_of,$(1))/1_2_yosys.v)

$(call results_of,$(1))/1_2_yosys.v: $(call netlist_of,$(1)) $(call results_of,$(1))/floorplan.stamp
	mkdir -p $$(dir $$@)
	cmp -s $$< $$@ || cp $$< $$@

$(call results_of,$(1))/1_2_yosys.sdc: $(call sdc_of,$(1))
	mkdir -p $$(dir $$@)
	cmp -s $$< $$@ || cp $$< $$@

# Read them into the first database, with the partition views at the top,
# and again when the layout tool's settings change in content.
$(call results_of,$(1))/tools.stamp: FORCE
	$$(call settings_stamp,$$@,$(PNR_FLOW_DEPS),$(call results_of,$(1))/1_2_yosys.v)

$(call results_of,$(1))/1_synth.odb: $(call results_of,$(1))/1_2_yosys.v $(call results_of,$(1))/1_2_yosys.sdc $(call results_of,$(1))/tools.stamp \
  $(if $(filter rxq,$(1)),$(call results_of,rxq)/partitions.stamp)
	$(call run_flow,$(1),do-1_synth)

# Place again from the floorplan when a placement setting changes.
$(call results_of,$(1))/placement.stamp: FORCE
	$$(call settings_stamp,$$@,$(call placement_settings,$(1)),$(call results_of,$(1))/2_floorplan.odb)

.PHONY: floorplan-$(1) place-$(1) image-$(1) image-routed-$(1) image-spares-$(1)
floorplan-$(1): $(call results_of,$(1))/1_synth.odb
	$(call run_flow,$(1),floorplan)

place-$(1): floorplan-$(1) $(call results_of,$(1))/placement.stamp
	$(call run_flow,$(1),place)

# Draw a level from its placed or final DEF, since only the open tool
# draws, and shrink the picture to under 800 pixels a side.
image-$(1):
	$$(call draw_level,$(1),3_place,placed)

image-routed-$(1):
	$$(call draw_level,$(1),6_final,routed)

# Mark the spare islands of the final layout over its registers.
image-spares-$(1):
	python3 scripts/spare_picture.py --def $(call results_of,$(1))/6_final.def --title $(call image_name,$(1),spares) \
	  $(if $(filter rxq,$(1)),--lef $(call results_of,rxq_slice)/rxq_slice.lef --lef $(call results_of,rxq_alloc)/rxq_alloc.lef) \
	  --out doc/images/$(call image_name,$(1),spares).png

# Build the clock tree, route and finish a level, each stage from the
# database of the one before. A changed setting of a stage makes its input
# newer, so that the flow starts again from that stage alone.
$(call results_of,$(1))/clock.stamp: FORCE
	$$(call settings_stamp,$$@,$(clock_settings),$(call results_of,$(1))/3_place.odb)

$(call results_of,$(1))/routing.stamp: FORCE
	$$(call settings_stamp,$$@,$(routing_settings),$(call results_of,$(1))/4_cts.odb)

$(call results_of,$(1))/finish.stamp: FORCE
	$$(call settings_stamp,$$@,$(finish_settings),$(call results_of,$(1))/5_route.odb)

.PHONY: cts-$(1) route-$(1) gds-$(1)
cts-$(1): place-$(1) $(call results_of,$(1))/clock.stamp
	$$(call run_flow,$(1),cts)

route-$(1): cts-$(1) $(call results_of,$(1))/routing.stamp
	$$(call run_flow,$(1),route)

gds-$(1): route-$(1) $(call results_of,$(1))/finish.stamp
	$$(call run_flow,$(1),finish)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# The top starts again when a partition's abstract changes in content. A
# new timing view alone, as after an ECO that swaps cells in place, is read
# by the stages that time.
$(call results_of,rxq)/partitions.stamp: FORCE $(call results_of,rxq_slice)/rxq_slice.lef $(call results_of,rxq_alloc)/rxq_alloc.lef
	$(call settings_stamp,$@,$(call results_of,rxq_slice)/rxq_slice.lef $(call results_of,rxq_alloc)/rxq_alloc.lef,$(call results_of,rxq)/1_2_yosys.v)

.PHONY: FORCE
FORCE:

# Write each partition's abstract and timing views from its final layout,
# one corner in a session, so that the fast view keeps its own delays.
PARTITION_STAGE ?= 6_final

define view_rules
$(call results_of,$(1))/$(1).lef: $(call results_of,$(1))/$(PARTITION_STAGE).odb $(FLOW_DIR)/common/write_views.tcl
	$(call run_flow,$(1),run RUN_SCRIPT=$(FLOW_DIR)/common/write_views.tcl RUN_LOG_NAME_STEM=views_slow PARTITION_STAGE=$(PARTITION_STAGE) CORNERS=slow)
	$(call run_flow,$(1),run RUN_SCRIPT=$(FLOW_DIR)/common/write_views.tcl RUN_LOG_NAME_STEM=views_fast PARTITION_STAGE=$(PARTITION_STAGE) CORNERS=fast)
	$(call run_flow,$(1),run RUN_SCRIPT=$(FLOW_DIR)/common/write_views.tcl RUN_LOG_NAME_STEM=views_typical PARTITION_STAGE=$(PARTITION_STAGE) CORNERS=typical)

.PHONY: views-$(1)
views-$(1): $(call results_of,$(1))/$(1).lef
endef

$(foreach level,rxq_slice rxq_alloc,$(eval $(call view_rules,$(level))))

.PHONY: partition-views
partition-views: $(call results_of,rxq_slice)/rxq_slice.lef $(call results_of,rxq_alloc)/rxq_alloc.lef

# Hold the placed levels to the floorplan and scan targets. Every level's
# settings are checked, and the placement of each level named here.
CHECK_LEVELS ?= rxq_slice

.PHONY: check-floorplan
check-floorplan:
	python3 scripts/check_floorplan.py --pnr $(PNR_DIR) --flow $(FLOW_DIR) --outline $(TOP_OUTLINE) $(CHECK_LEVELS)

# Hold every routed level to the same targets, and to its utilisation.
.PHONY: check-floorplan-routed
check-floorplan-routed:
	python3 scripts/check_floorplan.py --pnr $(PNR_DIR) --flow $(FLOW_DIR) --outline $(TOP_OUTLINE) --stage routed rxq_slice rxq_alloc rxq

# Mend a partition's routed layout by ECO, then finish it again as the
# flow's finish stage does, into the same final files: the slice's clock-pin
# slew, and the allocator's last hold misses, which the open timer finds one
# corner a session, as sign-off times them, on the exported routed layout.
ECO_TIMER ?= openroad -exit -no_init -threads $(FLOW_THREADS)
eco_log = $(PNR_DIR)/$(1)/logs/asap7/$(1)/$(call variant_of,$(1))/$(2).log

define eco_hold_find
	cd $(call results_of,$(1)) && FLOW_HOME=$(FLOW_HOME) ECO_CORNER=$(2) ECO_LIST=eco_hold_ends.txt \
	  ECO_DEF=eco_hold_input.def ECO_SPEF=eco_hold_input.spef ECO_SDC=$(CURDIR)/constraints/$(1)_func.sdc \
	  $(ECO_TIMER) $(FLOW_DIR)/common/eco_hold_find.tcl > $(call eco_log,$(1),eco_hold_find_$(2)) 2>&1 \
	  || { tail -5 $(call eco_log,$(1),eco_hold_find_$(2)); exit 1; }
	grep '^eco hold:' $(call eco_log,$(1),eco_hold_find_$(2))
endef

define eco_finish
	$(call run_flow,$(1),do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
endef

.PHONY: eco-rxq_slice eco-rxq_alloc eco-rxq
eco-rxq_slice:
	$(call run_flow,rxq_slice,run RUN_SCRIPT=$(FLOW_DIR)/common/eco_clock_slew.tcl RUN_LOG_NAME_STEM=eco_clock_slew)
	$(call eco_finish,rxq_slice)

eco-rxq_alloc:
	$(call run_flow,rxq_alloc,run RUN_SCRIPT=$(FLOW_DIR)/common/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_export ECO_HOLD_STEP=export)
	$(call eco_hold_find,rxq_alloc,FF)
	$(call eco_hold_find,rxq_alloc,SS)
	$(call run_flow,rxq_alloc,run RUN_SCRIPT=$(FLOW_DIR)/common/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_fix ECO_HOLD_STEP=fix)
	$(call eco_finish,rxq_alloc)

# Buffer the top's signal nets that routing left over the slew limit, with
# a margin of 20 ps under sign-off's 320 ps for its own extraction. Where
# no net is over, the finish stage makes the routed layout's own final
# database again.
ECO_SLEW_LIMIT  ?= 300
ECO_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_R
eco-rxq:
	$(call run_flow,rxq,run RUN_SCRIPT=$(FLOW_DIR)/common/eco_slew.tcl RUN_LOG_NAME_STEM=eco_slew \
	  ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER))
	grep 'FLW-095[6-9]' $(PNR_DIR)/rxq/logs/asap7/rxq/$(TOP_OUTLINE)/eco_slew.log
	$(call eco_finish,rxq)

# Swap cells to a higher threshold flavour where the slow corner's setup
# slack allows, after the ECOs above, on the database that they hand to the
# finish stage. The open timer finds the flops that must keep their hold at
# the fast corner, records each corner and mode before the swap, chooses
# the swaps at the slow corner and checks every corner and mode after them.
# The stage keeps its input: a database that the finish stage or an ECO
# wrote after the stage's last run is taken as the new one, else the last
# input is swapped again.
ECO_VT_MODES ?= func shift

define eco_vt_time
	cd $(call results_of,$(1)) && FLOW_HOME=$(FLOW_HOME) ECO_VT_STEP=$(2) ECO_CORNER=$(3) ECO_MODE=$(4) \
	  ECO_DEF=$(5).def ECO_SPEF=$(5).spef ECO_SDC=$(CURDIR)/constraints/$(1)_$(4).sdc \
	  ECO_VT_VIEWS=eco_vt_views.tcl ECO_VT_FIGURES=eco_vt_figures.txt ECO_VT_KEEP=eco_vt_keep.txt \
	  ECO_VT_LIST=eco_vt_swaps.txt $(ECO_VT_ARGS) \
	  $(ECO_TIMER) $(FLOW_DIR)/common/eco_vt_find.tcl > $(call eco_log,$(1),eco_vt_$(2)_$(3)_$(4)) 2>&1 \
	  || { tail -5 $(call eco_log,$(1),eco_vt_$(2)_$(3)_$(4)); exit 1; }
	grep -E '^(eco vt:|FAIL)' $(call eco_log,$(1),eco_vt_$(2)_$(3)_$(4))
endef

define eco_vt_rules
.PHONY: eco-vt-$(1)
eco-vt-$(1):
	cd $(call results_of,$(1)) && if [ ! -f eco_vt.stamp ] || [ 6_1_fill.odb -nt eco_vt.stamp ]; then cp 6_1_fill.odb eco_vt_input.odb; fi
	rm -f $(addprefix $(call results_of,$(1))/,eco_vt_figures.txt eco_vt_ends_*.txt eco_vt_keep.txt eco_vt_swaps.txt eco_vt.odb)
	$$(call run_flow,$(1),run RUN_SCRIPT=$(FLOW_DIR)/common/eco_vt_swap.tcl RUN_LOG_NAME_STEM=eco_vt_export ECO_VT_STEP=export)
	$(foreach mode,$(ECO_VT_MODES),$$(call eco_vt_time,$(1),hold,FF,$(mode),eco_vt_input)
	)
	$(foreach mode,$(filter-out func,$(ECO_VT_MODES)),$$(call eco_vt_time,$(1),figures,SS,$(mode),eco_vt_input)
	)
	$$(call eco_vt_time,$(1),select,SS,func,eco_vt_input)
	$$(call run_flow,$(1),run RUN_SCRIPT=$(FLOW_DIR)/common/eco_vt_swap.tcl RUN_LOG_NAME_STEM=eco_vt_apply ECO_VT_STEP=apply)
	$(foreach corner,SS FF,$(foreach mode,$(ECO_VT_MODES),$$(call eco_vt_time,$(1),check,$(corner),$(mode),eco_vt_output)
	))
	cd $(call results_of,$(1)) && cp eco_vt.odb 6_1_fill.odb && touch eco_vt.stamp
	$$(call eco_finish,$(1))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call eco_vt_rules,$(level))))

# Where the partitions' registers stand against the top's on the routed
# top of TOP_OUTLINE, in the layout's timer, for the clock aims
.PHONY: clock-offsets
clock-offsets:
	$(call run_flow,rxq,run RUN_SCRIPT=$(FLOW_DIR)/rxq/clock_offsets.tcl RUN_LOG_NAME_STEM=clock_offsets)
	grep 'FLW-097[78]' $(PNR_DIR)/rxq/logs/asap7/rxq/$(TOP_OUTLINE)/clock_offsets.log
