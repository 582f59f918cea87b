#!/bin/bash
# ============================================================================
# reset_xcheck.sh : four-state reset simulation of the cluster
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=${RESET_RTL:-rtl}
build=${CHECKS_BUILD:-build/checks}/reset
cores=${CHECKS_CORES:-12-14}
time_limit=${RESET_TIME_LIMIT:-300}

fail() {
  echo "reset xcheck: $*"
  echo "RESET XCHECK FAIL"
  exit 1
}

for tool in python3 yosys iverilog vvp timeout taskset; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

mkdir -p "$build"
rm -f "$build"/*

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The file list is the design's own, read from its rtl/ folder or from the
# folder given in RESET_RTL.
sources=$(python3 -c '
import json, sys
for name in json.load(open("designs/spgemm_cluster.json"))["files"]:
    print(sys.argv[1] + "/" + name.split("/", 1)[1], end=" ")
' "$rtl_dir") || fail "cannot read designs/spgemm_cluster.json"

for file in $sources; do
  [ -f "$file" ] || fail "missing source $file"
done

cells="tb/models/ICGx1_ASAP7_75t_L.v tb/models/DFFASRHQNx1_ASAP7_75t_L.v"
macros="tb/models/fakeram7_64x256.v tb/models/fakeram7_64x21.v tb/models/fakeregfile_64x64.v"
for file in $cells $macros tests/checks/reset_xcheck_tb.v; do
  [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Verilog for Icarus
# ----------------------------------------------------------------------------
# Icarus 13 cannot index the RTL's multidimensional packed arrays with a
# variable, at any -g level. Yosys therefore writes the RTL out as plain
# Verilog, with processes and case statements turned into ?: muxes and no
# optimization, so that an unknown select still gives an unknown result.
cat > "$build/translate.ys" << EOF
read_verilog -lib $cells $macros
read_slang --ignore-assertions --top spgemm_cluster $sources
hierarchy -top spgemm_cluster
proc
bwmuxmap
pmuxtree
opt_clean
write_verilog -noattr $build/spgemm_cluster.v
EOF

taskset -c "$cores" timeout "$time_limit" yosys -q -l "$build/translate.log" -s "$build/translate.ys" \
  > /dev/null 2>&1 || fail "yosys translation failed, see $build/translate.log"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
taskset -c "$cores" timeout "$time_limit" iverilog -g2012 -o "$build/reset_xcheck.vvp" -s reset_xcheck_tb \
  "$build/spgemm_cluster.v" $cells $macros tests/checks/reset_xcheck_tb.v \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; fail "iverilog failed"; }

taskset -c "$cores" timeout "$time_limit" vvp -n "$build/reset_xcheck.vvp" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
unread=$(grep -v -E '^reset xcheck [a-z0-9_ ]+: (known for [0-9]+ cycles after reset|unknown from cycle [0-9]+ after reset, [0-9]+ of [0-9]+ bits|payload, not judged, [0-9]+ of [0-9]+ bits unknown)$|^RESET XCHECK (PASS|FAIL)$|^tests/checks/reset_xcheck_tb.v:[0-9]+: \$finish called at [0-9]+ \(1ps\)$' \
  "$build/run.log")
[ -z "$unread" ] || fail "unread lines in $build/run.log"

judged=$(grep -c -E ': known for |: unknown from ' "$build/run.log")
[ "$judged" -eq 12 ] || fail "$judged outputs judged, 12 expected"
grep -q ': unknown from ' "$build/run.log" && fail "control outputs unknown after reset"
grep -qx 'RESET XCHECK PASS' "$build/run.log" || fail "no pass line"

exit 0
