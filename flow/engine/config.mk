# ============================================================================
# config.mk : ORFS synthesis settings of the engine
# ============================================================================

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MACRO_NAMES  := fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME         = spgemm_engine
export DESIGN_NICKNAME     = spgemm_engine
export PLATFORM            = asap7
ENGINE_SOURCES            ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES       = $(ENGINE_SOURCES)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/spgemm_engine.func.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Flops and clock buffers come from the first flavour named.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export DFF_LIB_FILE        = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDITIONAL_LEFS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY     = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 0
export SYNTH_ARGS          = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# An empty adder map leaves every adder to ABC, which maps it for delay.
export ADDER_MAP_FILE      =
