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

# Waits for a marker that another track leaves whatever its step gave.
wait_for() {
  while [ ! -e "$logs/$1.ended" ]; do
    sleep 20
  done
}

# Memory in use and swap, in GB, with the three largest processes, every
# 30 seconds into $logs/memory.log. memory_peak prints the largest sample.
memory_sampler() {
  while true; do
    echo "$(date '+%H:%M:%S') $(awk '/^MemTotal/ {total = $2} /^MemAvailable/ {free = $2}
        /^SwapTotal/ {swap = $2} /^SwapFree/ {swapfree = $2}
        END {printf "%.1f %.1f", (total - free) / 1048576, (swap - swapfree) / 1048576}' /proc/meminfo)" \
        "$(ps -eo rss=,comm= --sort=-rss | head -3 | awk '{printf "%s %.1f ", $2, $1 / 1048576}')" \
        >> "$logs/memory.log"
    sleep 30
  done
}

memory_peak() {
  sort -k2,2 -g "$logs/memory.log" | tail -1 |
    awk '{printf "PEAK MEMORY %s GB at %s, swap in use %s GB (largest: %s %s GB)\n", $2, $1, $3, $4, $5}'
}

# The measures of one release's layouts, as a step: name, layout folder,
# suffix of the sign-off runs, engine view, then make's other variables.
measures_step() {
  local name=$1 layouts=$2 suffix=$3 view=$4
  shift 4
  step "$name" make check-measures MEASURE_ENGINE_DB="$layouts/engine/final.odb" \
      MEASURE_CLUSTER_DB="$layouts/cluster/final.odb" \
      MEASURE_ENGINE_SPEF="build/signoff/spgemm_engine_$suffix/parasitics/SS.spef" \
      MEASURE_CLUSTER_SPEF="build/signoff/spgemm_cluster_$suffix/parasitics/SS.spef" \
      MEASURE_ENGINE_VIEW="$view" \
      IR_ENGINE_REPORT="build/signoff/spgemm_engine_$suffix/report.json" \
      IR_CLUSTER_REPORT="build/signoff/spgemm_cluster_$suffix/report.json" "$@"
}
