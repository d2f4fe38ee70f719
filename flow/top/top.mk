# =====================================================================
# top.mk
# rte_top flow stages, checks and early sign-off
# =====================================================================

TOP_CONFIG  := flow/top/config.mk
TOP_WORK    := build/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rte_top/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/rte_top/base
TOP_STAMPS  := $(TOP_WORK)/stamps

# Abstract views of the partition, from its own flow
TOP_PART_VIEWS ?= build/part/results/asap7/rte_part/base
TOP_PART_FILES := $(TOP_PART_VIEWS)/rte_part.lef \
                  $(TOP_PART_VIEWS)/rte_part_slow.lib \
                  $(TOP_PART_VIEWS)/rte_part_fast.lib \
                  $(TOP_PART_VIEWS)/rte_part_slow.clock \
                  $(TOP_PART_VIEWS)/rte_part_fast.clock

# Run-time copies of the partition's timing views, without the
# insertion delay of a partition that has no clock tree yet, and of its
# mean register clock arrival. They follow the synthesis signature,
# which holds the views' content. The views are never a prerequisite
# here, since that would run the partition's flow.
TOP_VIEWS     := $(TOP_WORK)/views
TOP_PART_LIBS := $(TOP_VIEWS)/rte_part_slow.lib $(TOP_VIEWS)/rte_part_fast.lib \
    $(TOP_VIEWS)/rte_part_slow.clock $(TOP_VIEWS)/rte_part_fast.clock

$(TOP_PART_LIBS) &: $(TOP_STAMPS)/synth.sig
	@mkdir -p $(TOP_VIEWS)
	tclsh flow/top/part_views.tcl 1000 $(TOP_VIEWS) \
	    $(TOP_PART_VIEWS)/rte_part_slow.lib $(TOP_PART_VIEWS)/rte_part_fast.lib
	cp $(TOP_PART_VIEWS)/rte_part_slow.clock $(TOP_PART_VIEWS)/rte_part_fast.clock $(TOP_VIEWS)/

# The partition's layout, merged into the top's last
TOP_PART_GDS := $(TOP_PART_VIEWS)/6_final.gds

