# =====================================================================
# Makefile
# Bigeye-RTE build from the committed sources
# =====================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

include flow/common/stamp.mk
include flow/part/rtl.mk
-include flow/top/top.mk

# =====================================================================
# Partition
# =====================================================================

PART_CONFIG  := flow/part/config.mk
PART_WORK    := build/part
PART_RESULTS := $(PART_WORK)/results/asap7/rte_part/base
PART_LOGS    := $(PART_WORK)/logs/asap7/rte_part/base
PART_STAMPS  := $(PART_WORK)/stamps

# The platform sets DONT_USE_CELLS itself, so only the command line
# overrides it. DFFHQx4 has no scan twin and is kept out of synthesis.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# Left free, ABC maps 38% of the cells to SLVT against a cap of 32%, so
# synthesis maps to LVT and RVT only, and the repairs after it take SLVT
# where a path needs it.
PART_SYNTH_DONT_USE := $(PART_DONT_USE) *_ASAP7_75t_SL

PART_ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/$(PART_CONFIG) \
    WORK_HOME=$(CURDIR)/$(PART_WORK) \
    NUM_CORES=$(NUM_CORES)
PART_ORFS_SYNTH = $(MAKE) $(PART_ORFS_ARGS) DONT_USE_CELLS='$(PART_SYNTH_DONT_USE)'
PART_ORFS = $(MAKE) $(PART_ORFS_ARGS) DONT_USE_CELLS='$(PART_DONT_USE)'

TOOL_VERSIONS = $(shell yosys -V) $(shell openroad -version) $(FLOW_HOME)

# ---------------------------------------------------------------------
# Stage signatures
# ---------------------------------------------------------------------

$(PART_STAMPS)/yosys.sig: STAMP_FILES = $(patsubst $(CURDIR)/%,%,$(PART_RTL)) \
    $(PART_CONFIG) flow/part/rtl.mk
$(PART_STAMPS)/yosys.sig: STAMP_TEXT = $(PART_SYNTH_DONT_USE) $(TOOL_VERSIONS)

$(PART_STAMPS)/synth.sig: $(PART_STAMPS)/yosys.sig
$(PART_STAMPS)/synth.sig: STAMP_FILES = $(PART_STAMPS)/yosys.sig flow/part/rte_part.sdc
# Its own, or it would take the text of whichever signature asks for it
# first: built on its own it read empty, built for floorplan.sig that
# one's, and the next build redid every stage after synthesis
$(PART_STAMPS)/synth.sig: STAMP_TEXT = $(PART_DONT_USE)

$(PART_STAMPS)/floorplan.sig: $(PART_STAMPS)/synth.sig
$(PART_STAMPS)/floorplan.sig: STAMP_FILES = $(PART_STAMPS)/synth.sig flow/part/floorplan.mk \
    flow/part/macro_place.tcl flow/part/scan_replace.tcl flow/part/pdn.tcl
$(PART_STAMPS)/floorplan.sig: STAMP_TEXT = $(PART_DONT_USE)

$(PART_STAMPS)/global_place.sig: $(PART_STAMPS)/floorplan.sig
$(PART_STAMPS)/global_place.sig: STAMP_FILES = $(PART_STAMPS)/floorplan.sig flow/part/place.mk \
    flow/part/pins.tcl flow/part/supply_connect.tcl flow/part/scan_stitch.tcl

$(PART_STAMPS)/place.sig: $(PART_STAMPS)/global_place.sig
$(PART_STAMPS)/place.sig: STAMP_FILES = $(PART_STAMPS)/global_place.sig

$(PART_STAMPS)/cts.sig: $(PART_STAMPS)/place.sig
$(PART_STAMPS)/cts.sig: STAMP_FILES = $(PART_STAMPS)/place.sig flow/part/cts.mk \
    flow/part/cts_pre.tcl flow/part/cts_post.tcl

