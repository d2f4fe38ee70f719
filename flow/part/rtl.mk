# =====================================================================
# rtl.mk
# Partition RTL file list by glob
# =====================================================================

ifndef PART_ROOT
PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

PART_RTL ?= $(sort $(wildcard $(PART_ROOT)/rtl/part/*.sv)) \
            $(sort $(wildcard $(PART_ROOT)/rtl/common/*.sv))
