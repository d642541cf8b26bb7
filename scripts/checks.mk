# Sign-off checks of the project's own

OPENROAD ?= openroad
NUM_CORES ?= 3
CHECKS_CHAN ?= build/mpla_chan
CHECKS_TOP ?= build/mpla_top

.PHONY: check-scan check-scan-fault check-scan-order-fault area-breakdown check-flat-timing check-layout

SCAN_CHECKS_OUT ?= build/checks

# Shift a pattern through every chain of both levels' final netlists
check-scan:
	status=0; \
	CHAN_NETLIST=$(CHECKS_CHAN)/6_final.v SCAN_OUT=$(SCAN_CHECKS_OUT)/scan_chan SCAN_THREADS=$(NUM_CORES) \
	  bash scripts/scan_shift.sh chan || status=1; \
	CHAN_NETLIST=$(CHECKS_CHAN)/6_final.v TOP_NETLIST=$(CHECKS_TOP)/6_final.v SCAN_OUT=$(SCAN_CHECKS_OUT)/scan_top \
	  SCAN_THREADS=$(NUM_CORES) bash scripts/scan_shift.sh top || status=1; \
	exit $$status

# Expect one flipped bit of the partition's core_clk chain to fail the check
# on exactly that bit
check-scan-fault:
	mkdir -p $(SCAN_CHECKS_OUT)
	CHAN_NETLIST=$(CHECKS_CHAN)/6_final.v SCAN_OUT=$(SCAN_CHECKS_OUT)/scan_fault SCAN_THREADS=$(NUM_CORES) \
	  bash scripts/scan_shift.sh chan +flip_chain=1 +flip_bit=40 | tee $(SCAN_CHECKS_OUT)/scan_fault.log || true
	grep -q '^FAIL scan: chain 1, 1 of [0-9]* bits differ' $(SCAN_CHECKS_OUT)/scan_fault.log
	grep -q '^SCAN FAIL$$' $(SCAN_CHECKS_OUT)/scan_fault.log

# Expect the test chains to fail the check on the chain that puts a
# falling-edge register behind a rising-edge one, and only there
check-scan-order-fault:
	mkdir -p $(SCAN_CHECKS_OUT)
	SCAN_OUT=$(SCAN_CHECKS_OUT)/scan_order SCAN_THREADS=$(NUM_CORES) bash scripts/scan_shift.sh order \
	  | tee $(SCAN_CHECKS_OUT)/scan_order.log || true
	grep -q '^FAIL scan: chain 0 shifts 3 registers in 2 cycles, with 1 falling-edge' $(SCAN_CHECKS_OUT)/scan_order.log
	! grep -q '^FAIL scan: chain 1' $(SCAN_CHECKS_OUT)/scan_order.log
	grep -q '^SCAN FAIL$$' $(SCAN_CHECKS_OUT)/scan_order.log

# Break the partition's cell area down by kind at each stage
area-breakdown:
	PROJECT_ROOT=$(CURDIR) AREA_NETLIST=$(CHECKS_CHAN)/1_synth.v \
	  AREA_DATABASES="$(foreach stage,2_floorplan 3_gpl 4_cts 5_route 6_final,$(CHECKS_CHAN)/$(stage).odb)" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/area_breakdown.tcl

# Time the routed top and its four partitions flat, at the slow and fast corners
check-flat-timing:
	TOP_DB=$(CHECKS_TOP)/6_final.odb CHAN_NETLIST=$(CHECKS_CHAN)/6_final.v CHAN_VIEWS=$(CHECKS_CHAN)/views \
	  FLAT_THREADS=$(NUM_CORES) bash scripts/flat_timing.sh slow fast

# Hold both levels' final layouts to the utilization and channel targets
check-layout:
	status=0; \
	for db in $(CHECKS_CHAN)/6_final.odb $(CHECKS_TOP)/6_final.odb; do \
	  PROJECT_ROOT=$(CURDIR) LAYOUT_DB=$$db $(OPENROAD) -no_init -no_splash -exit scripts/check_layout.tcl || status=1; \
	done; \
	exit $$status

# Observe the stop and restart pin events at each partition's pins, on the RTL
# and, with NETLIST=1, on both levels' final netlists
STOP_PINS_OUT ?= build/checks/stop_pins

.PHONY: check-stop-pins check-stop-pins-fault

check-stop-pins:
	STOP_PINS_OUT=$(STOP_PINS_OUT) STOP_PINS_THREADS=$(NUM_CORES) CHAN_NETLIST=$(CHECKS_CHAN)/6_final.v \
	  TOP_NETLIST=$(CHECKS_TOP)/6_final.v bash scripts/stop_pins.sh rtl $(if $(filter 1,$(NETLIST)),netlist)

# Expect a restart limit lowered below the measured latency, and a probe on
# ch_rst_n in place of run, each to fail the check
check-stop-pins-fault:
	mkdir -p $(STOP_PINS_OUT)
	STOP_PINS_OUT=$(STOP_PINS_OUT)/fault_limit STOP_PINS_THREADS=$(NUM_CORES) STOP_PINS_PLUSARGS=+restart_limit=1 \
	  bash scripts/stop_pins.sh rtl | tee $(STOP_PINS_OUT)/fault_limit.log || true
	grep -q 'restart latency [0-9]* edges from the first gated edge, limit 1$$' $(STOP_PINS_OUT)/fault_limit.log
	grep -q '^STOP PINS FAIL$$' $(STOP_PINS_OUT)/fault_limit.log
	STOP_PINS_OUT=$(STOP_PINS_OUT)/fault_probe STOP_PINS_THREADS=$(NUM_CORES) STOP_PINS_DEFINES=-DPIN_RUN=ch_rst_n \
	  bash scripts/stop_pins.sh rtl | tee $(STOP_PINS_OUT)/fault_probe.log || true
	grep -q 'shows no fall of run at u_chan0 after HOLD$$' $(STOP_PINS_OUT)/fault_probe.log
	grep -q '^FAIL stop_pins: rtl +test=stop_restart zeros: 0 stop events, expected 8$$' $(STOP_PINS_OUT)/fault_probe.log
	grep -q '^STOP PINS FAIL$$' $(STOP_PINS_OUT)/fault_probe.log

.PHONY: check-frontends check-frontends-fault
FRONTENDS_OUT := build/checks/frontends

# Prove that Yosys's own reader and read_slang elaborate each module alike
check-frontends:
	WORK_DIR=$(FRONTENDS_OUT) bash scripts/check_frontends.sh

# Expect a copy of the RTL with one inverted condition in apb_regs to fail
# the proof against the RTL
check-frontends-fault:
	rm -rf $(FRONTENDS_OUT)/fault
	mkdir -p $(FRONTENDS_OUT)/fault
	cp -r rtl $(FRONTENDS_OUT)/fault/rtl
	sed -i 's/assign complete = psel && penable && pready_q;/assign complete = psel \&\& penable \&\& !pready_q;/' \
	  $(FRONTENDS_OUT)/fault/rtl/top/apb_regs.v
	! cmp -s rtl/top/apb_regs.v $(FRONTENDS_OUT)/fault/rtl/top/apb_regs.v
	WORK_DIR=$(FRONTENDS_OUT)/fault GATE_RTL_DIR=$(FRONTENDS_OUT)/fault/rtl bash scripts/check_frontends.sh apb_regs \
	  | tee $(FRONTENDS_OUT)/fault.log || true
	grep -q 'failed (yosys exit [0-9]*)' $(FRONTENDS_OUT)/fault.log
	grep -q '^FRONT-END CHECK FAILED$$' $(FRONTENDS_OUT)/fault.log