$(PART_STAMPS)/grt.sig: $(PART_STAMPS)/cts.sig
$(PART_STAMPS)/grt.sig: STAMP_FILES = $(PART_STAMPS)/cts.sig flow/part/route.mk flow/part/grt_m6.tcl flow/part/m6_window.tcl

$(PART_STAMPS)/route.sig: $(PART_STAMPS)/grt.sig
$(PART_STAMPS)/route.sig: STAMP_FILES = $(PART_STAMPS)/grt.sig

$(PART_STAMPS)/eco.sig: $(PART_STAMPS)/route.sig
$(PART_STAMPS)/eco.sig: STAMP_FILES = $(PART_STAMPS)/route.sig flow/part/eco.tcl flow/part/eco_load.tcl \
    flow/part/rte_part.sdc

$(PART_STAMPS)/fix.sig: $(PART_STAMPS)/eco.sig
$(PART_STAMPS)/fix.sig: STAMP_FILES = $(PART_STAMPS)/eco.sig flow/part/fix.tcl flow/part/eco_load.tcl \
    flow/part/grt_m6.tcl flow/part/m6_window.tcl flow/part/rte_part.sdc flow/part/rte_part_func.sdc

$(PART_STAMPS)/vt.sig: $(PART_STAMPS)/fix.sig
$(PART_STAMPS)/vt.sig: STAMP_FILES = $(PART_STAMPS)/fix.sig flow/part/vt_eco.tcl flow/part/eco_load.tcl \
    flow/part/rte_part.sdc

$(PART_STAMPS)/final.sig: $(PART_STAMPS)/vt.sig
$(PART_STAMPS)/final.sig: STAMP_FILES = $(PART_STAMPS)/vt.sig

# ---------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------

$(PART_RESULTS)/1_2_yosys.v: $(PART_STAMPS)/yosys.sig
	$(PART_ORFS_SYNTH) do-yosys-canonicalize do-yosys

# The netlist does not read the SDC, so a change of constraints redoes
# only the database that carries them
$(PART_RESULTS)/1_synth.odb: $(PART_STAMPS)/synth.sig $(PART_RESULTS)/1_2_yosys.v
	cp flow/part/rte_part.sdc $(PART_RESULTS)/1_2_yosys.sdc
	$(PART_ORFS_SYNTH) do-1_synth

$(PART_RESULTS)/2_floorplan.odb: $(PART_STAMPS)/floorplan.sig $(PART_RESULTS)/1_synth.odb
	$(PART_ORFS) do-floorplan

