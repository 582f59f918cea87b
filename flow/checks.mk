# ============================================================================
# checks.mk : project checks beyond the sign-off command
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
	$(CHECKS_ENV) LATENCY_BOUND=$(LATENCY_BOUND) $(if $(LATENCY_DESIGN),LATENCY_DESIGN=$(LATENCY_DESIGN)) \
	    bash scripts/latency_check.sh

# ----------------------------------------------------------------------------
# Placed netlists
# ----------------------------------------------------------------------------
# The placed databases are not rebuilt here. A missing one fails the check.
check-scan: check-scan-engine check-scan-cluster

check-scan-engine:
	$(CHECKS_ENV) bash scripts/scan_shift.sh engine $(ENGINE_SCAN_DB)

check-scan-cluster:
	$(CHECKS_ENV) bash scripts/scan_shift.sh cluster $(CLUSTER_SCAN_DB)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Each mode and corner is one sta session on the netlists and parasitics
# that sign-off wrote for both levels. A % in a SPEF path stands for the
# corner. Every session runs, and the target fails if any of them failed.
FLAT_ENGINE_RUN      ?= build/signoff/spgemm_engine
FLAT_CLUSTER_RUN     ?= build/signoff/spgemm_cluster
FLAT_ENGINE_NETLIST  ?= $(FLAT_ENGINE_RUN)/layout/final.v
FLAT_CLUSTER_NETLIST ?= $(FLAT_CLUSTER_RUN)/layout/final.v
FLAT_ENGINE_SPEF     ?= $(FLAT_ENGINE_RUN)/parasitics/%.spef
FLAT_CLUSTER_SPEF    ?= $(FLAT_CLUSTER_RUN)/parasitics/%.spef
FLAT_MODES           ?= func shift
FLAT_CORNERS         ?= SS TT FF
FLAT_UNANNOTATED_MAX ?= 10
FLAT_TIME_LIMIT      ?= 3600

.PHONY: check-flat

check-flat:
	@mkdir -p $(CHECKS_BUILD)/flat; failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECKS_BUILD)/flat/$$mode.$$corner.log; \
	    rm -f $$log $(CHECKS_BUILD)/flat/$$mode.$$corner.paths.rpt; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) \
	    FLAT_ENGINE_SPEF=$(subst %,$${corner},$(FLAT_ENGINE_SPEF)) \
	    FLAT_CLUSTER_SPEF=$(subst %,$${corner},$(FLAT_CLUSTER_SPEF)) \
	    FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_REPORT=$(CHECKS_BUILD)/flat/$$mode.$$corner.paths.rpt \
	      taskset -c $(CHECKS_CORES) timeout $(FLAT_TIME_LIMIT) \
	      sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(netlists|parasitics|port reference|clock|setup|hold|  |FAIL|FLAT)' $$log; \
	    if [ $$status -ne 0 ] || ! grep -qx "FLAT TIMING PASS $$mode $$corner" $$log; then \
	      echo "FAIL $$mode $$corner: sta exited with $$status, see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FLAT TIMING FAIL"; exit 1; fi; \
	echo "FLAT TIMING PASS"

