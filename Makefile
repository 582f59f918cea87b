# ============================================================================
# Makefile : tests, flows and sign-off of the SpGEMM cluster
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test model cases unit bench early check ci clean

all: test

include flow/engine.mk
-include flow/cluster.mk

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
BENCH_CHECKS ?= lock,design,bench

bench:
	signoff run signoff/spgemm_engine.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/engine_bench
	signoff run signoff/spgemm_cluster.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/cluster_bench

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: model unit bench engine-ci cluster-ci

clean:
	rm -rf build/*