$(PART_RESULTS)/3_3_place_gp.odb: $(PART_STAMPS)/global_place.sig $(PART_RESULTS)/2_floorplan.odb
	$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PART_RESULTS)/3_place.odb: $(PART_STAMPS)/place.sig $(PART_RESULTS)/3_3_place_gp.odb
	$(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(PART_RESULTS)/4_cts.odb: $(PART_STAMPS)/cts.sig $(PART_RESULTS)/3_place.odb
	$(PART_ORFS) do-cts

$(PART_RESULTS)/5_1_grt.odb: $(PART_STAMPS)/grt.sig $(PART_RESULTS)/4_cts.odb
	$(PART_ORFS) do-5_1_grt

$(PART_RESULTS)/5_route.odb: $(PART_STAMPS)/route.sig $(PART_RESULTS)/5_1_grt.odb
	$(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO stage repairs what misses on the routed database and routes
# only the changes, in three sessions (flow/part/eco.tcl): extraction
# and timing, repair and route, and a check of the result
PART_ECO = $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/part/eco.tcl

$(PART_RESULTS)/5_4_eco.odb: $(PART_STAMPS)/eco.sig $(PART_RESULTS)/5_route.odb
	$(PART_ECO) ECO_STEP=timing RUN_LOG_NAME_STEM=5_4_eco_timing
	$(PART_ECO) ECO_STEP=repair RUN_LOG_NAME_STEM=5_4_eco
	$(PART_ECO) ECO_STEP=check RUN_LOG_NAME_STEM=5_4_eco_check

# Setup misses at the end of hold buffer chains and the drop at SRAM
# clock buffers are mended by moving a pin or a cell and routing the
# changed nets, in three sessions as the ECO stage (flow/part/fix.tcl)
PART_FIX = $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/part/fix.tcl

$(PART_RESULTS)/5_4_fix.odb: $(PART_STAMPS)/fix.sig $(PART_RESULTS)/5_4_eco.odb
	$(PART_FIX) FIX_STEP=timing RUN_LOG_NAME_STEM=5_4_fix_timing
	$(PART_FIX) FIX_STEP=repair RUN_LOG_NAME_STEM=5_4_fix
	$(PART_FIX) FIX_STEP=check RUN_LOG_NAME_STEM=5_4_fix_check

# Setup paths that the route left short are mended by faster flavours of
# their cells, which keep every wire (flow/part/vt_eco.tcl)
PART_VT = $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/part/vt_eco.tcl

$(PART_RESULTS)/5_5_vt.odb: $(PART_STAMPS)/vt.sig $(PART_RESULTS)/5_4_fix.odb
	$(PART_VT) RUN_LOG_NAME_STEM=5_5_vt_eco
	$(PART_VT) RUN_LOG_NAME_STEM=5_5_vt_apply VT_APPLY=1

# The platform has no metal fill (USE_FILL), so the flow's fill step is a
# copy of 5_route.odb. The Vt stage's database is copied in its place.
$(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.gds &: $(PART_STAMPS)/final.sig $(PART_RESULTS)/5_5_vt.odb
	cp $(PART_RESULTS)/5_5_vt.odb $(PART_RESULTS)/6_1_fill.odb
	cp $(PART_RESULTS)/5_5_vt.sdc $(PART_RESULTS)/6_1_fill.sdc
	cp $(PART_RESULTS)/5_5_vt.sdc $(PART_RESULTS)/6_final.sdc
	$(PART_ORFS) do-6_report do-gds

.PHONY: part-synth part-floorplan part-global-place part-place part-cts part-grt part-route part-eco part-fix part-final part
part-synth: $(PART_RESULTS)/1_synth.odb
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-global-place: $(PART_RESULTS)/3_3_place_gp.odb
part-place: $(PART_RESULTS)/3_place.odb
part-cts: $(PART_RESULTS)/4_cts.odb
part-grt: $(PART_RESULTS)/5_1_grt.odb
part-route: $(PART_RESULTS)/5_route.odb
part-eco: $(PART_RESULTS)/5_4_eco.odb
part-fix: $(PART_RESULTS)/5_4_fix.odb
part-final: $(PART_RESULTS)/6_final.gds
part: part-final

# Slack, utilization, congestion and a picture of the placed partition
part-report: $(PART_RESULTS)/3_place.odb
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/part/report_place.tcl RUN_LOG_NAME_STEM=report_place

# ---------------------------------------------------------------------
# Partition checks
# ---------------------------------------------------------------------

CI_PART := build/ci/part

.PHONY: check-floorplan-part ci-part
check-floorplan-part: $(PART_RESULTS)/3_place.odb
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan_part.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CURDIR)/$<

# CI: the flow through global placement, its constraint and supply
# checks, the floorplan and scan targets, and the early sign-off
ci-part: $(PART_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(CI_PART)
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/part/ci_check.tcl \
	    RUN_LOG_NAME_STEM=ci_check CI_ODB=$(CURDIR)/$(CI_PART)/legal.odb \
	    PART_SDC=$(CURDIR)/flow/part/rte_part.sdc
	$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan_part.tcl \
	    RUN_LOG_NAME_STEM=ci_check_floorplan CHECK_ODB=$(CURDIR)/$(CI_PART)/legal.odb
	signoff run signoff/rte_part.toml --early $(CI_PART)/legal.odb \
	    --out $(CI_OUT)/part_early

# ---------------------------------------------------------------------
# Partition timing views and abstract
# ---------------------------------------------------------------------

# Each corner's view comes from a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. Beside each
# view stands that session's mean register clock arrival (.clock), which
# the top's tree allows for at the partition's clock pins.
PART_VIEWS := $(PART_RESULTS)/rte_part.lef $(PART_RESULTS)/rte_part_slow.lib \
    $(PART_RESULTS)/rte_part_fast.lib $(PART_RESULTS)/rte_part_typ.lib \
    $(PART_RESULTS)/rte_part_slow.clock $(PART_RESULTS)/rte_part_fast.clock \
    $(PART_RESULTS)/rte_part_typ.clock

# CI takes them from global placement, the full flow from the final layout.
PART_ABSTRACT_SOURCE ?= 6_final
PART_VIEW_RUN = $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/part/write_views.tcl \
    VIEW_SOURCE=$(PART_ABSTRACT_SOURCE) PART_SDC=$(CURDIR)/flow/part/rte_part.sdc

$(PART_STAMPS)/abstract.sig: $(PART_RESULTS)/$(PART_ABSTRACT_SOURCE).odb
# Private, so that the stage signatures below it do not inherit them
$(PART_STAMPS)/abstract.sig: private STAMP_FILES = $(PART_RESULTS)/$(PART_ABSTRACT_SOURCE).odb \
    flow/part/write_views.tcl flow/part/m6_window.tcl flow/part/rte_part.sdc
$(PART_STAMPS)/abstract.sig: private STAMP_TEXT = $(PART_ABSTRACT_SOURCE)

$(PART_VIEWS) &: $(PART_STAMPS)/abstract.sig
	$(PART_VIEW_RUN) VIEW_NAME=slow CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(PART_VIEW_RUN) VIEW_NAME=fast CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(PART_VIEW_RUN) VIEW_NAME=typ CORNERS= CORNER=TC RUN_LOG_NAME_STEM=views_typ

.PHONY: part-abstract
part-abstract: $(PART_VIEWS)

# =====================================================================
# Hand-off
# =====================================================================

# Each level's views, written from the databases of one build, with the
# sensor's own views beside them. Every file of a level is redone when
# the content of any input of that level changes.
HANDOFF        := build/handoff
HANDOFF_STAMPS := build/stamps/handoff

# The modes that sign-off times, read from a level's configuration
signoff_modes = $(shell awk '/^\[\[mode\]\]/ {block = 1; next} \
    block && /^name *=/ {gsub(/[" ]/, ""); sub(/^name=/, ""); print; block = 0}' $(1))

# ---------------------------------------------------------------------
# Partition hand-off
# ---------------------------------------------------------------------

# The views' database is the hand-off's too. An earlier stage than the
# final one (PART_ABSTRACT_SOURCE=3_3_place_gp) has neither layout nor
# extracted parasitics, so its hand-off leaves out the GDS and the SPEF.
HANDOFF_PART := $(HANDOFF)/rte_part
PART_MODES   := $(call signoff_modes,signoff/rte_part.toml)
PART_SOURCE  := $(PART_RESULTS)/$(PART_ABSTRACT_SOURCE).odb

PART_HANDOFF := $(addprefix $(HANDOFF_PART)/,$(notdir $(PART_VIEWS))) \
    $(HANDOFF_PART)/rte_part.v $(PART_MODES:%=$(HANDOFF_PART)/rte_part_%.sdc)
PART_LAYOUT :=
ifeq ($(PART_ABSTRACT_SOURCE),6_final)
PART_LAYOUT  := $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.spef
PART_HANDOFF += $(HANDOFF_PART)/rte_part.gds $(HANDOFF_PART)/rte_part.spef
endif

# The final stage writes the SPEF with the GDS, so only the GDS is a
# prerequisite. The signature fails on a missing SPEF.
$(HANDOFF_STAMPS)/part.sig: $(PART_VIEWS) $(PART_SOURCE) $(filter %.gds,$(PART_LAYOUT))
$(HANDOFF_STAMPS)/part.sig: private STAMP_FILES = $(PART_VIEWS) $(PART_SOURCE) $(PART_LAYOUT) \
    flow/part/rte_part.sdc flow/part/rte_part_func.sdc flow/common/write_handoff.tcl signoff/rte_part.toml
$(HANDOFF_STAMPS)/part.sig: private STAMP_TEXT = $(PART_ABSTRACT_SOURCE) $(PART_MODES)

PART_HANDOFF_RUN = $(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_handoff.tcl \
    HANDOFF_SOURCE=$(PART_ABSTRACT_SOURCE) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_PART) \
    HANDOFF_SDC=$(CURDIR)/flow/part/rte_part.sdc HANDOFF_FUNC_SDC=$(CURDIR)/flow/part/rte_part_func.sdc

$(PART_HANDOFF) &: $(HANDOFF_STAMPS)/part.sig
	rm -rf $(HANDOFF_PART)
	mkdir -p $(HANDOFF_PART)
	cp $(PART_VIEWS) $(HANDOFF_PART)/
	$(if $(PART_LAYOUT),cp $(PART_RESULTS)/6_final.gds $(HANDOFF_PART)/rte_part.gds)
	$(if $(PART_LAYOUT),cp $(PART_RESULTS)/6_final.spef $(HANDOFF_PART)/rte_part.spef)
	$(PART_HANDOFF_RUN) HANDOFF_MODE= RUN_LOG_NAME_STEM=handoff_netlist
	for mode in $(PART_MODES); do \
	    $(PART_HANDOFF_RUN) HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=handoff_$$mode || exit 1; \
	done

.PHONY: part-handoff
part-handoff: $(PART_HANDOFF)

# ---------------------------------------------------------------------
# Sensor hand-off
# ---------------------------------------------------------------------

# The analog team's views as written, and the port stub from the RTL
HANDOFF_SENSOR := $(HANDOFF)/rte_sensor
SENSOR_FILES   := views/sensor/rte_sensor.lef views/sensor/rte_sensor_ss.lib \
    views/sensor/rte_sensor_tt.lib views/sensor/rte_sensor_ff.lib rtl/top/rte_sensor.sv
SENSOR_HANDOFF := $(addprefix $(HANDOFF_SENSOR)/,$(notdir $(SENSOR_FILES)))

$(HANDOFF_STAMPS)/sensor.sig: private STAMP_FILES = $(SENSOR_FILES)

$(SENSOR_HANDOFF) &: $(HANDOFF_STAMPS)/sensor.sig
	rm -rf $(HANDOFF_SENSOR)
	mkdir -p $(HANDOFF_SENSOR)
	cp $(SENSOR_FILES) $(HANDOFF_SENSOR)/

.PHONY: sensor-handoff
sensor-handoff: $(SENSOR_HANDOFF)

# ---------------------------------------------------------------------
# Top hand-off
# ---------------------------------------------------------------------

# The top's own and merged GDS, SPEF, abstract, netlist, the SDC of each
# mode, and a timing view of each corner from a session of its own
HANDOFF_TOP := $(HANDOFF)/rte_top
TOP_MODES   := $(call signoff_modes,signoff/rte_top.toml)

TOP_HANDOFF := $(addprefix $(HANDOFF_TOP)/,rte_top.gds rte_top_merged.gds rte_top.spef \
    rte_top.lef rte_top_slow.lib rte_top_typ.lib rte_top_fast.lib rte_top.v) \
    $(TOP_MODES:%=$(HANDOFF_TOP)/rte_top_%.sdc)

# The flow's corners load the partition's and the sensor's slow and fast
# views, so the top's typical session is given their typical ones
TOP_TYPICAL_LIBS := $(abspath $(TOP_PART_VIEWS))/rte_part_typ.lib $(CURDIR)/views/sensor/rte_sensor_tt.lib

$(HANDOFF_STAMPS)/top.sig: $(TOP_FINAL) $(TOP_RESULTS)/6_final_merged.gds
$(HANDOFF_STAMPS)/top.sig: private STAMP_FILES = $(TOP_FINAL) $(TOP_RESULTS)/6_final_merged.gds \
    $(TOP_PART_LIBS) $(TOP_PART_VIEWS)/rte_part_typ.lib $(wildcard views/sensor/*.lib) \
    flow/top/rte_top.sdc flow/top/write_views.tcl flow/common/write_handoff.tcl signoff/rte_top.toml
$(HANDOFF_STAMPS)/top.sig: private STAMP_TEXT = $(TOP_MODES)

TOP_VIEW_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/write_views.tcl \
    HANDOFF_DIR=$(CURDIR)/$(HANDOFF_TOP) TOP_SDC=$(CURDIR)/flow/top/rte_top.sdc
TOP_HANDOFF_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_handoff.tcl \
    HANDOFF_SOURCE=6_final HANDOFF_DIR=$(CURDIR)/$(HANDOFF_TOP) \
    HANDOFF_SDC=$(CURDIR)/flow/top/rte_top.sdc

$(TOP_HANDOFF) &: $(HANDOFF_STAMPS)/top.sig
	rm -rf $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_TOP)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_TOP)/rte_top.gds
	cp $(TOP_RESULTS)/6_final_merged.gds $(HANDOFF_TOP)/rte_top_merged.gds
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_TOP)/rte_top.spef
	$(TOP_VIEW_RUN) VIEW_NAME=slow CORNERS=slow RUN_LOG_NAME_STEM=handoff_slow
	$(TOP_VIEW_RUN) VIEW_NAME=typ CORNERS= CORNER=TC ADDITIONAL_LIBS='$(TOP_TYPICAL_LIBS)' \
	    RUN_LOG_NAME_STEM=handoff_typ
	$(TOP_VIEW_RUN) VIEW_NAME=fast CORNERS=fast RUN_LOG_NAME_STEM=handoff_fast
	$(TOP_HANDOFF_RUN) HANDOFF_MODE= RUN_LOG_NAME_STEM=handoff_netlist
	for mode in $(TOP_MODES); do \
	    $(TOP_HANDOFF_RUN) HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=handoff_$$mode || exit 1; \
	done

.PHONY: top-handoff handoff
top-handoff: $(TOP_HANDOFF)

handoff: part-handoff sensor-handoff top-handoff
	$(MAKE) --no-print-directory handoff-check

# ---------------------------------------------------------------------
# Hand-off checks
# ---------------------------------------------------------------------

# Each level's files present, and each LEF, Liberty and SDC read back
# without a warning. The top's SDC is read on its netlist with the
# partition's and the sensor's views from the hand-off.
HANDOFF_CHECK := build/checks/handoff

.PHONY: handoff-check handoff-check-part handoff-check-sensor handoff-check-top
handoff-check-part:
	SENSOR_VIEWS=$(HANDOFF_SENSOR) scripts/handoff/check_views.sh $(HANDOFF_CHECK)/rte_part rte_part $(PART_HANDOFF)

handoff-check-sensor:
	scripts/handoff/check_views.sh $(HANDOFF_CHECK)/rte_sensor rte_sensor $(SENSOR_HANDOFF)

# The worst setup and hold slack of the top on the partition's view may
# differ from the flat design's by 2% of the mode's period: sign-off's
# tolerance for a recorded slack (record_percent, 'signoff help limits').
HANDOFF_TOLERANCE_PERCENT := 2

handoff-check-top:
	status=0; \
	SENSOR_VIEWS=$(HANDOFF_SENSOR) VIEW_LIBERTY=$(HANDOFF_PART)/rte_part_slow.lib \
	    scripts/handoff/check_views.sh $(HANDOFF_CHECK)/rte_top rte_top $(TOP_HANDOFF) || status=1; \
	HANDOFF_DIR=$(HANDOFF) scripts/handoff/compare_timing.sh $(HANDOFF_CHECK)/timing \
	    $(HANDOFF_TOLERANCE_PERCENT) $(TOP_MODES) || status=1; \
	exit $$status

# Every level is checked, and the target fails at the end if any failed
HANDOFF_CHECKS := handoff-check-part handoff-check-sensor handoff-check-top

handoff-check:
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: failed:$$failed"; exit 1; fi
	@echo "handoff-check: every view read back and the top's timing agrees"

# =====================================================================
# Project checks beside sign-off
# =====================================================================

CHECKS := build/checks

# Every chain of the final partition netlist shifted through, against the
# chain lengths that its stitch printed
.PHONY: scan-shift-part four-state
scan-shift-part: $(PART_RESULTS)/6_final.odb
	scripts/scan_shift/run.sh part $(PART_RESULTS)/6_final.v $(CHECKS)/scan_shift_part \
	    $(PART_LOGS)/3_1_place_gp_skip_io.log

# The top's chains run through the final partition netlist, against the
# lengths of their reorder after global placement
.PHONY: scan-shift-top
scan-shift-top: $(TOP_FINAL) $(PART_RESULTS)/6_final.odb
	scripts/scan_shift/run.sh top $(TOP_RESULTS)/6_final.v $(CHECKS)/scan_shift_top \
	    $(TOP_LOGS)/3_4_place_resized.log $(PART_RESULTS)/6_final.v

# Icarus does not read the RTL as written (see the script), so the
# simulation runs on the RTL as Yosys elaborates it
four-state:
	FORM=elaborated scripts/four_state/run.sh $(CHECKS)/four_state

# Targets that sign-off does not measure, and flat timing across both
# levels on the extracted parasitics of both sign-off runs
.PHONY: targets
targets:
	TARGETS_OUT=$(CHECKS)/targets scripts/targets/run_all.sh

# ---------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------

# Both levels from the sources to GDS, the whole sign-off run of each,
# then the project's own checks. A failing step does not stop the rest;
# the target fails at the end if any did.
SIGNOFF_STEPS := signoff-part signoff-top scan-shift-part scan-shift-top four-state targets

.PHONY: signoff $(SIGNOFF_STEPS)
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

signoff-part: $(PART_RESULTS)/6_final.gds $(PART_VIEWS)
	signoff run signoff/rte_part.toml -j $(NUM_CORES)

signoff-top: top-gds-merged
	signoff run signoff/rte_top.toml -j $(NUM_CORES) -D part=$(TOP_PART_VIEWS)

# =====================================================================
# Continuous integration
# =====================================================================

# The README's test command. Function checks of both levels run beside the
# partition flow, which ends in the partition's CI and floorplan checks;
# both levels get the early sign-off.
CI_OUT := build/ci

.PHONY: test test-function-top test-function-part test-flow
test: test-function-top test-function-part test-flow
	@echo "CI: all checks passed"

test-function-top:
	signoff run signoff/rte_top.toml --only lock,design,bench,coverage,mutants -j 3 \
	    --out $(CI_OUT)/top_function

test-function-part:
	signoff run signoff/rte_part.toml --only lock,design,bench,coverage,mutants -j 3 \
	    --out $(CI_OUT)/part_function

# The top's floorplan does not yet take the partition's own views (its
# pins miss the M6 track grid at place_macro), so CI judges the top's
# constraints on its synthesized netlist.
test-flow: ci-part
	$(MAKE) -j1 --no-print-directory part-abstract top-synth \
	    PART_ABSTRACT_SOURCE=3_3_place_gp
	signoff run signoff/rte_top.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	    --out $(CI_OUT)/top_early

# =====================================================================
# Everything
# =====================================================================

.PHONY: all
all: part $(TOP_TARGETS) handoff
