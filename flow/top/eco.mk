# Top repair on the routed database

.PHONY: top-eco
top-eco: $(TOP_BUILD)/5_eco2.odb

# Stamp the routed database, the partition's timing views and the scripts by
# content
$(TOP_BUILD)/stamp/5_eco: $(TOP_BUILD)/5_route.odb $(CHAN_SLOW_LIB) $(CHAN_FAST_LIB) \
  $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock_correct.tcl $(TOP_FLOW)/clock_common.tcl $(TOP_SCRIPTS) top-force
	$(top_stamp)

# On the extracted wires: take out the delay cells that setup misses and hold
# does not need, move logic out of the plain channels, trim the clock trees'
# delay buffers, hang far clock pins on leaf buffers, size drivers of
# partition inputs, repair setup and hold, and route the changes, in one
# OpenROAD session
$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/stamp/5_eco
	$(call top_stage,eco,5_eco,5_route)

# A second round of the same script on the first round's routed and
# extracted result, for what its routing changed
$(TOP_BUILD)/stamp/5_eco2: $(TOP_BUILD)/5_eco.odb $(CHAN_SLOW_LIB) $(CHAN_FAST_LIB) \
  $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock_correct.tcl $(TOP_FLOW)/clock_common.tcl $(TOP_SCRIPTS) top-force
	$(top_stamp)

$(TOP_BUILD)/5_eco2.odb: $(TOP_BUILD)/stamp/5_eco2
	$(call top_stage,eco,5_eco2,5_eco)
