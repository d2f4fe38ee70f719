# =====================================================================
# config.mk
# ORFS settings for the rte_part partition
# =====================================================================

PART_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PART_FLOW)/rtl.mk

export DESIGN_NAME     = rte_part
export DESIGN_NICKNAME = rte_part
export PLATFORM        = asap7

# ---------------------------------------------------------------------
# Sources and constraints
# ---------------------------------------------------------------------

export VERILOG_FILES ?= $(PART_RTL)
export SDC_FILE       = $(PART_FLOW)/rte_part.sdc

export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ---------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------

# Synthesis maps at SS; the later stages load both corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT first gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------

# slang reads the immediate assertions that the built-in reader rejects
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc

# The stock adder map (FAx1, HAxp5) is slower than ABC's own adders at this clock
export ADDER_MAP_FILE =

# ---------------------------------------------------------------------
# Later stages
# ---------------------------------------------------------------------

# Kept apart so that their edits redo only the stages that read them
include $(PART_FLOW)/floorplan.mk
include $(PART_FLOW)/place.mk
include $(PART_FLOW)/cts.mk
include $(PART_FLOW)/route.mk

# ---------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------

export HOLD_SLACK_MARGIN   = 20
export SKIP_REPORT_METRICS = 1
