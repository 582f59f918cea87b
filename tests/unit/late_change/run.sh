#!/bin/bash
# ============================================================================
# run.sh : late-change model tests and the committed ECO cases
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/eco_function/cases
here=tests/unit/late_change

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
elif compare_cases "$build/frozen" "[a-df-z]*.hex"; then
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

if [ $failures -eq 0 ]; then
  echo "ALL PASS"
  exit 0
fi
echo "$failures FAILED"
exit 1
