#!/bin/bash
# ============================================================================
# run.sh : late-change model, ECO cases and merge bench
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/eco_function/cases
here=tests/unit/late_change
src=${ECO_SRC:-build/eco/src}

cd "$root"
rm -rf "$build"
mkdir -p "$build"

failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# ============================================================================
# Model
# ============================================================================

if python3 -m pytest -q -p no:cacheprovider $here > "$build/pytest.log" 2>&1; then
  echo "PASS model: $(tail -n 1 "$build/pytest.log")"
else
  cat "$build/pytest.log"
  fail "model tests"
fi

# ============================================================================
# Cases
# ============================================================================

# The committed eco_* files must equal a fresh run of the generator with the
# switch on, and the frozen cases one with it off.
compare_cases() {
  local fresh=$1
  local pattern=$2
  local count=0
  for file in "$fresh"/$pattern; do
    [ -f "$file" ] || continue
    count=$((count + 1))
    cmp -s "$file" "tests/cases/$(basename "$file")" || return 1
  done
  [ $count -gt 0 ] && [ $count -eq $(ls tests/cases/$pattern | wc -l) ]
}

if ! python3 model/gen_cases.py --late-change --out "$build/eco" > "$build/eco.log" 2>&1; then
  cat "$build/eco.log"
  fail "generator with the late change"
elif compare_cases "$build/eco" "eco_*.hex"; then
  echo "PASS eco cases match the generator ($(ls tests/cases/eco_*.hex | wc -l) files)"
else
  fail "tests/cases/eco_* differ from the generator"
fi

if ! python3 model/gen_cases.py --out "$build/frozen" > "$build/frozen.log" 2>&1; then
  cat "$build/frozen.log"
  fail "generator without the late change"
elif compare_cases "$build/frozen" "[a-dg-z]*.hex"; then
  echo "PASS frozen cases unchanged by the switch"
else
  fail "frozen cases differ from the generator"
fi

# A flipped digit in a fresh copy must be seen.
spoiled=$build/spoiled
cp -r "$build/eco" "$spoiled"
sed -i '5s/^\(.\)0/\11/' "$spoiled/eco_overflow.in.hex"
if compare_cases "$spoiled" "eco_*.hex"; then
  fail "self-check: a spoiled case compared equal"
else
  echo "PASS self-check: a spoiled case is seen"
fi

# ============================================================================
# Merge bench on the patched RTL
# ============================================================================

# The flag and the stored words of each request, cycle by cycle, on the merge
# of the patched copy. A copy of the vectors with one expected flag flipped
# must fail.
bench=tb_merge_late_change
numerics="$src/rtl/spgemm_bf16_multiply.sv $src/rtl/spgemm_ext_align_add.sv $src/rtl/spgemm_ext_normalize.sv
          $src/rtl/spgemm_fp32_to_ext.sv $src/rtl/spgemm_ext_to_fp32.sv"

run_merge() {
  local log=$2
  "$build/$bench/$bench" +vectors="$1" > "$log" 2>&1 && grep -v "^- " "$log" | tail -n 1 | grep -q "^BENCH PASS" \
    && ! grep -q -E "MISMATCH|Assertion failed" "$log"
}

if [ ! -f "$src/rtl/spgemm_merge.sv" ]; then
  fail "no patched sources in $src (make eco-src)"
elif ! python3 $here/gen_merge_vectors.py --out "$build/merge.hex" > "$build/merge_vectors.log" 2>&1; then
  cat "$build/merge_vectors.log"
  fail "merge vector generator"
elif ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module $bench \
       -Mdir "$build/$bench" -o $bench $here/$bench.sv $numerics "$src/rtl/spgemm_merge.sv" \
       "$src/rtl/spgemm_regfile_64x64.sv" tb/models/fakeregfile_64x64.v > "$build/$bench.build.log" 2>&1; then
  fail "build $bench (see $build/$bench.build.log)"
else
  if run_merge "$build/merge.hex" "$build/$bench.log"; then
    echo "PASS $(grep "^BENCH PASS" "$build/$bench.log" | sed 's/^BENCH PASS //'); $(cat "$build/merge_vectors.log")"
  else
    fail "$bench (see $build/$bench.log)"
  fi
  awk 'found == 0 && /_1$/ { sub(/_1$/, "_0"); found = 1 } { print }' "$build/merge.hex" > "$build/merge_spoiled.hex"
  if run_merge "$build/merge_spoiled.hex" "$build/$bench.spoiled.log"; then
    fail "self-check: $bench passed with a flipped overflow flag"
  else
    echo "PASS self-check: $bench fails on a flipped overflow flag"
  fi
fi

if [ $failures -eq 0 ]; then
  echo "ALL PASS"
  exit 0
fi
echo "$failures FAILED"
exit 1
