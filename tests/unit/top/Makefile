# =====================================================================
# Makefile
# Smoke bench of rte_top on Verilator
# =====================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/unit_top
KIT       := $(FLOW_HOME)/platforms/asap7/verilog
THREADS   ?= 2

# PART=real runs the partition's RTL, and PART=standin runs the behavioural
# stand-in kept in build/unit_top
PART      ?= real

TOP_RTL   := $(filter-out %/rte_sensor.sv,$(wildcard $(ROOT)/rtl/top/*.sv)) $(ROOT)/rtl/common/clock_gate.sv
BENCH     := top_bench_pkg.sv rte_sensor_model.sv icg_cell.sv rte_top_tb.sv

# The kit's SRAM models OR a write into the old word, so the bench runs
# copies that overwrite, as the sign-off model does
SRAM      := $(BUILD)/models/fakeram7_256x32.v $(BUILD)/models/fakeram_256x128.v

ifeq ($(PART),real)
PART_RTL  := $(filter-out %/box_pkg.sv,$(wildcard $(ROOT)/rtl/part/*.sv)) $(SRAM)
PART_PKG  := $(wildcard $(ROOT)/rtl/part/box_pkg.sv)
else
PART_RTL  := rte_part_standin.sv
PART_PKG  :=
endif

OBJ       := $(BUILD)/obj_$(PART)

.PHONY: run

run: $(OBJ)/Vrte_top_tb
	cd $(ROOT) && $(OBJ)/Vrte_top_tb

$(OBJ)/Vrte_top_tb: $(TOP_RTL) $(PART_PKG) $(PART_RTL) $(BENCH)
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module rte_top_tb -Mdir $(OBJ) \
	  $(PART_PKG) $(BENCH) $(TOP_RTL) $(PART_RTL)

$(BUILD)/models/%.v: $(KIT)/%.v
	mkdir -p $(dir $@)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
