# =====================================================================
# config.mk
# ORFS settings for the rte_top level
# =====================================================================

export TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME     = rte_top
export DESIGN_NICKNAME = rte_top
export PLATFORM        = asap7

# ---------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------

# The sensor's stub stays out: its Liberty stands for it
export VERILOG_FILES ?= $(filter-out %/rte_sensor.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))) \
                        $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv))
export SDC_FILE       = $(TOP_FLOW)/rte_top.sdc

export ABC_CLOCK_PERIOD_IN_PS = 1000

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

# Abstract views of the hardened partition
PART_VIEWS ?= $(TOP_ROOT)/build/part/results/asap7/rte_part/base
PART_LIBS  ?= $(TOP_ROOT)/build/top/views
SENSOR_VIEWS = $(TOP_ROOT)/views/sensor

export SYNTH_BLACKBOXES = rte_part rte_sensor

export ADDITIONAL_LEFS = $(PART_VIEWS)/rte_part.lef \
                         $(SENSOR_VIEWS)/rte_sensor.lef
export ADDITIONAL_LIBS = $(PART_LIBS)/rte_part_slow.lib \
                         $(SENSOR_VIEWS)/rte_sensor_ss.lib

# ---------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------

# Synthesis maps at SS; the later stages load both corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PART_LIBS)/rte_part_slow.lib \
                        $(SENSOR_VIEWS)/rte_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PART_LIBS)/rte_part_fast.lib \
                        $(SENSOR_VIEWS)/rte_sensor_ff.lib

# LVT first gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# ---------------------------------------------------------------------
# Synthesis, as for the partition
# ---------------------------------------------------------------------

# slang reads the unpacked port arrays and assertions of the RTL
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc

# Unpacked arrays become flip-flops named by element and bit
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/array_registers.tcl

# The stock adder map (FAx1, HAxp5) is slower than ABC's own adders at this clock
export ADDER_MAP_FILE =

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

# The L-shaped die follows from the partition's size
export DIE_AREA  := $(shell tclsh $(TOP_FLOW)/outline.tcl $(PART_VIEWS)/rte_part.lef die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW)/outline.tcl $(PART_VIEWS)/rte_part.lef core)

export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/part/scan_replace.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
# The partitions' M6 supply straps continue across the vertical channels
export POST_PDN_TCL       = $(TOP_FLOW)/pdn_bridges.tcl

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5

export PLACE_DENSITY = 0.60

# The top's congestion is the through wiring of the channels and strips
# between fixed pins, which spreading cells cannot relieve: with the
# routability mode on, 26 rounds inflated the 4,876 um2 of cells to
# 80,650 um2 in 80 minutes while a fifth of the estimate's tiles stayed
# over capacity. The trial global route judges congestion instead.
export GPL_ROUTABILITY_DRIVEN = 0

# The timing rounds' buffers are removed and the scan chains relinked
# on the placed cells before repair
export PRE_RESIZE_TCL = $(TOP_FLOW)/resize_setup.tcl

# Repair can put a buffer in the notch, outside the L, or over a
# partition: top placement 5 left wire35179 at (402.0, 416.5), beyond
# the legalizer's default reach of 500 sites and 100 rows
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# Chains stitched once the cells have a first place, so that the pin
# placer sees them
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

# The ray port's pin stage, the leaf port and the node register copies
# are held in place through global placement, the channels are closed
# to it, and setup is repaired once the cells are legal
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/place_setup.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/pin_stage_release.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# ---------------------------------------------------------------------
# Later stages
# ---------------------------------------------------------------------

# Kept apart, so that a change there redoes only the stages that read it
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk

# ---------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
