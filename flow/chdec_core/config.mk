ifndef PROJECT_ROOT
  export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export DESIGN_NAME = chdec_core
export DESIGN_NICKNAME = chdec_core
export PLATFORM = ihp-sg13g2

# SOURCES
CORE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/chdec_core.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(CORE_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/chdec_core.sdc

# SRAMS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/lef/$(ram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/lib/$(ram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/lib/$(ram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/lib/$(ram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/gds/$(ram).gds)

# SYNTHESIS
# ABC maps against the slow corner at the functional period. The stock delay script gave slower logic than
# the area script on this kit, and its buffers are removed again at the floorplan.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1
export CORNERS = slow fast
