#!/bin/sh
# ============================================================================
# synth_count.sh : generic cell count of the cluster top without engines
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top/synth
lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

cd "$root"
mkdir -p "$build"

# The engine stands as a black box with its own port list.
python3 - "$build/spgemm_engine_box.sv" <<'PYTHON'
import sys
text = open("rtl/spgemm_engine.sv").read()
start = text.index("module spgemm_engine")
end = text.index(");", start) + 2
open(sys.argv[1], "w").write("(* blackbox *)\n" + text[start:end] + "\nendmodule\n")
PYTHON

sources="rtl/spgemm_cluster.sv rtl/spgemm_clock_divider.sv rtl/spgemm_dispatcher.sv
  rtl/spgemm_release_fifo.sv rtl/spgemm_spine.sv rtl/spgemm_collector.sv
  rtl/spgemm_egress_fifo.sv rtl/spgemm_event_counters.sv rtl/spgemm_axi_regs.sv
  rtl/spgemm_clock_gate.sv rtl/spgemm_reset_sync.sv"

yosys -q -l "$build/yosys.log" -p "
  read_liberty -lib $lib
  read_slang $(echo $sources) $build/spgemm_engine_box.sv --top spgemm_cluster
  synth -flatten -top spgemm_cluster
  tee -o $build/stat.txt stat"

grep -E "^ +[0-9]+ +cells$" "$build/stat.txt"
