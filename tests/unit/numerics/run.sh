#!/bin/bash
# ============================================================================
# run.sh : lint, vectors, testbenches and self-checks of the datapath
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/dp
cases=$root/tests/cases/numerics
here=tests/unit/numerics

cd "$root"
mkdir -p "$build"

failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# ============================================================================
# Lint
# ============================================================================

numerics="rtl/spgemm_bf16_multiply.sv rtl/spgemm_ext_align_add.sv rtl/spgemm_ext_normalize.sv
          rtl/spgemm_fp32_to_ext.sv rtl/spgemm_ext_to_fp32.sv"
regfile="rtl/spgemm_regfile_64x64.sv tb/models/fakeregfile_64x64.v"

for module in spgemm_bf16_multiply spgemm_ext_align_add spgemm_ext_normalize \
              spgemm_fp32_to_ext spgemm_ext_to_fp32 spgemm_accumulate spgemm_merge; do
  if verilator --lint-only -Wall --top-module "$module" $numerics \
       rtl/spgemm_accumulate.sv rtl/spgemm_merge.sv $regfile > "$build/lint_$module.log" 2>&1; then
    echo "PASS lint $module"
  else
    fail "lint $module (see $build/lint_$module.log)"
  fi
done

# ============================================================================
# Vectors
# ============================================================================

# The committed vectors must match a fresh run of the generator.
if python3 $here/generate.py --out "$build/cases" > "$build/generate.log" 2>&1; then
  cat "$build/generate.log"
  if diff -r -q "$build/cases" "$cases" > "$build/cases.diff" 2>&1; then
    echo "PASS vectors match the generator"
  else
    fail "vectors in tests/cases/numerics differ from the generator (see $build/cases.diff)"
  fi
else
  cat "$build/generate.log"
  fail "generator"
fi

# ============================================================================
# Testbenches
# ============================================================================

build_bench() {
  local bench=$1
  shift
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    "$here/$bench.sv" "$@" > "$build/$bench.build.log" 2>&1
}

# A bench passes only with its pass line, no failure line and a clean exit.
run_bench() {
  local bench=$1
  local directory=$2
  local log=$3
  "$build/$bench/$bench" +cases="$directory" > "$log" 2>&1
  local status=$?
  [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|MISMATCH|Assertion failed" "$log"
}

declare -A sources=(
  [tb_numerics]="$numerics"
  [tb_accumulate]="$numerics rtl/spgemm_accumulate.sv"
  [tb_merge]="$numerics rtl/spgemm_merge.sv $regfile"
  [tb_chain]="$numerics rtl/spgemm_accumulate.sv rtl/spgemm_merge.sv $regfile"
)
benches="tb_numerics tb_accumulate tb_merge tb_chain"

for bench in $benches; do
  if ! build_bench "$bench" ${sources[$bench]}; then
    fail "build $bench (see $build/$bench.build.log)"
    continue
  fi
  if run_bench "$bench" "$cases" "$build/$bench.log"; then
    grep "^BENCH PASS" "$build/$bench.log" | sed 's/^BENCH //'
  else
    fail "$bench (see $build/$bench.log)"
  fi
done

# ============================================================================
# Self-checks
# ============================================================================

# Each expected-value file is written once with one bit flipped, and the
# bench that reads it must then fail.
declare -A reader=(
  [multiply]=tb_numerics [align_add]=tb_numerics [normalize]=tb_numerics
  [fp32_to_ext]=tb_numerics [ext_to_fp32]=tb_numerics
  [accumulate]=tb_accumulate [merge]=tb_merge [chain]=tb_chain
)

for target in multiply align_add normalize fp32_to_ext ext_to_fp32 accumulate merge chain; do
  bench=${reader[$target]}
  directory=$build/corrupt/$target
  mkdir -p "$build/corrupt"
  if [ ! -x "$build/$bench/$bench" ]; then
    fail "self-check $target: $bench was not built"
    continue
  fi
  if ! python3 $here/generate.py --out "$directory" --corrupt "$target" > "$directory.log" 2>&1; then
    fail "self-check $target: generator"
    continue
  fi
  if run_bench "$bench" "$directory" "$directory.run.log"; then
    fail "self-check $target: $bench passed with a wrong expected value"
  else
    echo "PASS self-check $target: $bench fails on a wrong expected value"
  fi
done

# ============================================================================
# Merge queue overflow check
# ============================================================================

# The check must stop a request into a full queue, and stay quiet on a full
# queue and before the first reset.
bench=tb_merge_overflow
if build_bench "$bench" ${sources[tb_merge]}; then
  for mode in full before_reset; do
    log=$build/$bench.$mode.log
    if "$build/$bench/$bench" +mode=$mode > "$log" 2>&1 && grep -v "^- " "$log" | tail -n 1 | grep -q "^BENCH PASS" \
         && ! grep -q "Assertion failed" "$log"; then
      echo "PASS $bench $mode"
    else
      fail "$bench $mode (see $log)"
    fi
  done

  log=$build/$bench.overflow.log
  if "$build/$bench/$bench" +mode=overflow > "$log" 2>&1; then
    fail "$bench overflow: the run ended cleanly (see $log)"
  elif grep -q "Assertion failed in .*u_merge.queue_overflow" "$log"; then
    echo "PASS $bench overflow: queue_overflow fires"
  else
    fail "$bench overflow: stopped without the queue_overflow assertion (see $log)"
  fi
else
  fail "build $bench (see $build/$bench.build.log)"
fi

# ============================================================================
# Summary
# ============================================================================

if [ $failures -eq 0 ]; then
  echo "ALL PASS"
  exit 0
fi
echo "$failures FAILED"
exit 1