# ----------------------------------------------------------------------------
# Measures of each level
# ----------------------------------------------------------------------------
# The final databases are not rebuilt here. The clock figures are read on
# each level's sign-off SPEF at SS. With MEASURE_*_SPEF set empty they rest
# on placement parasitics, which put the routed engine's mean 27 ps late
# (307.2 against 280.5 ps), and MEASURE_TRIAL_TREE=1 builds a trial tree in
# the session for a database that has none, so both are trials only.
# The cell utilization ceiling comes from each flow's settings unless
# MEASURE_CELL_UTILIZATION is set, and the total has no limit unless
# MEASURE_UTILIZATION is set.
#
# The clock bounds are those of the specification's clock sections, all at
# SS: the mean arrival at each level's flops, and the spread of the engine's
# port registers, taken as twice the window of 30 ps either side of the
# mean in which sign-off holds them. Skew between internal flops and the
# latest arrival are reported and not judged, because sign-off times the
# paths between those flops with propagated clocks. MEASURE_SKEW and the
# MEASURE_*_INSERTION bounds judge them again where they are set.
MEASURE_ENGINE_DB         ?= build/engine/final.odb
MEASURE_CLUSTER_DB        ?= build/cluster/final.odb
MEASURE_ENGINE_SPEF       ?= build/signoff/spgemm_engine/parasitics/SS.spef
MEASURE_CLUSTER_SPEF      ?= build/signoff/spgemm_cluster/parasitics/SS.spef
MEASURE_ENGINE_VIEW       ?= build/cluster/engine/spgemm_engine_SS.lib
MEASURE_TRIAL_TREE        ?= 0
MEASURE_SLVT              ?= 35
MEASURE_CELL_UTILIZATION  ?=
MEASURE_UTILIZATION       ?=
MEASURE_SKEW              ?=
MEASURE_ENGINE_INSERTION  ?=
MEASURE_CLUSTER_INSERTION ?=
MEASURE_ENGINE_MEAN       ?= 300
MEASURE_CLUSTER_MEAN      ?= 600
MEASURE_PORT_SPREAD       ?= 60
IR_ENGINE_REPORT          ?= build/signoff/spgemm_engine/report.json
IR_CLUSTER_REPORT         ?= build/signoff/spgemm_cluster/report.json
IR_TOTAL                  ?= 3.0
IR_SHARE_SCALE            ?= 1.0

MEASURE_RUN = taskset -c $(CHECKS_CORES) python3 scripts/measures.py
MEASURE_LIMITS = --slvt-max $(MEASURE_SLVT) --port-spread-max $(MEASURE_PORT_SPREAD) \
    $(if $(MEASURE_SKEW),--skew-max $(MEASURE_SKEW)) \
    $(if $(MEASURE_CELL_UTILIZATION),--cell-utilization-max $(MEASURE_CELL_UTILIZATION)) \
    $(if $(MEASURE_UTILIZATION),--total-utilization-max $(MEASURE_UTILIZATION)) \
    $(if $(filter 1,$(MEASURE_TRIAL_TREE)),--trial-tree)

.PHONY: check-measures check-measures-engine check-measures-cluster check-measures-ir

check-measures: check-measures-engine check-measures-cluster check-measures-ir

check-measures-engine:
	$(MEASURE_RUN) layout engine --database $(MEASURE_ENGINE_DB) $(if $(MEASURE_ENGINE_SPEF),--spef $(MEASURE_ENGINE_SPEF)) \
	    --mean-max $(MEASURE_ENGINE_MEAN) $(if $(MEASURE_ENGINE_INSERTION),--insertion-max $(MEASURE_ENGINE_INSERTION)) \
	    $(MEASURE_LIMITS) --log $(CHECKS_BUILD)/measures/engine.log

check-measures-cluster:
	$(MEASURE_RUN) layout cluster --database $(MEASURE_CLUSTER_DB) $(if $(MEASURE_CLUSTER_SPEF),--spef $(MEASURE_CLUSTER_SPEF)) \
	    --engine-view $(MEASURE_ENGINE_VIEW) --mean-max $(MEASURE_CLUSTER_MEAN) \
	    $(if $(MEASURE_CLUSTER_INSERTION),--insertion-max $(MEASURE_CLUSTER_INSERTION)) $(MEASURE_LIMITS) \
	    --log $(CHECKS_BUILD)/measures/cluster.log

check-measures-ir:
	python3 scripts/measures.py ir --engine-report $(IR_ENGINE_REPORT) --cluster-report $(IR_CLUSTER_REPORT) \
	    --total $(IR_TOTAL) --share-scale $(IR_SHARE_SCALE)
