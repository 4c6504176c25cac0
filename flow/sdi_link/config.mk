export PLATFORM = ihp-sg13g2
export DESIGN_NAME = sdi_link
export DESIGN_NICKNAME = sdi_link

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export VERILOG_FILES ?= $(wildcard $(PROJECT_ROOT)/rtl/*.v)
export SDC_FILE = $(PROJECT_ROOT)/sdc/sdi_link_func.sdc

# elastic buffer macros
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# timing corners of the later stages
export CORNERS = slow fast

# synthesis
# ABC maps against the slow corner at the cclk period, where the partition is
# judged. The area script gives the faster logic on this kit.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9524
export SYNTH_HIERARCHICAL = 0
export NUM_CORES = 8
