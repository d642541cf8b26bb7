# Channel partition synthesis

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = mpla_chan
export DESIGN_NICKNAME = mpla_chan
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.v)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/chan/*.v))
export SDC_FILE = $(PROJECT_ROOT)/flow/chan/mpla_chan_func.sdc

# Banks
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Map for the slow corner at the core clock, the shorter period
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA = 1

# Keep the lanes apart so that their registers stay beside their own banks
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1

# Clock gates inferred from register enables
export CLOCK_GATE_CELL = sg13g2_lgcp_1
export CLOCK_GATE_MIN_FLOPS = 4
export CLOCK_GATE_TEST_PORT = test_mode
