# ============================================================================
# Makefile : tests, flows and sign-off of the SpGEMM cluster
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test model cases unit bench ci ci-function ci-flow ci-function-pinned ci-rel12 cluster-place cluster-ci clean \
        signoff signoff-1.0 signoff-1.1 signoff-1.2 handoff pictures pictures-1.1 pictures-1.2

all: ci

include flow/engine.mk
-include flow/checks.mk
-include flow/eco_bench.mk
-include flow/flag_bench.mk
-include flow/eco.mk
-include flow/flag.mk
-include flow/handoff.mk
-include flow/spare.mk
-include flow/start.mk
-include flow/rel12.mk

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------
model:
	python3 -m pytest -q -p no:cacheprovider tests/model

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------
unit:
	sh tests/unit/models/run.sh
	bash tests/unit/numerics/run.sh
	sh tests/unit/engine/run.sh
	sh tests/unit/cluster/run.sh

# ----------------------------------------------------------------------------
# Sign-off function checks on the RTL
# ----------------------------------------------------------------------------
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run signoff/spgemm_engine.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/engine_bench
	signoff run signoff/spgemm_cluster.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/cluster_bench

# ----------------------------------------------------------------------------
# Cluster flow
# ----------------------------------------------------------------------------
# CI places the cluster on views of the engine's global placement, so its
# figures there are estimates of estimates.
CLUSTER_ENGINE_DB ?= build/engine/placed.odb

cluster-place:
	$(MAKE) -f flow/cluster/Makefile ENGINE_DB=$(CLUSTER_ENGINE_DB) views place report

cluster-ci:
	$(MAKE) -f flow/cluster/Makefile ENGINE_DB=build/engine/global_place.odb views place check early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks and the flows run side by side on separate cores.
# Both late changes are checked on their patched copies: the merge benches,
# and the cluster's bench on the patched RTL with each change's cases.
ci-function: model unit bench
	$(MAKE) check-reset check-latency CHECKS_CORES=0-3
	$(MAKE) eco-unit ECO_FUNCTION_CORES=0-3
	signoff run signoff/spgemm_cluster_eco.toml -j $(THREADS) --only lock,design,bench \
	    --out build/signoff/cluster_eco_bench
	$(MAKE) flag-unit FLAG_FUNCTION_CORES=0-3
	signoff run signoff/spgemm_cluster_flag.toml -j $(THREADS) --only lock,design,bench \
	    --out build/signoff/cluster_flag_bench

ci-flow:
	taskset -c 4-7 $(MAKE) engine-ci
	$(MAKE) cluster-ci

# Release 1.2's function checks on its patched RTL take cores 8-11.
ci-rel12:
	$(MAKE) rel12-bench REL12_FUNCTION_CORES=8-11 REL12_FUNCTION_THREADS=4

ci:
	$(MAKE) -j3 --output-sync=target ci-function-pinned ci-flow ci-rel12

ci-function-pinned:
	taskset -c 0-3 $(MAKE) ci-function

# ----------------------------------------------------------------------------
# Full build and sign-off
# ----------------------------------------------------------------------------
# Release 1.1 from RTL to GDS: both levels of release 1.0 with the late
# change, the spare cells and the flush flag at both levels, the sign-off
# command on each layout that release 1.1 ships (the engine and the cluster
# with spares, and both with the flush flag), the project's own checks on
# each of them, the start files of release 1.2 compared with the committed
# ones, and the hand-off. The sign-off runs of release 1.0's layouts, which
# release 1.1 does not ship, are left to make signoff-1.0, which builds and
# judges release 1.0 as run S2 did. flow/signoff_1.1.sh runs the engine's
# and the cluster's tracks side by side on their own cores, within a memory
# plan that keeps the largest routes apart. A failing step does not stop
# the others, and the target fails at the end if any failed. Until release
# 1.2 has its own script, make signoff builds release 1.1.
signoff: signoff-1.1

signoff-1.1:
	bash flow/signoff_1.1.sh

# Release 1.2 end to end: the engine, then the cluster on its views, each
# with its sign-off run and spare check, the project's checks and the
# hand-off. It becomes make signoff once release 1.2 is signed off.
signoff-1.2:
	bash flow/signoff.sh

signoff-1.0:
	bash flow/signoff_1.0.sh

# ----------------------------------------------------------------------------
# Frozen pin table
# ----------------------------------------------------------------------------
doc/engine_pins.csv: build/engine/final.odb scripts/write_pin_table.tcl
	PIN_TABLE_DB=$< PIN_TABLE_CSV=$@ openroad -exit -no_init -threads 1 scripts/write_pin_table.tcl

clean:
	rm -rf build/*

# ----------------------------------------------------------------------------
# Layout pictures for the records
# ----------------------------------------------------------------------------
PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DB=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) \
    openroad -exit -no_init -threads 4 flow/picture.tcl > /dev/null 2>&1

# The spare islands of each level, boxed, and on the engine the nets that
# the flush flag rerouted.
ISLAND_PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DB=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=480 PICTURE_NETS="$(3)" \
    openroad -exit -no_init -threads 1 flow/picture_spares.tcl > /dev/null 2>&1

pictures-1.1:
	$(call ISLAND_PICTURE,build/flag/engine/final.odb,runs/images/engine_1.1_islands.png,\
	    build/flag/engine/changed_nets.txt build/flag/engine/route_access_nets.txt)
	$(call ISLAND_PICTURE,build/flag/cluster/final.odb,runs/images/cluster_1.1_islands.png,)

pictures-1.2:
	$(call ISLAND_PICTURE,build/rel12/engine/final.odb,runs/images/engine_1.2_islands.png,)
	$(call ISLAND_PICTURE,build/rel12/cluster/final.odb,runs/images/cluster_1.2_islands.png,)

pictures:
	$(call PICTURE,build/engine/placed.odb,runs/images/engine_placed.png,480)
	$(call PICTURE,build/cluster/placed.odb,runs/images/cluster_placed.png,480)
	$(call PICTURE,build/cluster/placed.odb,runs/images/cluster_small.png,240)
