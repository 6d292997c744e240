# ======================================================================
# config.mk        Synthesis settings for OpenROAD-flow-scripts
# ======================================================================

export DESIGN_NAME     = tunny_oce
export DESIGN_NICKNAME = tunny_oce
export PLATFORM        = asap7

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# design.json holds the one ordered list of RTL files
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/design.json))
export VERILOG_TOP_PARAMS = LANES 2
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl

# The platform assigns DONT_USE_CELLS after this file is read, so the
# list is overridden here. DFFHQx4 has no scan twin, and without it
# every flop maps to DFFHQN, which the scan step swaps for SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
