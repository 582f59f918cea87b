# ============================================================================
# steps.sh : logged steps of the make signoff scripts
# ============================================================================

# A failing step does not stop the steps that do not need it. Each step's
# output goes to its own log under $logs, and a failed step is listed in
# $logs/failed. A passed step leaves a .done file for other tracks.
step() {
  local name=$1
  shift
  echo "$(date '+%H:%M:%S') start  $name: $*"
  if [ -n "${SIGNOFF_DRY:-}" ]; then
    sleep "${SIGNOFF_DRY}"
  elif ! "$@" > "$logs/$name.log" 2>&1; then
    echo "$(date '+%H:%M:%S') FAILED $name, see $logs/$name.log"
    echo "$name" >> "$logs/failed"
    return 1
  fi
  echo "$(date '+%H:%M:%S') passed $name"
  touch "$logs/$name.done"
}

# Waits for a step of another track, and fails once that track has ended
# without it.
after() {
  while [ ! -e "$logs/$1.done" ]; do
    if [ -e "$logs/$2.ended" ]; then
      echo "$(date '+%H:%M:%S') FAILED waiting for $1"
      echo "after_$1" >> "$logs/failed"
      return 1
    fi
    sleep 20
  done
}
