export DESIGN_NAME = rtx_sender
export DESIGN_NICKNAME = $(LEVEL)
export PLATFORM = ihp-sg13g2

# The final takes the pacer through its own design file and the define that sets PACING.
DESIGN_FILE = $(if $(filter rtx_final,$(LEVEL)),designs/rtx_final.json,design.json)
RTL_FILES ?= $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_FILE))
export VERILOG_FILES = $(RTL_FILES)
ifeq ($(LEVEL),rtx_final)
  export VERILOG_DEFINES = -D RTX_PACING
endif
export SDC_FILE = constraints/rtx_func.sdc

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export NUM_CORES = 8

# KIT SRAMS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
