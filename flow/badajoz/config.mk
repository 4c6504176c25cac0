export PLATFORM = ihp-sg13g2
export DESIGN_NAME = badajoz
export DESIGN_NICKNAME = badajoz

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

export VERILOG_FILES ?= $(wildcard $(PROJECT_ROOT)/rtl/*.v)
export SDC_FILE = $(PROJECT_ROOT)/sdc/badajoz_func.sdc

# line buffer and error map macros
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# timing corners of the later stages
export CORNERS = slow fast

# synthesis
# the link partition is hardened on its own, so the top keeps it as a black
# box. ABC maps against the slow corner at the cclk period. The partition's
# SRAM view is read too, because the hierarchy is checked before the black box
# is cut.
export SYNTH_BLACKBOXES = sdi_link
export LIB_FILES = $(SLOW_LIB_FILES) $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9524
export SYNTH_HIERARCHICAL = 0
export NUM_CORES = 8
