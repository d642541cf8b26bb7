# Manitoulin-PLA build

NUM_CORES ?= 4
SCAN ?= 0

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
CHAN_STAGES := $(CHAN)/2_floorplan.odb $(CHAN)/2_pdn.odb $(CHAN)/3_gpl.odb $(CHAN)/3_place.odb

.PHONY: chan-synth chan-floorplan chan-pdn chan-gpl chan-place chan-check chan-ci chan-image chan-clean

$(CHAN_STAGES) chan-check chan-image: export BUILD_DIR := $(CHAN)
$(CHAN_STAGES) chan-check chan-image: export SDC_FILE := $(PROJECT_ROOT)/$(CHAN_SDC)

chan-synth: $(CHAN)/1_synth.v
chan-floorplan: $(CHAN)/2_floorplan.odb
chan-pdn: $(CHAN)/2_pdn.odb
chan-gpl: $(CHAN)/3_gpl.odb
chan-place: $(CHAN)/3_place.odb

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

# Hold the placed partition to its floorplan and scan targets
CHECK_DB ?= $(CHAN)/3_place.odb
chan-check: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Place and check the partition as CI does
chan-ci: chan-gpl chan-check

# Draw the placed partition
chan-image: $(CHAN)/3_place.odb
	ODB=$< DEF=$(CHAN)/3_place.def $(OPENROAD) -no_init -no_splash -exit flow/common/write_def.tcl
	$(PYTHON_EXE) flow/common/layout_image.py $(CHAN)/3_place.def $(CHAN)/mpla_chan_place.png

chan-clean:
	rm -rf $(CHAN)

# Top level
-include flow/top/top.mk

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
