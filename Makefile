# Manitoulin-PLA build

NUM_CORES ?= 4
SCAN ?= 1

PROJECT_ROOT := $(CURDIR)
BUILD := $(PROJECT_ROOT)/build
OPENROAD ?= openroad
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
ORFS_MAKEFILE := $(FLOW_HOME)/Makefile
STAMP := $(PROJECT_ROOT)/flow/common/stamp.sh

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

export PROJECT_ROOT NUM_CORES SCAN FLOW_HOME PDK_ROOT

# Run one OpenROAD stage script with its log and run time
# $(call run_stage,SCRIPT,LOG)
define run_stage
mkdir -p $(dir $(2)); \
start=$$(date +%s); \
$(OPENROAD) -no_init -no_splash -exit $(1) 2>&1 | tee $(2); \
echo "Elapsed $$(( $$(date +%s) - start )) s" | tee -a $(2)
endef

# Channel partition

CHAN := $(BUILD)/mpla_chan
CHAN_ORFS := $(CHAN)/orfs
CHAN_RTL = $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/chan/*.v))
CHAN_SDC := flow/chan/mpla_chan_func.sdc
CHAN_COMMON := flow/common/kit.tcl flow/common/design.tcl flow/common/checks.tcl \
               flow/chan/settings.tcl
CHAN_STAGES := $(CHAN)/2_floorplan.odb $(CHAN)/2_pdn.odb $(CHAN)/3_gpl.odb $(CHAN)/3_place.odb \
               $(CHAN)/4_cts.odb $(CHAN)/5_route.odb $(CHAN)/6_final.odb
CHAN_CORNERS := slow fast typ
CHAN_VIEWS := $(CHAN)/views/mpla_chan.lef $(foreach corner,$(CHAN_CORNERS),$(CHAN)/views/mpla_chan_$(corner).lib)

.PHONY: chan-synth chan-floorplan chan-pdn chan-gpl chan-place chan-cts chan-route chan-final chan-views \
        chan-check chan-clock-check chan-ci chan-image chan-final-image chan-clean

$(CHAN_STAGES) $(CHAN_VIEWS) chan-check chan-clock-check chan-image: export BUILD_DIR := $(CHAN)
$(CHAN_STAGES) $(CHAN_VIEWS) chan-check chan-clock-check chan-image: export SDC_FILE := $(PROJECT_ROOT)/$(CHAN_SDC)

chan-synth: $(CHAN)/1_synth.v
chan-floorplan: $(CHAN)/2_floorplan.odb
chan-pdn: $(CHAN)/2_pdn.odb
chan-gpl: $(CHAN)/3_gpl.odb
chan-place: $(CHAN)/3_place.odb
chan-cts: $(CHAN)/4_cts.odb
chan-route: $(CHAN)/5_route.odb
chan-final: $(CHAN)/6_final.odb $(CHAN)/6_final.gds
chan-views: $(CHAN_VIEWS) $(CHAN)/views/mpla_chan_func.sdc $(CHAN)/views/mpla_chan_shift.sdc

# Stamps of each stage's inputs, each after the stage that it reads
$(CHAN)/stamps/synth: FORCE
	@$(STAMP) $@ $(CHAN_RTL) flow/chan/config.mk flow/common/synth.tcl flow/common/clock_gate_map.v

$(CHAN)/stamps/floorplan: $(CHAN)/1_synth.v FORCE
	@$(STAMP) $@ $(CHAN)/1_synth.v $(CHAN_SDC) $(CHAN_COMMON) flow/common/tracks.tcl \
	  flow/chan/floorplan.tcl flow/chan/pins.tcl -- SCAN=$(SCAN)

$(CHAN)/stamps/pdn: $(CHAN)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(CHAN)/2_floorplan.odb $(CHAN_COMMON) flow/common/grid.tcl flow/chan/pdn.tcl

$(CHAN)/stamps/gpl: $(CHAN)/2_pdn.odb FORCE
	@$(STAMP) $@ $(CHAN)/2_pdn.odb $(CHAN_SDC) $(CHAN_COMMON) flow/common/routing.tcl \
	  flow/chan/place.tcl flow/chan/scan.tcl -- SCAN=$(SCAN)

$(CHAN)/stamps/place: $(CHAN)/3_gpl.odb FORCE
	@$(STAMP) $@ $(CHAN)/3_gpl.odb $(CHAN_SDC) $(CHAN_COMMON) flow/common/routing.tcl \
	  flow/chan/detail_place.tcl

$(CHAN)/stamps/cts: $(CHAN)/3_place.odb FORCE
	@$(STAMP) $@ $(CHAN)/3_place.odb $(CHAN_SDC) $(CHAN_COMMON) flow/common/routing.tcl \
	  flow/chan/cts.tcl

$(CHAN)/stamps/route: $(CHAN)/4_cts.odb FORCE
	@$(STAMP) $@ $(CHAN)/4_cts.odb $(CHAN_SDC) $(CHAN_COMMON) flow/common/routing.tcl \
	  flow/chan/route.tcl

$(CHAN)/stamps/final: $(CHAN)/5_route.odb FORCE
	@$(STAMP) $@ $(CHAN)/5_route.odb $(CHAN_COMMON) flow/chan/finish.tcl

$(CHAN)/stamps/views: $(CHAN)/6_final.odb FORCE
	@$(STAMP) $@ $(CHAN)/6_final.odb $(CHAN_SDC) $(CHAN_COMMON) flow/common/grid.tcl flow/chan/views.tcl

# Synthesize with ORFS, starting afresh so that its own date checks don't skip a step
$(CHAN)/1_synth.v: $(CHAN)/stamps/synth
	rm -rf $(CHAN_ORFS)
	mkdir -p $(CHAN)/logs
	start=$$(date +%s); \
	$(MAKE) -f $(ORFS_MAKEFILE) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/chan/config.mk \
	  WORK_HOME=$(CHAN_ORFS) synth 2>&1 | tee $(CHAN)/logs/1_synth.log; \
	echo "Elapsed $$(( $$(date +%s) - start )) s" | tee -a $(CHAN)/logs/1_synth.log
	cp $(CHAN_ORFS)/results/ihp-sg13g2/mpla_chan/base/1_2_yosys.v $@
	cp $(CHAN_ORFS)/reports/ihp-sg13g2/mpla_chan/base/synth_stat.txt $(CHAN)/logs/1_synth_stat.txt

$(CHAN)/2_floorplan.odb: $(CHAN)/stamps/floorplan
	$(call run_stage,flow/chan/floorplan.tcl,$(CHAN)/logs/2_floorplan.log)

$(CHAN)/2_pdn.odb: $(CHAN)/stamps/pdn
	$(call run_stage,flow/chan/pdn.tcl,$(CHAN)/logs/2_pdn.log)

$(CHAN)/3_gpl.odb: $(CHAN)/stamps/gpl
	$(call run_stage,flow/chan/place.tcl,$(CHAN)/logs/3_gpl.log)

$(CHAN)/3_place.odb: $(CHAN)/stamps/place
	$(call run_stage,flow/chan/detail_place.tcl,$(CHAN)/logs/3_place.log)

$(CHAN)/4_cts.odb: $(CHAN)/stamps/cts
	$(call run_stage,flow/chan/cts.tcl,$(CHAN)/logs/4_cts.log)

$(CHAN)/5_route.odb: $(CHAN)/stamps/route
	$(call run_stage,flow/chan/route.tcl,$(CHAN)/logs/5_route.log)

$(CHAN)/6_final.odb: $(CHAN)/stamps/final
	$(call run_stage,flow/chan/finish.tcl,$(CHAN)/logs/6_final.log)

# Stream the final layout with the kit's layer map, the cells' and banks'
# layouts merged in. KLayout finds the LEFs relative to the DEF's folder.
CHAN_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
             $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
CHAN_GDS_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds
$(CHAN)/6_final.gds: $(CHAN)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $(CHAN)/6_final.lyt \
	  --lef-files $(CHAN_LEFS) --reference-dir $(CHAN) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	start=$$(date +%s); \
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=mpla_chan -rd in_def=$(CHAN)/6_final.def \
	  -rd in_files="$(CHAN_GDS_CELLS)" -rd seal_file="" -rd out_file=$(CHAN)/6_final_part.gds \
	  -rd tech_file=$(CHAN)/6_final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CHAN)/logs/6_gds.log; \
	echo "Elapsed $$(( $$(date +%s) - start )) s" | tee -a $(CHAN)/logs/6_gds.log
	mv $(CHAN)/6_final_part.gds $@

# Views for the top, one corner a session
$(CHAN)/views/mpla_chan.lef: $(CHAN)/stamps/views
	export CHAN_VIEW=lef; $(call run_stage,flow/chan/views.tcl,$(CHAN)/logs/7_views_lef.log)

$(CHAN)/views/mpla_chan_%.lib: $(CHAN)/stamps/views $(CHAN)/views/mpla_chan_func.sdc
	export CHAN_VIEW=$*; $(call run_stage,flow/chan/views.tcl,$(CHAN)/logs/7_views_$*.log)

# Give the views' constraints no driving cell, since write_timing_model
# counts the clock port's driver into every arc
$(CHAN)/views/mpla_chan_%.sdc: flow/chan/mpla_chan_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.tmp
	mv $@.tmp $@

# Hold the placed partition to its floorplan and scan targets
CHECK_DB ?= $(CHAN)/3_place.odb
chan-check: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Hold the clock trees to the skew and insertion budgets at each corner.
# The final database is timed with the views' extracted parasitics, any
# other stage from its placement.
CLOCK_DB ?= $(CHAN)/6_final.odb
CLOCK_EXTRACTED := $(filter $(CHAN)/6_final.odb,$(abspath $(CLOCK_DB)))
chan-clock-check: $(CLOCK_DB) $(if $(CLOCK_EXTRACTED),$(CHAN_VIEWS))
	mkdir -p $(CHAN)/reports
	for corner in slow typ fast; do \
	  CHECK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner \
	  CHECK_SPEF=$(if $(CLOCK_EXTRACTED),$(CHAN)/views/mpla_chan_$$corner.spef) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_clock_tree.tcl \
	    | tee $(CHAN)/reports/clock_tree_$$corner.rpt || exit 1; \
	done

# Place and check the partition as CI does
chan-ci: chan-gpl chan-check

# Draw the placed partition
chan-image: $(CHAN)/3_place.odb
	ODB=$< DEF=$(CHAN)/3_place.def $(OPENROAD) -no_init -no_splash -exit flow/common/write_def.tcl
	$(PYTHON_EXE) flow/common/layout_image.py $(CHAN)/3_place.def $(CHAN)/mpla_chan_place.png

# Draw the routed partition beside its reports
chan-final-image: $(CHAN)/6_final.odb
	mkdir -p $(CHAN)/reports
	$(PYTHON_EXE) flow/common/layout_image.py $(CHAN)/6_final.def $(CHAN)/reports/mpla_chan_final.png routed

chan-clean:
	rm -rf $(CHAN)

# Top level
-include flow/top/top.mk
-include flow/top/route.mk
-include flow/top/eco.mk

# Project checks of what sign-off does not measure
-include scripts/checks.mk

# Hand-off views and sign-off
include flow/handoff.mk

# Continuous integration: model tests, bench and mutants, placement check, early sign-off
.PHONY: ci test
ci test:
	NUM_CORES=$(NUM_CORES) bash scripts/ci.sh

# Four-state reset check; xcheck-fault shows it failing with the resets never asserted
.PHONY: xcheck xcheck-fault
xcheck:
	bash scripts/xcheck.sh

xcheck-fault:
	! bash scripts/xcheck.sh +skip_reset
