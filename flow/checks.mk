# ============================================================================
# checks.mk : project checks of reset, latency and scan shift
# ============================================================================

CHECKS_BUILD   ?= build/checks
CHECKS_CORES   ?= 12-14
CHECKS_THREADS ?= 3
LATENCY_BOUND  ?= 6

CHECKS_ENV = CHECKS_BUILD=$(CHECKS_BUILD) CHECKS_CORES=$(CHECKS_CORES) CHECKS_THREADS=$(CHECKS_THREADS)

.PHONY: check-reset check-latency check-scan check-scan-engine check-scan-cluster

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------
# RESET_RTL points the reset check at another copy of the RTL folder.
check-reset:
	$(CHECKS_ENV) $(if $(RESET_RTL),RESET_RTL=$(RESET_RTL)) bash scripts/reset_xcheck.sh

check-latency:
	$(CHECKS_ENV) LATENCY_BOUND=$(LATENCY_BOUND) bash scripts/latency_check.sh

# ----------------------------------------------------------------------------
# Placed netlists
# ----------------------------------------------------------------------------
# The placed databases are not rebuilt here. A missing one fails the check.
check-scan: check-scan-engine check-scan-cluster

check-scan-engine:
	$(CHECKS_ENV) bash scripts/scan_shift.sh engine $(ENGINE_SCAN_DB)

check-scan-cluster:
	$(CHECKS_ENV) bash scripts/scan_shift.sh cluster $(CLUSTER_SCAN_DB)
