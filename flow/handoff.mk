# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
CORNER_NAMES := slow fast typ
MODE_NAMES := func shift
STA ?= sta
HANDOFF_SCRIPTS := flow/handoff/timing.tcl flow/handoff/write_sdc.tcl flow/handoff/check_sdc.tcl \
                   flow/common/kit.tcl

.PHONY: handoff chan-handoff top-handoff signoff

handoff: chan-handoff top-handoff

# Stand-alone constraints, one file for each mode and corner, since every
# port budget carries the clock arrival of its corner
handoff_sdc_files = $(foreach mode,$(MODE_NAMES),$(foreach corner,$(CORNER_NAMES),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_mode = $(firstword $(subst _, ,$*))
handoff_corner = $(lastword $(subst _, ,$*))

# Write one file from the routed database with the flow's constraints, then
# read it back with the handed-off netlist, Liberty and parasitics alone and
# hold its slack to the flow's
# $(call write_handoff_sdc,DESIGN,DATABASE,NETLIST,SPEF,MODELS)
define write_handoff_sdc
@mkdir -p $(@D) $(HANDOFF)/logs
HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) \
  HANDOFF_DB=$(2) HANDOFF_SPEF=$(4) HANDOFF_MODELS="$(5)" HANDOFF_OUTPUT=$@ \
  $(OPENROAD) -no_init -no_splash -exit flow/handoff/write_sdc.tcl 2>&1 \
  | tee $(HANDOFF)/logs/$(1)_$*_write.log | grep -E '^(Flow constraints|Wrote|Error)'
HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(handoff_corner) HANDOFF_SDC=$@ \
  HANDOFF_NETLIST=$(3) HANDOFF_SPEF=$(4) HANDOFF_MODELS="$(5)" \
  $(STA) -no_init -no_splash -exit flow/handoff/check_sdc.tcl 2>&1 \
  | tee $(HANDOFF)/logs/$(1)_$*_check.log
endef

# Partition constraints, timed with the parasitics of its views
$(HANDOFF)/mpla_chan/mpla_chan_%.sdc: $(CHAN)/6_final.odb $(CHAN)/6_final.v \
  $(foreach corner,$(CORNER_NAMES),$(CHAN)/views/mpla_chan_$(corner).lib) \
  $(foreach mode,$(MODE_NAMES),flow/chan/mpla_chan_$(mode).sdc) $(HANDOFF_SCRIPTS)
	$(call write_handoff_sdc,mpla_chan,$(CHAN)/6_final.odb,$(CHAN)/6_final.v,$(CHAN)/views/mpla_chan_$(handoff_corner).spef,)

# Top constraints, timed with its own parasitics and the partition's models
$(HANDOFF)/mpla_top/mpla_top_%.sdc: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.v \
  $(foreach corner,$(CORNER_NAMES),$(TOP_HANDOFF)/mpla_top_$(corner).lib $(CHAN_VIEW_DIR)/mpla_chan_$(corner).lib) \
  $(foreach mode,$(MODE_NAMES),flow/top/mpla_top_$(mode).sdc) $(HANDOFF_SCRIPTS)
	$(call write_handoff_sdc,mpla_top,$(TOP_BUILD)/6_final.odb,$(TOP_BUILD)/6_final.v,$(TOP_HANDOFF)/mpla_top_$(handoff_corner).spef,$(CHAN_VIEW_DIR)/mpla_chan_$(handoff_corner).lib)

# Collect the partition's layout, abstract, timing models, netlist and
# parasitics beside its constraints. Its layout holds the cells and banks.
chan-handoff: chan-final chan-views $(call handoff_sdc_files,mpla_chan)
	mkdir -p $(HANDOFF)/mpla_chan
	cp $(CHAN)/6_final.gds $(HANDOFF)/mpla_chan/mpla_chan.gds
	cp $(CHAN)/6_final.v $(HANDOFF)/mpla_chan/mpla_chan.v
	cp $(CHAN)/views/mpla_chan.lef $(HANDOFF)/mpla_chan/
	for corner in $(CORNER_NAMES); do \
	  cp $(CHAN)/views/mpla_chan_$$corner.lib $(CHAN)/views/mpla_chan_$$corner.spef $(HANDOFF)/mpla_chan/; \
	done
	ls -l $(HANDOFF)/mpla_chan

# Collect the same views of the top. Its layout has the partition's, the
# cells' and the memories' layouts merged in, so it stands alone.
top-handoff: top-final top-handoff-views $(call handoff_sdc_files,mpla_top)
	mkdir -p $(HANDOFF)/mpla_top
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/mpla_top/mpla_top.gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/mpla_top/mpla_top.v
	cp $(TOP_HANDOFF)/mpla_top.lef $(HANDOFF)/mpla_top/
	for corner in $(CORNER_NAMES); do \
	  cp $(TOP_HANDOFF)/mpla_top_$$corner.lib $(TOP_HANDOFF)/mpla_top_$$corner.spef $(HANDOFF)/mpla_top/; \
	done
	ls -l $(HANDOFF)/mpla_top

# Rebuild both levels to GDS, run the sign-off command on each and the
# project's own checks
signoff:
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh
