# ============================================================================
# rel12.mk : release 1.2, the engine's power recovery
# ============================================================================

REL12_BUILD            ?= build/rel12
REL12_SRC              ?= $(REL12_BUILD)/src
REL12_PATCHES          ?= rtl tb flag_rtl flag_tb gate_rtl
REL12_FUNCTION_CHECKS  ?= lock,design,bench,coverage,mutants
REL12_FUNCTION_CORES   ?= 12-14
REL12_FUNCTION_THREADS ?= 3

.PHONY: rel12-src rel12-bench

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Both late changes, then the merge's clock gates, on a copy of the frozen
# RTL. rtl/ and the earlier patches stay the sources of releases 1.0 and
# 1.1.
rel12-src:
	ECO_PATCHES="$(REL12_PATCHES)" bash eco/apply.sh $(REL12_SRC)

# ----------------------------------------------------------------------------
# Function checks on the RTL
# ----------------------------------------------------------------------------
# Both levels are run, and the target fails if either failed.
rel12-bench: rel12-src
	@failed=0; \
	for level in engine cluster; do \
	  taskset -c $(REL12_FUNCTION_CORES) signoff run signoff/spgemm_$${level}_rel12.toml \
	      -j $(REL12_FUNCTION_THREADS) --only $(REL12_FUNCTION_CHECKS) \
	      --out build/signoff/rel12_function_$$level || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
# The engine flow of release 1.0 on the patched copy, in its own folder,
# with release 1.1's die, rows, pins and SRAM places from the start file.
# The spare islands go in at the end of placement (specification, section
# 16), and the clock tree is built by plan (flow/engine/clock_plan.tcl).
REL12_ENGINE       ?= $(REL12_BUILD)/engine
REL12_ENGINE_CORES ?= 0-7
REL12_CLOCK_PLAN   ?= sized
REL12_ENGINE_MAKE   = taskset -c $(REL12_ENGINE_CORES) env ENGINE_SPARES=1 SPARE_STEP=flow SPARE_LEVEL=engine \
                      SPARE_BUILD=$(REL12_ENGINE)/spares ENGINE_CLOCK_PLAN=$(REL12_CLOCK_PLAN) \
                      $(MAKE) -f flow/engine.mk ENGINE_BUILD=$(REL12_ENGINE) ENGINE_RTL=$(REL12_SRC)/rtl \
                      ENGINE_FLOORPLAN=floorplan_start ENGINE_START_DEF=flow/start/spgemm_engine.def

rel12-engine-%: rel12-src
	$(REL12_ENGINE_MAKE) engine-$*
