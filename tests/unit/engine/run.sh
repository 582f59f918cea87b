#!/bin/sh
# ============================================================================
# run.sh : build and run the engine unit bench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/eng/bench
cd "$root"
mkdir -p "$build"

python3 tests/unit/engine/gen_engine_cases.py

# Own cases, then the generated list: backlog timings and the reference
# model's cluster cases split by engine
cases=${CASES:-dense empty load_burst ktile credits numerics random hypersparse $(grep -v "^//" tests/cases/engine/generated_cases.txt)}

rtl="rtl/spgemm_engine.sv rtl/spgemm_engine_ingress.sv rtl/spgemm_command_queue.sv \
  rtl/spgemm_row_sequencer.sv rtl/spgemm_a_ring.sv rtl/spgemm_b_buffer.sv \
  rtl/spgemm_lane.sv rtl/spgemm_drain.sv \
  rtl/spgemm_accumulate.sv rtl/spgemm_merge.sv rtl/spgemm_bf16_multiply.sv \
  rtl/spgemm_ext_align_add.sv rtl/spgemm_ext_normalize.sv \
  rtl/spgemm_fp32_to_ext.sv rtl/spgemm_ext_to_fp32.sv \
  rtl/spgemm_sram_64x256.sv rtl/spgemm_sram_64x21.sv rtl/spgemm_regfile_64x64.sv \
  rtl/spgemm_clock_gate.sv"
models="tb/models/fakeram7_64x256.v tb/models/fakeram7_64x21.v tb/models/fakeregfile_64x64.v \
  tb/models/ICGx1_ASAP7_75t_L.v"

# The latch in the clock-gate cell model trips SYNCASYNCNET on gate enables.
verilator --lint-only -Wall -Wno-SYNCASYNCNET --top-module spgemm_engine $rtl $models \
  > "$build.lint.log" 2>&1 || { cat "$build.lint.log"; exit 1; }

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module engine_tb -Mdir "$build" tests/unit/engine/engine_tb.sv $rtl $models \
  > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

passed() {
  ! grep -q "BENCH FAIL" "$1" && grep -v "^- " "$1" | tail -n 1 | grep -qx "BENCH PASS"
}

status=0
for name in $cases; do
  "$build/Vengine_tb" +case=$name > "$build.$name.log" 2>&1 || true
  if passed "$build.$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    status=1
  fi
done

# ============================================================================
# Resets in mid-traffic
# ============================================================================

# The first case is cut off by a reset (during compute, during a held drain,
# with full merge queues), and the second must then run as from power-up.
for run in "random 1500 ktile" "hypersparse 700 dense" "credits 2000 random" "backlog62 290 numerics"; do
  set -- $run
  "$build/Vengine_tb" +pre=$1 +reset_at=$2 +case=$3 > "$build.reset_$1.log" 2>&1 || true
  if passed "$build.reset_$1.log"; then
    echo "PASS reset in $1 at $2, then $3"
  else
    echo "FAIL reset in $1 at $2, then $3"
    status=1
  fi
done

# ============================================================================
# Bad inputs
# ============================================================================

# Each copy flips bits of one hex digit of a passing case (line, column, bits),
# and the bench must fail.
bad=$build/bad
rm -rf "$bad"
mkdir -p "$bad"

spoil() {
  name=$1
  case=$2
  for kind in stim out timing meta; do
    cp "tests/cases/engine/$case.$kind.hex" "$bad/$name.$kind.hex"
  done
  python3 - "$bad/$name.$3.hex" "$4" "$5" "$6" <<'PYTHON'
import sys
path, line, column, flip = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4], 16)
lines = open(path).read().splitlines()
text = lines[line]
digit = "%x" % (int(text[column], 16) ^ flip)
lines[line] = text[:column] + digit + text[column + 1:]
open(path, "w").write("\n".join(lines) + "\n")
PYTHON
}

spoil value   dense      out    5  64 1
spoil header  ktile      out    1  64 4
spoil last    empty      out    33 0  1
spoil pair    dense      timing 2  7  1
spoil stall   dense      meta   4  7  1
spoil nan     numerics   meta   4  7  2
spoil count   load_burst meta   2  6  3

for name in value header last pair stall nan count; do
  "$build/Vengine_tb" +cases=$bad +case=$name > "$bad/$name.log" 2>&1 || true
  if passed "$bad/$name.log"; then
    echo "MISSED bad input $name"
    status=1
  else
    echo "CAUGHT bad input $name: $(grep -m 1 "BENCH FAIL" "$bad/$name.log")"
  fi
done

# ============================================================================
# Drain credit check
# ============================================================================

# The check must stay quiet on a credit that arrives while the engine's reset
# still shows power-up contents, and stop a credit with no tile ready after a
# reset.
drain=$root/build/eng/drain_arming
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_drain_arming -Mdir "$drain" tests/unit/engine/tb_drain_arming.sv \
  rtl/spgemm_drain.sv rtl/spgemm_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v \
  > "$drain.build.log" 2>&1 || { cat "$drain.build.log"; exit 1; }

"$drain/Vtb_drain_arming" +mode=early_credit > "$drain.early_credit.log" 2>&1 || true
if passed "$drain.early_credit.log" && ! grep -q "Assertion failed" "$drain.early_credit.log"; then
  echo "PASS drain check quiet on a credit before the reset"
else
  echo "FAIL drain check on a credit before the reset (see $drain.early_credit.log)"
  status=1
fi

if "$drain/Vtb_drain_arming" +mode=credit > "$drain.credit.log" 2>&1; then
  echo "FAIL drain check: a credit with no tile ready ended cleanly (see $drain.credit.log)"
  status=1
elif grep -q "Assertion failed in tb_drain_arming.u_drain" "$drain.credit.log"; then
  echo "PASS drain check fires on a credit with no tile ready"
else
  echo "FAIL drain check: stopped without the drain assertion (see $drain.credit.log)"
  status=1
fi

exit $status
