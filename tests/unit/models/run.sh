#!/bin/sh
# ============================================================================
# run.sh : build and run the wrapper and macro model checks
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
models=${MODELS:-$root/tb/models}
build=$root/build/top/models

cd "$root"
mkdir -p "$build"

python3 tests/unit/models/check_macro_pins.py "$FLOW_HOME/platforms/asap7/lef" "$models"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module models_tb -Mdir "$build" \
  tests/unit/models/models_tb.sv \
  rtl/spgemm_sram_64x256.sv rtl/spgemm_sram_64x21.sv rtl/spgemm_regfile_64x64.sv \
  rtl/spgemm_clock_gate.sv rtl/spgemm_reset_sync.sv \
  "$models"/*.v > "$build.log"

"$build/Vmodels_tb" | tee "$build.run.log"

! grep -q "BENCH FAIL" "$build.run.log"
grep -qx "BENCH PASS" "$build.run.log"
