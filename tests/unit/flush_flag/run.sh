#!/bin/bash
# ============================================================================
# run.sh : flush-flag model, cases and merge bench
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/flag_function/cases
here=tests/unit/flush_flag
src=${FLAG_SRC:-build/flag/src}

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

# The committed flag_* files must equal a fresh run of the generator with the
# flag on, and the eco_* and frozen cases runs with it off.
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

generate() {
  local name=$1
  shift
  python3 model/gen_cases.py "$@" --out "$build/$name" > "$build/$name.log" 2>&1 || { cat "$build/$name.log"; return 1; }
}

if ! generate flag --flush-flag; then
  fail "generator with the flush flag"
elif compare_cases "$build/flag" "flag_*.hex"; then
  echo "PASS flag cases match the generator ($(ls tests/cases/flag_*.hex | wc -l) files)"
else
  fail "tests/cases/flag_* differ from the generator"
fi

if ! generate eco --late-change; then
  fail "generator with the late change"
elif compare_cases "$build/eco" "eco_*.hex"; then
  echo "PASS eco cases unchanged by the flag"
else
  fail "tests/cases/eco_* differ from the generator"
fi

# frozen case names start with neither e nor f
if ! generate frozen; then
  fail "generator without the late change"
elif compare_cases "$build/frozen" "[a-dg-z]*.hex"; then
  echo "PASS frozen cases unchanged by the flag"
else
  fail "frozen cases differ from the generator"
fi

# A flipped status digit in a fresh copy must be seen.
spoiled=$build/spoiled
cp -r "$build/flag" "$spoiled"
sed -i '$s/^./f/' "$spoiled/flag_flush_edges.flags.hex"
if compare_cases "$spoiled" "flag_*.hex"; then
  fail "self-check: a spoiled case compared equal"
else
  echo "PASS self-check: a spoiled case is seen"
fi

# ============================================================================
# Merge bench on the patched RTL
# ============================================================================

# The flags and the stored words of each request, cycle by cycle, on the
# merge of the patched copy. Copies of the vectors with one expected flush
# flag set or cleared must fail.
bench=tb_merge_flush_flag
numerics="$src/rtl/spgemm_bf16_multiply.sv $src/rtl/spgemm_ext_align_add.sv $src/rtl/spgemm_ext_normalize.sv
          $src/rtl/spgemm_fp32_to_ext.sv $src/rtl/spgemm_ext_to_fp32.sv"

run_merge() {
  local log=$2
  "$build/$bench/$bench" +vectors="$1" > "$log" 2>&1 && grep -v "^- " "$log" | tail -n 1 | grep -q "^BENCH PASS" \
    && ! grep -q -E "MISMATCH|Assertion failed" "$log"
}

if [ ! -f "$src/rtl/spgemm_merge.sv" ]; then
  fail "no patched sources in $src (make flag-src)"
elif ! python3 $here/gen_flag_vectors.py --out "$build/merge.hex" > "$build/merge_vectors.log" 2>&1; then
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
  for flip in 1_0 0_1; do
    awk -v from="_${flip%_*}\$" -v to="_${flip#*_}" \
      'found == 0 && $0 ~ from { sub(from, to); found = 1 } { print }' "$build/merge.hex" > "$build/merge_$flip.hex"
    if cmp -s "$build/merge.hex" "$build/merge_$flip.hex"; then
      fail "self-check: no flush flag to flip from ${flip%_*}"
    elif run_merge "$build/merge_$flip.hex" "$build/$bench.$flip.log"; then
      fail "self-check: $bench passed with a flush flag flipped from ${flip%_*} to ${flip#*_}"
    else
      echo "PASS self-check: $bench fails on a flush flag flipped from ${flip%_*} to ${flip#*_}"
    fi
  done
fi

if [ $failures -eq 0 ]; then
  echo "ALL PASS"
  exit 0
fi
echo "$failures FAILED"
exit 1
