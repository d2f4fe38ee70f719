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
                  $(TOP_PART_VIEWS)/rte_part_fast.lib

TOP_RTL := $(filter-out rtl/top/rte_sensor.sv,$(sort $(wildcard rtl/top/*.sv))) \
           $(sort $(wildcard rtl/common/*.sv))

# The same cell restrictions as the partition: the platform sets
# DONT_USE_CELLS itself, so only the command line overrides it.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
    WORK_HOME=$(CURDIR)/$(TOP_WORK) \
    PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(TOP_DONT_USE)'

# ---------------------------------------------------------------------
# Stage signatures
# ---------------------------------------------------------------------

$(TOP_STAMPS)/synth.sig: STAMP_FILES = $(TOP_RTL) $(TOP_CONFIG) \
    flow/top/rte_top.sdc $(TOP_PART_FILES) views/sensor/rte_sensor_ss.lib
$(TOP_STAMPS)/synth.sig: STAMP_TEXT = $(TOP_DONT_USE) $(TOOL_VERSIONS)

$(TOP_STAMPS)/floorplan.sig: $(TOP_STAMPS)/synth.sig
$(TOP_STAMPS)/floorplan.sig: STAMP_FILES = $(TOP_STAMPS)/synth.sig \
    flow/top/outline.tcl flow/top/floorplan.tcl flow/top/pdn.tcl \
    flow/part/scan_replace.tcl views/sensor/rte_sensor.lef

$(TOP_STAMPS)/place.sig: $(TOP_STAMPS)/floorplan.sig
$(TOP_STAMPS)/place.sig: STAMP_FILES = $(TOP_STAMPS)/floorplan.sig \
    flow/top/pins.tcl views/sensor/rte_sensor_ff.lib

# ---------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sig
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sig $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sig $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place
	PART_VIEWS=$(TOP_PART_VIEWS) \
	    openroad -exit -no_init -threads $(NUM_CORES) flow/top/report_place.tcl \
	    | tee $(TOP_LOGS)/report_place.log
	openroad -exit -no_init flow/top/picture.tcl
	convert $(TOP_WORK)/rte_top_place.svg $(TOP_WORK)/rte_top_place.png

.PHONY: top-synth top-floorplan top-place top
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top: top-place

# ---------------------------------------------------------------------
# Top checks
# ---------------------------------------------------------------------

.PHONY: check-floorplan-top top-early
check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	TOP_DB=$(TOP_RESULTS)/3_place.odb \
	    openroad -exit -no_init scripts/check_floorplan_top.tcl

top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/rte_top.toml --early $(TOP_RESULTS)/3_place.odb

TOP_TARGETS := top-place