TOP_RTL := $(filter-out rtl/top/rte_sensor.sv,$(sort $(wildcard rtl/top/*.sv))) \
           $(sort $(wildcard rtl/common/*.sv))

# The same cell restrictions as the partition: the platform sets
# DONT_USE_CELLS itself, so only the command line overrides it.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
    WORK_HOME=$(CURDIR)/$(TOP_WORK) \
    PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) \
    PART_LIBS=$(abspath $(TOP_VIEWS)) \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(TOP_DONT_USE)'

# ---------------------------------------------------------------------
# Stage signatures
# ---------------------------------------------------------------------

$(TOP_STAMPS)/synth.sig: STAMP_FILES = $(TOP_RTL) $(TOP_CONFIG) \
    flow/top/rte_top.sdc flow/top/part_views.tcl flow/top/array_registers.tcl \
    $(TOP_PART_FILES) views/sensor/rte_sensor_ss.lib
$(TOP_STAMPS)/synth.sig: STAMP_TEXT = $(TOP_DONT_USE) $(TOOL_VERSIONS)

$(TOP_STAMPS)/floorplan.sig: $(TOP_STAMPS)/synth.sig
$(TOP_STAMPS)/floorplan.sig: STAMP_FILES = $(TOP_STAMPS)/synth.sig \
    flow/top/outline.tcl flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pdn_bridges.tcl \
    flow/top/pdn_stack_pads.tcl flow/top/pdn_partition_joins.tcl \
    flow/part/scan_replace.tcl views/sensor/rte_sensor.lef

$(TOP_STAMPS)/place.sig: $(TOP_STAMPS)/floorplan.sig
$(TOP_STAMPS)/place.sig: STAMP_FILES = $(TOP_STAMPS)/floorplan.sig \
    flow/top/pins.tcl flow/top/scan_stitch.tcl flow/top/pin_stage.tcl flow/top/leaf_stage.tcl \
    flow/top/place_setup.tcl flow/top/node_copies.tcl flow/top/channel_blockages.tcl \
    flow/top/pin_stage_release.tcl flow/top/resize_setup.tcl flow/top/alarm_branch.tcl \
    flow/top/scan_order.tcl \
    flow/top/place_repair.tcl \
    flow/top/ideal_latency.tcl \
    flow/top/part_clock.tcl views/sensor/rte_sensor_ff.lib

$(TOP_STAMPS)/cts.sig: $(TOP_STAMPS)/place.sig
$(TOP_STAMPS)/cts.sig: STAMP_FILES = $(TOP_STAMPS)/place.sig flow/top/cts.mk \
    flow/top/cts_setup.tcl flow/top/cts_repair.tcl flow/top/clock_taps.tcl flow/top/clock_trunk.tcl \
    flow/top/part_clock.tcl

$(TOP_STAMPS)/route.sig: $(TOP_STAMPS)/cts.sig
$(TOP_STAMPS)/route.sig: STAMP_FILES = $(TOP_STAMPS)/cts.sig flow/top/route.mk \
    flow/top/grt_layers.tcl flow/top/grt_restore.tcl

$(TOP_STAMPS)/droute.sig: $(TOP_STAMPS)/route.sig
$(TOP_STAMPS)/droute.sig: STAMP_FILES = $(TOP_STAMPS)/route.sig flow/top/droute.mk

$(TOP_STAMPS)/final.sig: $(TOP_STAMPS)/droute.sig
$(TOP_STAMPS)/final.sig: STAMP_FILES = $(TOP_STAMPS)/droute.sig \
    flow/top/final.tcl flow/top/final_setup.tcl flow/top/final_timing.tcl

$(TOP_STAMPS)/merged.sig: $(TOP_STAMPS)/final.sig
$(TOP_STAMPS)/merged.sig: STAMP_FILES = $(TOP_STAMPS)/final.sig $(TOP_PART_GDS)

# ---------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sig | $(TOP_PART_LIBS)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sig $(TOP_RESULTS)/1_synth.odb | $(TOP_PART_LIBS)
	$(TOP_ORFS) do-floorplan

# Each stage ends with its slack, cells and flavours from
# flow/top/report_stage.tcl, and the placement with a picture.
TOP_REPORT = PART_LIBS=$(TOP_VIEWS) TOP_RESULTS=$(TOP_RESULTS) TOP_STAGE=$(1) \
    openroad -exit -no_init -threads $(NUM_CORES) flow/top/report_stage.tcl \
    | tee $(TOP_LOGS)/report_$(1).log

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sig $(TOP_RESULTS)/2_floorplan.odb | $(TOP_PART_LIBS)
	$(TOP_ORFS) do-place
	$(call TOP_REPORT,3_place)
	TOP_RESULTS=$(TOP_RESULTS) TOP_PICTURE=$(TOP_WORK)/rte_top_place.svg \
	    openroad -exit -no_init flow/top/picture.tcl
	convert $(TOP_WORK)/rte_top_place.svg $(TOP_WORK)/rte_top_place.png

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sig $(TOP_RESULTS)/3_place.odb | $(TOP_PART_LIBS)
	$(TOP_ORFS) do-cts
	$(call TOP_REPORT,4_cts)

# Global routing keeps its own database, so that detailed routing
# restarts from it
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/route.sig $(TOP_RESULTS)/4_cts.odb | $(TOP_PART_LIBS)
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/droute.sig $(TOP_RESULTS)/5_1_grt.odb | $(TOP_PART_LIBS)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call TOP_REPORT,5_route)

# The final database, netlist, SPEF and the top's own GDS, in which the
# partitions are empty cells. The fill is the stock stage; the report
# stage is the project's own (final.tcl keeps the notch's obstructions).
TOP_FINAL := $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v \
    $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.gds

$(TOP_FINAL) &: $(TOP_STAMPS)/final.sig $(TOP_RESULTS)/5_route.odb | $(TOP_PART_LIBS)
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/final.tcl RUN_LOG_NAME_STEM=6_report
	$(TOP_ORFS) do-gds
	$(call TOP_REPORT,6_final)

# The top's layout with the partition's own GDS in each copy. The sensor
# is the analog team's black box, and the kit ships the SRAMs with LEF
# and Liberty only, so their cells stay empty here as in the partition's
# own GDS.
$(TOP_RESULTS)/6_final_merged.gds: $(TOP_STAMPS)/merged.sig $(TOP_FINAL)
	$(TOP_ORFS) do-gds-merged \
	    ADDITIONAL_GDS=$(abspath $(TOP_PART_GDS)) \
	    GDS_ALLOW_EMPTY='rte_sensor|fakeram.*' \
	    GDS_MERGED_FILE=$(abspath $@)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds-merged top
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_FINAL)
top-gds-merged: $(TOP_RESULTS)/6_final_merged.gds
top: top-final

# ---------------------------------------------------------------------
# Top checks
# ---------------------------------------------------------------------

.PHONY: check-floorplan-top top-early
check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	TOP_DB=$(TOP_RESULTS)/3_place.odb \
	    openroad -exit -no_init scripts/check_floorplan_top.tcl

top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/rte_top.toml --early $(TOP_RESULTS)/3_place.odb \
	    --out $(TOP_WORK)/early

TOP_TARGETS := top-final

# A trial global route of the placement, with its overflow by region
TRIAL_GRT := $(TOP_WORK)/trial_grt
.PHONY: top-trial-grt
top-trial-grt: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(TRIAL_GRT)
	TRIAL_DB=$< TRIAL_OUT=$(TRIAL_GRT) TRIAL_ITERATIONS=5 \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/top/trial_grt.tcl \
	    | tee $(TRIAL_GRT)/grt.log
