# Top clock tree, routing, final database and hand-off views

TOP_HANDOFF := $(TOP_BUILD)/views_out
TOP_CORNERS := slow fast typ
TOP_HANDOFF_VIEWS := $(TOP_HANDOFF)/mpla_top.lef \
  $(foreach corner,$(TOP_CORNERS),$(TOP_HANDOFF)/mpla_top_$(corner).lib)

.PHONY: top-cts top-route top-final top-handoff-views
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
top-handoff-views: $(TOP_HANDOFF_VIEWS)

# Stamp each stage's inputs by content. The clock tree starts from the
# placement once global routing has shown that it routes.
$(TOP_BUILD)/stamp/4_cts: $(TOP_BUILD)/4_place.odb $(CHAN_LEF) $(CHAN_SLOW_LIB) $(CHAN_FAST_LIB) \
  $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_plan.tcl $(TOP_FLOW)/clock_common.tcl $(TOP_FLOW)/scan.tcl $(TOP_SCRIPTS) top-force | $(TOP_BUILD)/5_global_route.odb
	@flow/common/stamp.sh $@ $(filter-out top-force,$^) -- SCAN=$(SCAN)
$(TOP_BUILD)/stamp/5_route: $(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/route.tcl $(TOP_SCRIPTS) top-force
	$(top_stamp)
$(TOP_BUILD)/stamp/6_final: $(TOP_BUILD)/5_eco2.odb $(TOP_FLOW)/finish.tcl $(TOP_SCRIPTS) top-force
	$(top_stamp)
$(TOP_BUILD)/stamp/7_views: $(TOP_BUILD)/6_final.odb $(CHAN_VIEW_DIR)/mpla_chan_typ.lib \
  $(TOP_FLOW)/handoff_views.tcl $(TOP_SCRIPTS) top-force
	$(top_stamp)

# Clock tree with the scan chains, routing and the final database, one
# OpenROAD session each
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamp/4_cts
	$(call top_stage,cts,4_cts,4_place)
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/stamp/5_route
	$(call top_stage,route,5_route,4_cts)
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamp/6_final
	$(call top_stage,finish,6_final,5_eco2)
$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb

# Stream the final layout with the kit's layer map, the cells', memories'
# and partition's layouts merged in. KLayout finds the LEFs relative to the
# DEF's folder.
TOP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist, \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef) \
            $(abspath $(CHAN_LEF))
TOP_GDS_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
                 $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist, \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds) \
                 $(abspath build/mpla_chan/6_final.gds)
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb build/mpla_chan/6_final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $(TOP_BUILD)/6_final.lyt \
	  --lef-files $(TOP_LEFS) --reference-dir $(abspath $(TOP_BUILD)) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	start=$$(date +%s); \
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=mpla_top -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/6_final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/6_gds.log; \
	echo "Elapsed $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/logs/6_gds.log

# The top's own views, one corner a session: its abstract, and a timing
# model and parasitics of each corner
$(TOP_HANDOFF)/mpla_top.lef: $(TOP_BUILD)/stamp/7_views
	$(call top_view,lef)
$(TOP_HANDOFF)/mpla_top_%.lib: $(TOP_BUILD)/stamp/7_views
	$(call top_view,$*)

top_view = @mkdir -p $(TOP_HANDOFF) $(TOP_BUILD)/logs && \
  PROJECT_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) TOP_VIEW=$(1) \
  CHAN_LIB=$(CHAN_VIEW_DIR)/mpla_chan_$(if $(filter lef,$(1)),typ,$(1)).lib \
  /usr/bin/time -f "elapsed %e s, peak %M kB" -o $(TOP_BUILD)/logs/7_views_$(1).time \
  openroad -no_init -threads $(NUM_CORES) -log $(TOP_BUILD)/logs/7_views_$(1).log -exit $(TOP_FLOW)/handoff_views.tcl && \
  cat $(TOP_BUILD)/logs/7_views_$(1).time
