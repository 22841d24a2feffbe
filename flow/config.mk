# DESIGN
export DESIGN_NAME = sst_lookup
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export VERILOG_TOP_PARAMS = LANES $(or $(LANES),3)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export WORK_HOME ?= $(PROJECT_DIR)/build/flow/orfs

# MEMORIES
# The fakerams are black boxes in synthesis. Our own simulation models of them are not read here.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# LVT, named first, gives the flops, taps and fillers. SLVT came to 15 to 18% of the cells, under the cap of 25%.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep_lanes.tcl

# Only the lanes keep their hierarchy, so that equal registers of two lanes are never merged. The size rule
# would keep other large units too, so it is set beyond any unit's size.
export SYNTH_MINIMUM_KEEP_SIZE = 100000000

# The stock adder map builds carry chains of slow full and half adders, so ABC maps the arithmetic instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176
