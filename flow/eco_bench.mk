# ============================================================================
# eco_bench.mk : late-change sources and their function checks
# ============================================================================

ECO_FUNCTION_SRC     ?= build/eco/src
ECO_FUNCTION_CHECKS  ?= lock,design,bench,coverage,mutants
ECO_FUNCTION_CORES   ?= 12-14
ECO_FUNCTION_THREADS ?= 3

.PHONY: eco-src eco-unit eco-bench

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
eco-src:
	bash eco/apply.sh $(ECO_FUNCTION_SRC)

# ----------------------------------------------------------------------------
# Model, cases and merge bench of the late change
# ----------------------------------------------------------------------------
eco-unit: eco-src
	ECO_SRC=$(ECO_FUNCTION_SRC) taskset -c $(ECO_FUNCTION_CORES) bash tests/unit/late_change/run.sh

# ----------------------------------------------------------------------------
# Function checks on the patched copy
# ----------------------------------------------------------------------------
# Both runs are made, and the target fails if either failed.
eco-bench: eco-unit
	@failed=0; \
	for level in engine cluster; do \
	  taskset -c $(ECO_FUNCTION_CORES) signoff run signoff/spgemm_$${level}_eco.toml \
	      -j $(ECO_FUNCTION_THREADS) --only $(ECO_FUNCTION_CHECKS) \
	      --out build/signoff/eco_function_$$level || failed=1; \
	done; \
	exit $$failed
