#!/bin/bash
# ============================================================================
# signoff_1.1.sh : release 1.1, every level to sign-off
# ============================================================================

set -u
cd "$(dirname "$0")/.."

logs=build/logs/signoff_1.1
mkdir -p "$logs"
rm -f "$logs/failed" "$logs"/*.done "$logs"/*.ended "$logs/memory.log"

source flow/steps.sh

engine_spef=build/signoff/spgemm_engine/parasitics/%.spef
eco_spef=build/signoff/spgemm_engine_eco/parasitics/%.spef

memory_sampler &
sampler=$!
trap 'kill $sampler 2> /dev/null' EXIT

# ----------------------------------------------------------------------------
# Memory plan
# ----------------------------------------------------------------------------
# Only the detailed routes pass 10 GB. Their peaks in run S3, from the
# router's own figures, and the steps that may run beside them:
#
#   route                          peak GB   beside it
#   engine                            18.5   nothing
#   engine, late change               18.8   cluster route
#   cluster                           19.4   engine late change route
#   cluster closing stage             21.2   engine spares and their sign-off
#   engine flush flag, per attempt    21.0   cluster late change and spares,
#                                            spare cluster sign-off
#   engine spares                      9.3   cluster route or closing route
#   cluster spares, late change        6.6   flag route
#
# In run S3 the flush flag's route ran beside the closing route and the
# machine reached 41 of its 47 GB. The flag's route now waits until the
# closing route has ended, which costs the engine track about half an hour
# of idle time. The largest pair left is the engine's late change with
# the cluster route, 38.2 GB.

# ----------------------------------------------------------------------------
# Engine of release 1.0
# ----------------------------------------------------------------------------
# The cluster reads the engine's views, written on its sign-off parasitics.
step engine_final make -f flow/engine.mk engine-final || exit 1
step engine_signoff make -f flow/engine.mk engine-signoff || exit 1

# ----------------------------------------------------------------------------
# Engine track, cores 0-7
# ----------------------------------------------------------------------------
# The late change, the spares and the flush flag, each judged by its own
# sign-off run, whose parasitics give the views that the cluster reads.
(
  step eco_engine make eco-engine eco-configs-current ECO_CORES=0-7 ECO_THREADS=8 &&
  step eco_engine_signoff make eco-engine-signoff ECO_CORES=0-7 ECO_THREADS=8 &&
  step eco_engine_views make eco-engine-views ECO_ENGINE_SPEF=$eco_spef ECO_CORES=0-7 ECO_THREADS=8 &&
  step spare_engine make spare-engine spare-check-engine SPARE_CORES=0-7 &&
  step spare_engine_signoff make spare-engine-signoff SPARE_CORES=0-7 &&
  step spare_engine_views make spare-engine-views SPARE_CORES=0-7 &&
  wait_for closing_route &&
  step flag_engine make flag-engine FLAG_CORES=0-7 FLAG_THREADS=8 &&
  step flag_engine_signoff make flag-engine-signoff FLAG_CORES=0-7 FLAG_THREADS=8 &&
  step flag_engine_views make flag-engine-views FLAG_CORES=0-7 FLAG_THREADS=8
  touch "$logs/engine_track.ended"
) &
engine_track=$!

# ----------------------------------------------------------------------------
# Cluster track, cores 8-11
# ----------------------------------------------------------------------------
# Release 1.0's closed cluster and its late change, then the spares and the
# flush flag on the views of the matching engine. The closing stage's full
# route takes cores 8-14, since the RTL checks are done by then, and gives
# the same layout as on four threads (run T1). The flag judge runs on cores
# 12-14, beside the spare cluster's sign-off.
(
  step cluster_final make -f flow/cluster/Makefile ENGINE_DB=build/engine/final.odb \
      ENGINE_SPEF=$engine_spef CLOSING_ROUTE_CORES=8-14 CLOSING_ROUTE_THREADS=7 views final picture
  touch "$logs/closing_route.ended"
  [ -e "$logs/cluster_final.done" ] &&
  after eco_engine_views engine_track &&
  step eco_cluster make eco-cluster ECO_CORES=8-11 ECO_ENGINE_SPEF=$eco_spef &&
  after spare_engine_views engine_track &&
  step spare_cluster make spare-cluster spare-check-cluster SPARE_CORES=8-11 &&
  after flag_engine_views engine_track &&
  step flag_cluster make flag-cluster FLAG_CORES=12-14
  touch "$logs/cluster_track.ended"
) &
cluster_track=$!

# ----------------------------------------------------------------------------
# RTL checks, cores 12-14
# ----------------------------------------------------------------------------
(
  step rtl_checks make check-reset check-latency CHECKS_CORES=12-14
  step flag_rtl_checks make flag-src check-reset RESET_RTL=build/flag/src/rtl CHECKS_BUILD=build/checks_flag \
      CHECKS_CORES=12-14
) &
rtl_track=$!

# ----------------------------------------------------------------------------
# Spare layouts, cores 8-11
# ----------------------------------------------------------------------------
# The spare cluster's sign-off and the project's checks on both spare
# layouts run as soon as the spare cluster is built, beside the flag route.
(
  after spare_cluster cluster_track || exit 1
  spare_checks=(CHECKS_BUILD=build/checks_spare CHECKS_CORES=8-11)
  step spare_scan make check-scan ENGINE_SCAN_DB=build/spare/engine/final.odb \
      CLUSTER_SCAN_DB=build/spare/cluster/final.odb "${spare_checks[@]}"
  step spare_cluster_signoff make spare-cluster-signoff SPARE_CORES=8-11 SPARE_SIGNOFF_THREADS=4 &&
  step spare_flat make check-flat "FLAT_CORNERS=SS TT FF" FLAT_ENGINE_RUN=build/signoff/spgemm_engine_spare \
      FLAT_CLUSTER_RUN=build/signoff/spgemm_cluster_spare "${spare_checks[@]}" &&
  measures_step spare_measures build/spare spare build/spare/engine/views/spgemm_engine_SS.lib \
      "${spare_checks[@]}"
) &
spare_track=$!

# ----------------------------------------------------------------------------
# Flush flag layouts, the start files and the hand-off
# ----------------------------------------------------------------------------
wait $engine_track $cluster_track $rtl_track
flag_checks=(CHECKS_BUILD=build/checks_flag CHECKS_CORES=12-14)
(
  step flag_scan make check-scan ENGINE_SCAN_DB=build/flag/engine/final.odb \
      CLUSTER_SCAN_DB=build/flag/cluster/final.odb "${flag_checks[@]}"
  after flag_cluster_signoff flag_signoff || exit 1
  step flag_flat make check-flat "FLAT_CORNERS=SS TT FF" FLAT_ENGINE_RUN=build/signoff/spgemm_engine_flag \
      FLAT_CLUSTER_RUN=build/signoff/spgemm_cluster_flag "${flag_checks[@]}"
  measures_step flag_measures build/flag flag build/flag/engine/views/spgemm_engine_SS.lib "${flag_checks[@]}"
  step start_check make start-check START_CORES=12-14
) &
flag_checks_job=$!

step flag_cluster_signoff make flag-cluster-signoff FLAG_CORES=0-7 FLAG_CLUSTER_THREADS=8
touch "$logs/flag_signoff.ended"
step handoff make handoff-1.1 HANDOFF_CORES=0-7 HANDOFF_XOR_THREADS=8

wait $spare_track $flag_checks_job
memory_peak
if [ -s "$logs/failed" ]; then
  echo "SIGNOFF STEPS FAILED: $(tr '\n' ' ' < "$logs/failed")"
  exit 1
fi
echo "SIGNOFF STEPS PASSED"
