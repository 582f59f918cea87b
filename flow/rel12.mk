# ============================================================================
# rel12.mk : release 1.2, the engine's power recovery
# ============================================================================

REL12_BUILD            ?= build/rel12
REL12_SRC              ?= $(REL12_BUILD)/src
REL12_PATCHES          ?= rtl tb flag_rtl flag_tb gate_rtl
REL12_FUNCTION_CHECKS  ?= lock,design,bench,coverage,mutants
REL12_FUNCTION_CORES   ?= 12-14
REL12_FUNCTION_THREADS ?= 3

.PHONY: rel12-src rel12-bench rel12-engine-gds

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
# 16), the clock tree is built by plan (flow/engine/clock_plan.tcl), the
# hold margins before the route are 10 ps between registers and 6 ps on
# inputs (6 and 0 in releases 1.0 and 1.1), since run G2's route took up
# to 5 ps from them; the routed engine gets hold buffers only where a path
# is still under 3.5 ps (flow/engine/hold_eco.tcl), which costs a second
# route, and otherwise goes on to the finish stage's swaps, which there may
# swap a capturing register to RVT too; and its SLVT cells are swapped to
# LVT where slack allows (flow/engine/finish.tcl).
REL12_ENGINE       ?= $(REL12_BUILD)/engine
REL12_ENGINE_CORES ?= 0-7
REL12_CLOCK_PLAN   ?= sized
REL12_VT_RECOVERY  ?= 1
REL12_HOLD_MARGINS ?= ENGINE_HOLD_MARGIN=10 ENGINE_INPUT_HOLD_MARGIN=6 ENGINE_HOLD_ECO_TRIGGER=3.5 ENGINE_HOLD_FLOP_SWAP=1
REL12_ENGINE_MAKE   = taskset -c $(REL12_ENGINE_CORES) env ENGINE_SPARES=1 SPARE_STEP=flow SPARE_LEVEL=engine \
                      SPARE_BUILD=$(REL12_ENGINE)/spares ENGINE_CLOCK_PLAN=$(REL12_CLOCK_PLAN) \
                      ENGINE_VT_RECOVERY=$(REL12_VT_RECOVERY) ENGINE_FINISH_FROM=routed_hold $(REL12_HOLD_MARGINS) \
                      $(MAKE) -f flow/engine.mk ENGINE_BUILD=$(REL12_ENGINE) ENGINE_RTL=$(REL12_SRC)/rtl \
                      ENGINE_FLOORPLAN=floorplan_start ENGINE_START_DEF=flow/start/spgemm_engine.def

# engine-final would also redraw release 1.0's committed picture, so the
# layout's end is its own target.
rel12-engine-%: rel12-src
	$(REL12_ENGINE_MAKE) engine-$*

rel12-engine-gds: rel12-src
	$(REL12_ENGINE_MAKE) $(REL12_ENGINE)/final.gds

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
# The cluster flow of release 1.0 on release 1.2's engine views, in its own
# folder, with release 1.1's die, rows, pins and engine places from the
# start file and the top's spare islands put in at the end of placement.
# Its closing stage swaps cells on paths under 32 ps of setup at SS to
# faster flavours where hold allows (flow/cluster/closing.tcl, step swap).
# The top's RTL is release 1.1's, since every patch is inside the engine.
REL12_CLUSTER       ?= $(REL12_BUILD)/cluster
REL12_ENGINE_SPEF   ?= build/signoff/spgemm_engine_rel12/parasitics/%.spef
REL12_SETUP_TARGET  ?= 32
REL12_CLUSTER_MAKE   = env CLUSTER_BUILD=$(REL12_CLUSTER) CLUSTER_SPARES=1 SPARE_STEP=flow SPARE_LEVEL=cluster \
                       CLOSING_SETUP_TARGET=$(REL12_SETUP_TARGET) \
                       SPARE_BUILD=$(REL12_CLUSTER)/spares CLUSTER_START_DEF=flow/start/spgemm_cluster.def \
                       $(MAKE) -f flow/cluster/Makefile BUILD=$(REL12_CLUSTER) FLOORPLAN=floorplan_start \
                       ENGINE_DB=$(REL12_ENGINE)/final.odb ENGINE_SPEF=$(REL12_ENGINE_SPEF) \
                       ENGINE_GDS=$(REL12_ENGINE)/final.gds

# Any stage up to final; the picture and signoff targets of the cluster
# flow belong to release 1.0.
rel12-cluster-%:
	$(REL12_CLUSTER_MAKE) $*
