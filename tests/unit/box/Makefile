# =====================================================================
# Makefile
# Box setup and box test unit checks
# =====================================================================

ROOT         := $(abspath ../../..)
BUILD        := $(ROOT)/build/unit_box
VECTORS      ?= 400000
SEED         ?= 1
THREADS      ?= 2
STAGE_BUDGET ?= 850
TOPS         ?= box_setup box_test
LIBRARY_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Threshold voltages for timing, fastest first. Synthesis maps to the first,
# and cells with slack move on to the slower ones after synthesis.
VT           ?= LVT RVT
VT_NAME      := $(shell echo $(VT) | tr 'A-Z ' 'a-z_')
VT_SUFFIXES  := $(patsubst %VT,%,$(VT))
TIMING       := $(BUILD)/$(VT_NAME)

RTL := box_pkg.sv rp_round.sv rp_normalize.sv fp32_sub.sv fp32_norm.sv rp_offset.sv rp_plane.sv rp_align.sv box_setup.sv box_test.sv
SOURCES := $(addprefix $(ROOT)/rtl/part/,$(RTL)) $(CURDIR)/box_unit_top.sv

.PHONY: all test timing clean

all: test

# Unit test
$(BUILD)/obj/Vbox_unit_top: $(SOURCES) box_unit_tb.cpp box_model.h
	mkdir -p $(BUILD)/obj
	verilator --cc --exe --build -j $(THREADS) -O2 -Wno-fatal --top-module box_unit_top \
	  --Mdir $(BUILD)/obj -CFLAGS "-O2 -I$(CURDIR)" $(SOURCES) $(CURDIR)/box_unit_tb.cpp

test: $(BUILD)/obj/Vbox_unit_top
	$(BUILD)/obj/Vbox_unit_top $(VECTORS) $(SEED) | tee $(BUILD)/test.log

# Run-time copies of the SS libraries
$(TIMING)/lib/.copied:
	mkdir -p $(TIMING)/lib
	for vt in $(VT); do \
	  for name in AO_$${vt}_SS_nldm_211120 INVBUF_$${vt}_SS_nldm_220122 OA_$${vt}_SS_nldm_211120 SIMPLE_$${vt}_SS_nldm_211120; do \
	    zcat $(LIBRARY_DIR)/asap7sc7p5t_$$name.lib.gz > $(TIMING)/lib/asap7sc7p5t_$$name.lib; \
	  done; \
	done
	for vt in $(VT); do \
	  cp $(LIBRARY_DIR)/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib $(TIMING)/lib/; \
	done
	touch $@

# Standalone synthesis and timing, one temporary folder each because
# parallel runs share the Liberty cache of ABC otherwise
timing: $(TIMING)/lib/.copied
	for top in $(TOPS); do \
	  mkdir -p $(TIMING)/tmp_$$top; \
	  cd $(ROOT) && TOP=$$top OUTPUT=$(TIMING) MAP_VT=$(word 1,$(VT)) TMPDIR=$(TIMING)/tmp_$$top yosys -q -c tests/unit/box/synth.tcl > $(TIMING)/$${top}_synth.log 2>&1 || exit 1; \
	  TOP=$$top OUTPUT=$(TIMING) VT_SUFFIXES="$(VT_SUFFIXES)" STAGE_BUDGET=$(STAGE_BUDGET) sta -no_init -exit tests/unit/box/sta.tcl > $(TIMING)/$${top}_sta.log 2>&1 || exit 1; \
	  echo "$$top"; \
	  grep -E "^cells |^=====|^ +[0-9.]+ +data arrival|slack \(" $(TIMING)/$${top}_sta.log; \
	done

clean:
	rm -rf $(BUILD)
