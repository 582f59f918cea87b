#!/bin/bash
# ============================================================================
# apply.sh : late-change patches applied to a copy of the sources
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/eco/src}

# The default is release 1.0's late change. A later change names its whole
# list in order, e.g. ECO_PATCHES="rtl tb flag_rtl flag_tb".
patches=${ECO_PATCHES:-rtl tb}

fail() {
  echo "ECO SOURCES FAIL $*"
  exit 1
}

command -v patch > /dev/null || fail "patch not found"
case " $patches " in
  *" rtl "*) ;;
  *) fail "no rtl.patch in $root/eco" ;;
esac

# ============================================================================
# Frozen copy
# ============================================================================

# The copy is made beside the target and replaces it only when it differs,
# so that a flow reading the target is not disturbed by a rebuild.
final=$out
out=$final.new
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
cp -r "$root/rtl" "$root/tb" "$out/" || fail "cannot copy the frozen sources"

# ============================================================================
# Patches
# ============================================================================

# A patch must apply exactly: no fuzz, no offset and no hunk already present.
for name in $patches; do
  file=$root/eco/$name.patch
  [ -s "$file" ] || fail "missing or empty $file"

  log=$out/$name.patch.log
  if ! (cd "$out" && patch -p1 -F0 -N --dry-run < "$file") > "$log" 2>&1; then
    cat "$log"
    fail "$name.patch does not apply to the frozen files"
  fi
  if grep -q -E "offset|fuzz|Reversed|FAILED|malformed" "$log"; then
    cat "$log"
    fail "$name.patch applies only with offsets or fuzz"
  fi

  (cd "$out" && patch -p1 -F0 -N --no-backup-if-mismatch < "$file") > "$log" 2>&1 || fail "$name.patch"
  echo "applied $name.patch: $(grep -c "^patching file" "$log") files"
done

rm -f "$out"/*.patch.log
if diff -r -q "$out" "$final" > /dev/null 2>&1; then
  rm -rf "$out"
  echo "ECO SOURCES PASS $final (unchanged)"
else
  rm -rf "$final"
  mv "$out" "$final" || fail "cannot replace $final"
  echo "ECO SOURCES PASS $final"
fi
