# ============================================================================
# config.mk : ORFS synthesis settings of the cluster top
# ============================================================================

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME         = spgemm_cluster
export DESIGN_NICKNAME     = spgemm_cluster
export PLATFORM            = asap7
export SDC_FILE            = $(PROJECT_ROOT)/constraints/spgemm_cluster.func.sdc

# The engine is hardened on its own and placed four times, so the top is
# synthesized around a black box. The box is a stub written from the
# engine's timing view, because a box made from the engine's RTL keeps its
# parameters, which the netlist reader of the later stages refuses.
ENGINE_STUB               ?= $(PROJECT_ROOT)/build/cluster/engine/spgemm_engine_stub.v
CLUSTER_SOURCES           ?= $(filter-out %/spgemm_engine.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES       = $(CLUSTER_SOURCES) $(ENGINE_STUB)
export SYNTH_BLACKBOXES    = spgemm_engine

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Flops and clock buffers come from the first flavour named.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export DFF_LIB_FILE        = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The engine's SRAM wrappers are among the sources, so their macros must be
# known to the front end even though the top instantiates none of them.
MACRO_NAMES               := fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64
export ADDITIONAL_LIBS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 0
export SYNTH_ARGS          = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The stock full- and half-adder map is slower than ABC's own mapping at 1.25 ns.
export ADDER_MAP_FILE      =
