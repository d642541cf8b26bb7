# Top-level synthesis

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = mpla_top
export DESIGN_NICKNAME = mpla_top
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.v)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/chan/*.v))
export SDC_FILE = $(PROJECT_ROOT)/flow/top/mpla_top_func.sdc

# Leave the channel partition as a black box
export SYNTH_BLACKBOXES = mpla_chan

# Scratch and coefficient memories, and the banks inside the black box
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
BANK = RM_IHPSG13_2P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS) $(BANK),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS) $(BANK),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS) $(BANK),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# Map for the slow corner at the core clock, the shortest period
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA = 1

# Clock gates inferred from register enables, as in the partition
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1
export CLOCK_GATE_CELL = sg13g2_lgcp_1
export CLOCK_GATE_PINS = GATE:CLK:GCLK
export CLOCK_GATE_MIN_FLOPS = 4
export CLOCK_GATE_TEST_PORT = test_mode
