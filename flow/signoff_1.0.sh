#!/bin/bash
# ============================================================================
# signoff_1.0.sh : release 1.0, every level to sign-off
# ============================================================================

set -u
cd "$(dirname "$0")/.."

logs=build/logs/signoff_1.0
mkdir -p "$logs"
rm -f "$logs/failed" "$logs"/*.done

source flow/steps.sh

engine_spef=build/signoff/spgemm_engine/parasitics/%.spef
eco_spef=build/signoff/spgemm_engine_eco/parasitics/%.spef
eco_checks=(CHECKS_BUILD=build/checks_eco)

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
# The cluster reads the engine's views, written on its sign-off parasitics.
step engine_final make -f flow/engine.mk engine-final
step engine_signoff make -f flow/engine.mk engine-signoff

# ----------------------------------------------------------------------------
# Cluster, engine ECO and RTL checks side by side
# ----------------------------------------------------------------------------
# The cluster flow runs on cores 8-11, the engine ECO on 0-7 with the thread
# count of run X3, and the RTL checks on 12-14. The closing stage's full
# route takes cores 8-14 once the RTL checks are done, which leaves its
# layout as it is (run T1).
(
  step cluster_final make -f flow/cluster/Makefile ENGINE_DB=build/engine/final.odb \
      ENGINE_SPEF=$engine_spef CLOSING_ROUTE_CORES=8-14 CLOSING_ROUTE_THREADS=7 views final picture
) &
cluster=$!

(
  step eco_engine make eco-engine eco-configs-current ECO_CORES=0-7 ECO_THREADS=8 &&
  step eco_engine_signoff make eco-engine-signoff ECO_CORES=0-7 ECO_THREADS=8 &&
  step eco_engine_views make eco-engine-views ECO_ENGINE_SPEF=$eco_spef ECO_CORES=0-7 ECO_THREADS=8
) &
eco_engine=$!

(
  step rtl_checks make check-reset check-latency CHECKS_CORES=12-14
  step eco_rtl_checks make eco-src check-reset RESET_RTL=build/eco/src/rtl "${eco_checks[@]}" CHECKS_CORES=12-14
) &
rtl=$!

# ----------------------------------------------------------------------------
# Closed cluster
# ----------------------------------------------------------------------------
wait $cluster
(
  step cluster_signoff make -f flow/cluster/Makefile ENGINE_DB=build/engine/final.odb signoff
  step scan make check-scan ENGINE_SCAN_DB=build/engine/final.odb CLUSTER_SCAN_DB=build/cluster/final.odb \
      CHECKS_CORES=8-11
  step flat make check-flat "FLAT_CORNERS=SS TT FF" CHECKS_CORES=8-11 CHECKS_THREADS=4
  step measures make check-measures CHECKS_CORES=8-11
) &
closed=$!

# ----------------------------------------------------------------------------
# Cluster ECO
# ----------------------------------------------------------------------------
wait $eco_engine
step eco_cluster_signoff make eco-cluster-signoff ECO_CORES=0-7 ECO_THREADS=8

wait $rtl
(
  step eco_scan make check-scan ENGINE_SCAN_DB=build/eco/engine/final.odb \
      CLUSTER_SCAN_DB=build/eco/cluster/final.odb "${eco_checks[@]}" CHECKS_CORES=12-14
  step eco_flat make check-flat "FLAT_CORNERS=SS TT FF" FLAT_ENGINE_RUN=build/signoff/spgemm_engine_eco \
      FLAT_CLUSTER_RUN=build/signoff/spgemm_cluster_eco "${eco_checks[@]}" CHECKS_CORES=12-14
  step eco_measures make check-measures MEASURE_ENGINE_DB=build/eco/engine/final.odb \
      MEASURE_CLUSTER_DB=build/eco/cluster/final.odb \
      MEASURE_ENGINE_SPEF=build/signoff/spgemm_engine_eco/parasitics/SS.spef \
      MEASURE_CLUSTER_SPEF=build/signoff/spgemm_cluster_eco/parasitics/SS.spef \
      MEASURE_ENGINE_VIEW=build/eco/engine/views/spgemm_engine_SS.lib \
      IR_ENGINE_REPORT=build/signoff/spgemm_engine_eco/report.json \
      IR_CLUSTER_REPORT=build/signoff/spgemm_cluster_eco/report.json "${eco_checks[@]}" CHECKS_CORES=12-14
) &
eco_checks_job=$!

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
step handoff make handoff-1.0 HANDOFF_CORES=0-7 HANDOFF_XOR_THREADS=8

wait $closed $eco_checks_job
if [ -s "$logs/failed" ]; then
  echo "SIGNOFF STEPS FAILED: $(tr '\n' ' ' < "$logs/failed")"
  exit 1
fi
echo "SIGNOFF STEPS PASSED"
