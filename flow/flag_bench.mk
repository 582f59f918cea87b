# ============================================================================
# flag_bench.mk : flush-flag sources and their function checks
# ============================================================================

FLAG_FUNCTION_SRC     ?= build/flag/src
FLAG_PATCHES          ?= rtl tb flag_rtl flag_tb
FLAG_FUNCTION_CHECKS  ?= lock,design,bench,coverage,mutants
FLAG_FUNCTION_CORES   ?= 12-14
FLAG_FUNCTION_THREADS ?= 3

.PHONY: flag-src flag-unit flag-bench

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The flush flag's patches go on top of the late change's, in this order.
flag-src:
	ECO_PATCHES="$(FLAG_PATCHES)" bash eco/apply.sh $(FLAG_FUNCTION_SRC)

# ----------------------------------------------------------------------------
# Model, cases and unit bench of the flush flag
# ----------------------------------------------------------------------------
flag-unit: flag-src
	FLAG_SRC=$(FLAG_FUNCTION_SRC) taskset -c $(FLAG_FUNCTION_CORES) bash tests/unit/flush_flag/run.sh

# ----------------------------------------------------------------------------
# Function checks on the patched copy
# ----------------------------------------------------------------------------
# Both runs are made, and the target fails if either failed.
flag-bench: flag-unit
	@failed=0; \
	for level in engine cluster; do \
	  taskset -c $(FLAG_FUNCTION_CORES) signoff run signoff/spgemm_$${level}_flag.toml \
	      -j $(FLAG_FUNCTION_THREADS) --only $(FLAG_FUNCTION_CHECKS) \
	      --out build/signoff/flag_function_$$level || failed=1; \
	done; \
	exit $$failed
