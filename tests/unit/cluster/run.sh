#!/bin/sh
# ============================================================================
# run.sh : lint the cluster top and run its smoke bench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top
cells="tb/models/ICGx1_ASAP7_75t_L.v tb/models/DFFASRHQNx1_ASAP7_75t_L.v"
macros="tb/models/fakeram7_64x256.v tb/models/fakeram7_64x21.v tb/models/fakeregfile_64x64.v"

cd "$root"
mkdir -p "$build"

# lint
verilator --lint-only -Wall --top-module spgemm_cluster \
  tests/unit/cluster/lint.vlt rtl/*.sv $cells $macros

# smoke bench
verilator --binary --timing --no-sched-zero-delay -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cluster_smoke_tb -Mdir "$build/smoke" \
  tests/unit/cluster/cluster_smoke_tb.sv rtl/*.sv $cells $macros > "$build/smoke.log"

"$build/smoke/Vcluster_smoke_tb" +period_ns=1.25 | tee "$build/smoke.run.log"

! grep -q "BENCH FAIL" "$build/smoke.run.log"
grep -qx "BENCH PASS" "$build/smoke.run.log"
