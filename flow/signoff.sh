#!/bin/bash
# ============================================================================
# signoff.sh : release 1.2, every level to sign-off
# ============================================================================

set -u
cd "$(dirname "$0")/.."

logs=build/logs/signoff
mkdir -p "$logs"
rm -f "$logs/failed" "$logs"/*.done "$logs"/*.ended "$logs/memory.log"

source flow/steps.sh

memory_sampler &
sampler=$!
trap 'kill $sampler 2> /dev/null' EXIT

# ----------------------------------------------------------------------------
# Memory plan
# ----------------------------------------------------------------------------
# The cluster reads the engine's views, written on the engine's sign-off
# parasitics, so the two levels run one after the other and their routes
# (about 19 GB for the engine, 19 GB for the cluster and 21 GB for its
# closing stage in release 1.1's runs, on four to eight threads) never
# overlap. Beside each runs at most a sign-off run or the project's checks
# on cores 12-14. The detailed routes take twelve threads on cores 0-11,
# since the router gives the same layout on any thread count (run T1).

# ----------------------------------------------------------------------------
# RTL checks, cores 12-14
# ----------------------------------------------------------------------------
(
  step rtl_checks make rel12-src check-reset check-latency RESET_RTL=build/rel12/src/rtl \
      LATENCY_DESIGN=designs/spgemm_cluster_rel12.json CHECKS_BUILD=build/checks_rel12 CHECKS_CORES=12-14
) &
rtl_track=$!

# ----------------------------------------------------------------------------
# Engine, cores 0-11
# ----------------------------------------------------------------------------
step engine make rel12-engine-gds REL12_ENGINE_CORES=0-11 ENGINE_DRT_THREADS=12 || exit 1
step engine_spares make spare-check-engine SPARE_CHECK_engine_DB=build/rel12/engine/final.odb SPARE_CORES=0-11 &&
step engine_signoff taskset -c 0-11 signoff run signoff/spgemm_engine_rel12.toml -j 8 \
    --out build/signoff/spgemm_engine_rel12 || exit 1

# ----------------------------------------------------------------------------
# Cluster, cores 0-11, and the engine's checks, cores 12-14
# ----------------------------------------------------------------------------
# The cluster flow's own steps take cores 8-11 on four threads, and its
# two detailed routes cores 0-11 on twelve.
engine_checks=(CHECKS_BUILD=build/checks_rel12 CHECKS_CORES=12-14)
wait $rtl_track
(
  step engine_scan make check-scan-engine ENGINE_SCAN_DB=build/rel12/engine/final.odb "${engine_checks[@]}"
) &
engine_checks_job=$!

step cluster make rel12-cluster-final ROUTE_CORES=0-11 ROUTE_THREADS=12 CLOSING_ROUTE_CORES=0-11 \
    CLOSING_ROUTE_THREADS=12 || exit 1
step cluster_spares make spare-check-cluster SPARE_CHECK_cluster_DB=build/rel12/cluster/final.odb SPARE_CORES=8-11
step cluster_signoff taskset -c 0-11 signoff run signoff/spgemm_cluster_rel12.toml -j 8 \
    --out build/signoff/spgemm_cluster_rel12

# ----------------------------------------------------------------------------
# Project checks and the hand-off
# ----------------------------------------------------------------------------
wait $engine_checks_job
checks=(CHECKS_BUILD=build/checks_rel12 CHECKS_CORES=12-14)
(
  step cluster_scan make check-scan-cluster CLUSTER_SCAN_DB=build/rel12/cluster/final.odb "${checks[@]}"
  step flat make check-flat "FLAT_CORNERS=SS TT FF" FLAT_ENGINE_RUN=build/signoff/spgemm_engine_rel12 \
      FLAT_CLUSTER_RUN=build/signoff/spgemm_cluster_rel12 "${checks[@]}"
  measures_step measures build/rel12 rel12 build/rel12/cluster/engine/spgemm_engine_SS.lib "${checks[@]}"
  step power python3 scripts/power_breakdown.py build/signoff/spgemm_engine_rel12
) &
checks_job=$!

step handoff make handoff-1.2 HANDOFF_CORES=0-11 HANDOFF_XOR_THREADS=12

wait $checks_job
memory_peak
if [ -s "$logs/failed" ]; then
  echo "SIGNOFF STEPS FAILED: $(tr '\n' ' ' < "$logs/failed")"
  exit 1
fi
echo "SIGNOFF STEPS PASSED"
