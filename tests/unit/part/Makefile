# =====================================================================
# Makefile
# Partition smoke bench on Verilator
# =====================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/unit_part
STANDIN   := standin
KIT       := $(FLOW_HOME)/platforms/asap7/verilog
BOX_UNITS ?= 2
SEED      ?= 1
PLUSARGS  ?=
SRAM      ?= overwrite
THREADS   ?= 2

PART_RTL := \
  $(ROOT)/rtl/common/clock_gate.sv \
  $(ROOT)/rtl/part/list_ram.sv \
  $(ROOT)/rtl/part/ray_ram.sv \
  $(ROOT)/rtl/part/node_buf.sv \
  $(ROOT)/rtl/part/chunk_allocator.sv \
  $(ROOT)/rtl/part/list_queue.sv \
  $(ROOT)/rtl/part/list_mgr.sv \
  $(ROOT)/rtl/part/part_ctrl.sv \
  $(ROOT)/rtl/part/ray_issue.sv \
  $(ROOT)/rtl/part/hit_route.sv \
  $(ROOT)/rtl/part/leaf_fifo.sv \
  $(ROOT)/rtl/part/rte_part.sv

# Box test units: behavioural stand-ins with the fixed ports and latencies
BOX_MODELS := $(ROOT)/rtl/part/box_pkg.sv $(STANDIN)/box_setup.sv $(STANDIN)/box_test.sv

# SRAM models
# The kit models OR a write into the old word. The default run uses a
# copy that overwrites, as the sign-off model does; SRAM=kit runs the
# kit's own models.
ifeq ($(SRAM),kit)
SRAM_MODELS := $(KIT)/fakeram7_256x32.v $(KIT)/fakeram_256x128.v
else
SRAM_MODELS := $(BUILD)/sram/fakeram7_256x32.v $(BUILD)/sram/fakeram_256x128.v
endif

OBJ := $(BUILD)/obj_b$(BOX_UNITS)_$(SRAM)

.PHONY: run all clean

all:
	$(MAKE) run BOX_UNITS=2
	$(MAKE) run BOX_UNITS=1

run: $(OBJ)/Vpart_tb
	$(OBJ)/Vpart_tb +verilator+seed+$(SEED) $(PLUSARGS)

$(BUILD)/sram/%.v: $(KIT)/%.v
	mkdir -p $(dir $@)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(OBJ)/Vpart_tb: part_tb.sv icg_cell.sv $(PART_RTL) $(BOX_MODELS) $(SRAM_MODELS)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --assert --timescale 1ns/1ps \
	  -GBOX_UNITS=$(BOX_UNITS) --top-module part_tb \
	  --Mdir $(OBJ) -o Vpart_tb \
	  icg_cell.sv $(SRAM_MODELS) $(BOX_MODELS) $(PART_RTL) part_tb.sv

clean:
	rm -rf $(BUILD)/obj_* $(BUILD)/sram
