#!/bin/bash
# ============================================================================
# latency_check.sh : ingress beat to SRAM write latency of every engine
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bound=${LATENCY_BOUND:-6}
build=${CHECKS_BUILD:-build/checks}/latency
cores=${CHECKS_CORES:-12-14}
threads=${CHECKS_THREADS:-3}
time_limit=${LATENCY_TIME_LIMIT:-600}

fail() {
  echo "latency: $*"
  echo "LATENCY FAIL"
  exit 1
}

for tool in python3 verilator timeout taskset; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ "$bound" =~ ^[0-9]+$ ]] || fail "bound '$bound' is not a number"

mkdir -p "$build"
rm -f "$build"/*.log

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# LATENCY_DESIGN names another release's design file.
design=${LATENCY_DESIGN:-designs/spgemm_cluster.json}
sources=$(python3 -c '
import json, sys
print(" ".join(json.load(open(sys.argv[1]))["files"]))
' "$design") || fail "cannot read $design"

models="tb/models/ICGx1_ASAP7_75t_L.v tb/models/DFFASRHQNx1_ASAP7_75t_L.v
        tb/models/fakeram7_64x256.v tb/models/fakeram7_64x21.v tb/models/fakeregfile_64x64.v"
for file in $sources $models tests/checks/latency_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

taskset -c "$cores" timeout "$time_limit" verilator --binary --timing -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style --top-module latency_tb -Mdir "$build/obj" \
  tests/checks/latency_tb.sv $sources $models > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "verilator build failed"; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
taskset -c "$cores" timeout "$time_limit" "$build/obj/Vlatency_tb" +bound="$bound" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
[ $status -eq 0 ] || fail "bench exited with $status"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
unread=$(grep -v -E '^latency engine [0-3] [AB]: ([0-9]+ edges|row [0-9]+ taken at edge -?[0-9]+, never written)$|^latency: [0-9]+ value SRAM writes match no beat$|^latency: watchdog after [0-9]+ cycles$|^latency bound [0-9]+ edges$|^LATENCY (PASS|FAIL)$|^- ' \
  "$build/run.log")
[ -z "$unread" ] || fail "unread lines in $build/run.log"

grep -qx "latency bound $bound edges" "$build/run.log" || fail "bench did not take the bound $bound"
measured=$(grep -c -E '^latency engine [0-3] [AB]: [0-9]+ edges$' "$build/run.log")
[ "$measured" -eq 8 ] || fail "$measured of 8 engine and bank latencies measured"

worst=$(sed -n -E 's/^latency engine [0-3] [AB]: ([0-9]+) edges$/\1/p' "$build/run.log" | sort -n | tail -1)
[ "$worst" -le "$bound" ] || fail "worst latency $worst edges exceeds $bound"
grep -qx 'LATENCY PASS' "$build/run.log" || fail "no pass line"

exit 0
