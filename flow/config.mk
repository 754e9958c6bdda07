FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

# DESIGN
export DESIGN_NAME     = dasyure_eq
export DESIGN_NICKNAME = dasyure_eq
export PLATFORM        = asap7

# The behavioral clock gate is replaced by its cell view for synthesis.
design_list = $(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []) if sys.argv[2:] else "")' $(DESIGN_JSON) $(1))
export VERILOG_FILES        := $(addprefix $(PROJECT_DIR)/,$(filter-out %/clock_gate.sv,$(call design_list,files))) \
                              $(FLOW_DIR)/cells/clock_gate.v
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_DIR)/,$(call design_list,inc))
export SDC_FILE      = $(PROJECT_DIR)/constraints/dasyure_eq.sdc
export DASYURE_SDC   = $(SDC_FILE)

# PARASITICS AND DERATES
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export DASYURE_DERATES       = $(PROJECT_DIR)/constraints/derates.sdc

# MACROS
SRAM_NAMES = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# LIBRARIES AND CORNERS
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1176

# The stock adder map (FAx1 and HAxp5) makes slow multipliers on this platform.
# Adders are left to the flow's own ABC mapping with the rest of the logic, and
# Yosys skips its generic ABC pass ahead of it.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# STAGES
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
