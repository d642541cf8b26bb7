# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
CORNER_NAMES := slow fast typ

.PHONY: handoff chan-handoff top-handoff signoff

handoff: chan-handoff top-handoff

# Collect the partition's layout, abstract, timing models, netlist,
# parasitics and constraints
chan-handoff: chan-final chan-views
	rm -rf $(HANDOFF)/mpla_chan
	mkdir -p $(HANDOFF)/mpla_chan
	cp $(CHAN)/6_final.gds $(HANDOFF)/mpla_chan/mpla_chan.gds
	cp $(CHAN)/6_final.v $(HANDOFF)/mpla_chan/mpla_chan.v
	cp $(CHAN)/views/mpla_chan.lef $(HANDOFF)/mpla_chan/
	for corner in $(CORNER_NAMES); do \
	  cp $(CHAN)/views/mpla_chan_$$corner.lib $(CHAN)/views/mpla_chan_$$corner.spef $(HANDOFF)/mpla_chan/; \
	done
	cp flow/chan/mpla_chan_func.sdc flow/chan/mpla_chan_shift.sdc $(HANDOFF)/mpla_chan/
	ls -l $(HANDOFF)/mpla_chan

# Collect the same views of the top
top-handoff: top-final top-handoff-views
	rm -rf $(HANDOFF)/mpla_top
	mkdir -p $(HANDOFF)/mpla_top
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/mpla_top/mpla_top.gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/mpla_top/mpla_top.v
	cp $(TOP_HANDOFF)/mpla_top.lef $(HANDOFF)/mpla_top/
	for corner in $(CORNER_NAMES); do \
	  cp $(TOP_HANDOFF)/mpla_top_$$corner.lib $(TOP_HANDOFF)/mpla_top_$$corner.spef $(HANDOFF)/mpla_top/; \
	done
	cp flow/top/mpla_top_func.sdc flow/top/mpla_top_shift.sdc $(HANDOFF)/mpla_top/
	ls -l $(HANDOFF)/mpla_top

# Rebuild both levels to GDS, run the sign-off command on each and the
# project's own checks
signoff:
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh
