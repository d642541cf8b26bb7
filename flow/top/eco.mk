# Top repair on the routed database

.PHONY: top-eco
top-eco: $(TOP_BUILD)/5_eco.odb

# Stamp the routed database, the partition's timing views and the scripts by
# content
$(TOP_BUILD)/stamp/5_eco: $(TOP_BUILD)/5_route.odb $(CHAN_SLOW_LIB) $(CHAN_FAST_LIB) \
  $(TOP_FLOW)/eco.tcl $(TOP_SCRIPTS) top-force
	$(top_stamp)

# Take out the delay cells that setup misses and hold does not need, on the
# extracted wires, and route the changes, in one OpenROAD session
$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/stamp/5_eco
	$(call top_stage,eco,5_eco,5_route)
