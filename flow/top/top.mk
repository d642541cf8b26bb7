# Top level flow

NUM_CORES ?= 4

TOP_BUILD := build/mpla_top
TOP_FLOW := flow/top
TOP_ORFS_WORK := $(abspath $(TOP_BUILD))/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS_WORK)/results/ihp-sg13g2/mpla_top/base
TOP_ORFS_REPORTS := $(TOP_ORFS_WORK)/reports/ihp-sg13g2/mpla_top/base
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_ORFS_WORK) NUM_CORES=$(NUM_CORES)

# Partition views: the partition flow's own once it has written them, else
# provisional ones made here from its floorplan and placement
CHAN_VIEWS := build/mpla_chan/views
TOP_VIEWS := $(TOP_BUILD)/views
CHAN_VIEW_DIR ?= $(if $(wildcard $(CHAN_VIEWS)/mpla_chan.lef),$(CHAN_VIEWS),$(TOP_VIEWS))
CHAN_LEF ?= $(CHAN_VIEW_DIR)/mpla_chan.lef
CHAN_SLOW_LIB ?= $(CHAN_VIEW_DIR)/mpla_chan_slow.lib
CHAN_FAST_LIB ?= $(CHAN_VIEW_DIR)/mpla_chan_fast.lib
CHAN_FLOORPLAN_DB ?= build/mpla_chan/2_pdn.odb
CHAN_PLACED_DB ?= build/mpla_chan/3_place.odb
CHAN_SDC ?= flow/chan/mpla_chan_func.sdc

TOP_RTL = $(sort $(wildcard rtl/lib/*.v rtl/top/*.v rtl/chan/*.v))
TOP_SDC := $(TOP_FLOW)/mpla_top_func.sdc
TOP_SYNTH_COMMON = flow/common/synth.tcl flow/common/clock_gate_map.v
TOP_COMMON = $(wildcard flow/common/*.tcl)
TOP_SCRIPTS = $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/views.tcl $(TOP_SDC) $(TOP_COMMON)

.PHONY: top-synth top-place top-views top-force
top-synth: $(TOP_BUILD)/1_synth.v
top-place: $(TOP_BUILD)/5_global_route.odb
top-views: $(TOP_VIEWS)/mpla_chan.lef $(foreach corner,slow fast typ,$(TOP_VIEWS)/mpla_chan_$(corner).lib)
top-force:

# Rerun a stage only when the content of an input changes
top_stamp = @flow/common/stamp.sh $@ $(filter-out top-force,$^)

$(TOP_BUILD)/stamp/1_synth: $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_SYNTH_COMMON) top-force
	$(top_stamp)
$(TOP_BUILD)/stamp/2_floorplan: $(TOP_BUILD)/1_synth.v $(CHAN_LEF) $(CHAN_SLOW_LIB) $(CHAN_FAST_LIB) \
  $(TOP_FLOW)/floorplan.tcl $(TOP_SCRIPTS) top-force
	$(top_stamp)
$(TOP_BUILD)/stamp/3_pdn: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SCRIPTS) top-force
	$(top_stamp)
$(TOP_BUILD)/stamp/4_place: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_SCRIPTS) top-force
	$(top_stamp)
$(TOP_BUILD)/stamp/5_global_route: $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/global_route.tcl $(TOP_SCRIPTS) top-force
	$(top_stamp)

# Synthesize with the partition as a black box
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamp/1_synth
	@mkdir -p $(TOP_BUILD)/logs
	/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(TOP_BUILD)/logs/1_synth.time \
	  sh -c '$(TOP_ORFS) do-yosys-canonicalize && $(TOP_ORFS) do-yosys'
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	@cat $(TOP_BUILD)/logs/1_synth.time

# Floorplan, power grid, placement and global route, one OpenROAD session each
top_stage = @mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports && \
  QT_QPA_PLATFORM=offscreen PROJECT_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
  CHAN_LEF=$(CHAN_LEF) CHAN_SLOW_LIB=$(CHAN_SLOW_LIB) CHAN_FAST_LIB=$(CHAN_FAST_LIB) \
  $(if $(3),TOP_INPUT_DB=$(TOP_BUILD)/$(3).odb) TOP_OUTPUT_DB=$@.new \
  /usr/bin/time -f "elapsed %e s, peak %M kB" -o $(TOP_BUILD)/logs/$(2).time \
  openroad -no_init -threads $(NUM_CORES) -log $(TOP_BUILD)/logs/$(2).log -exit $(TOP_FLOW)/$(1).tcl && \
  mv $@.new $@ && cat $(TOP_BUILD)/logs/$(2).time

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamp/2_floorplan
	$(call top_stage,floorplan,2_floorplan,)
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/stamp/3_pdn
	$(call top_stage,pdn,3_pdn,2_floorplan)
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/stamp/4_place
	$(call top_stage,place,4_place,3_pdn)
$(TOP_BUILD)/5_global_route.odb: $(TOP_BUILD)/stamp/5_global_route
	$(call top_stage,global_route,5_global_route,4_place)

# Provisional partition views: an abstract of its floorplan, and a timing
# model of its placed database, one corner a session
$(TOP_VIEWS)/mpla_chan.lef: $(CHAN_FLOORPLAN_DB) $(TOP_FLOW)/chan_views.tcl
	@mkdir -p $(@D) $(TOP_BUILD)/logs
	PROJECT_ROOT=$(CURDIR) CHAN_VIEW=lef CHAN_DB=$< CHAN_SDC=$(CHAN_SDC) CHAN_OUTPUT=$@ \
	  openroad -no_init -log $(TOP_BUILD)/logs/views_lef.log -exit $(TOP_FLOW)/chan_views.tcl

$(TOP_VIEWS)/mpla_chan_%.lib: $(CHAN_PLACED_DB) $(CHAN_SDC) $(TOP_FLOW)/chan_views.tcl
	@mkdir -p $(@D) $(TOP_BUILD)/logs
	PROJECT_ROOT=$(CURDIR) CHAN_VIEW=$* CHAN_DB=$< CHAN_SDC=$(CHAN_SDC) CHAN_OUTPUT=$@ \
	  openroad -no_init -log $(TOP_BUILD)/logs/views_$*.log -exit $(TOP_FLOW)/chan_views.tcl
