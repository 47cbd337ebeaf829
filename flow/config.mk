export PLATFORM        = asap7
export DESIGN_NAME     = ifg
export DESIGN_NICKNAME = ifg

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SOURCES
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
# The 1.25 GHz grade's clk period and the func SDC, joined by the project's Makefile.
export SDC_FILE = $(WORK_HOME)/ifg_func_synth.sdc
export SYNTH_HDL_FRONTEND = slang

# LIBRARIES
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT
MACROS = fakeram7_256x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# SYNTHESIS
# The stock full-adder map and the internal ABC pass of 'synth' give slow carry chains at
# this size, so adders are left to the final ABC mapping.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
