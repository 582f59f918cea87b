#!/usr/bin/env bash
# ============================================================================
# check_sdc.sh : fail on any message while a hand-off file is read
# ============================================================================

set -u
log=$1
cores=${HANDOFF_CORES:-14}
kind=${HANDOFF_CHECK_KIND:-sdc}

timeout "${HANDOFF_TIME_LIMIT:-1800}" taskset -c "$cores" \
    openroad -exit -no_init -threads 1 "flow/handoff/check_$kind.tcl" > "$log" 2>&1
status=$?

label="$HANDOFF_LEVEL $HANDOFF_MODE $HANDOFF_CORNER"
# In shift mode the clock gates' SE and ENA pins are set against the
# design's own values on purpose (check_sdc.tcl), and the timer's warning
# about each is expected.
expected='^\[WARNING STA-1521\] propagated logic value \S+ differs from constraint value of \S+ on pin \S+\.u_icg/(SE|ENA)\.$'
[ "$HANDOFF_MODE" = shift ] && [ "$kind" = sdc ] || expected='^$'
problems=$(sed -n '/^== hand-off files$/,$p' "$log" | grep -vE "$expected" | grep -iE 'warning|error|not found')
grep -E '^(parasitics|clock gates|bounded|carried|slack|reference|view) ' "$log" | sed "s/^/  /"

if [ "$status" -ne 0 ] || ! grep -qx '== end' "$log" || [ -n "$problems" ]; then
    [ -n "$problems" ] && echo "$problems" | head -20 | sed "s/^/  /"
    echo "HANDOFF ${kind^^} FAIL $label (exit $status, see $log)"
    exit 1
fi
echo "HANDOFF ${kind^^} PASS $label"
