#!/usr/bin/env python3
# ============================================================================
# configs.py : ECO sign-off configurations from the frozen ones
# ============================================================================

import argparse
import re
import sys

NOTE = ("# Written by flow/eco/configs.py from {source}{extra}. Change the\n"
        "# generator and run it again rather than editing this file.\n")


def replace(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    if count != 1:
        raise SystemExit(f"{what} not found in the frozen configuration")
    return result


def banner(text, name, description):
    rule = "# " + "=" * 76
    return replace(text, r"\A# =+\n# [^\n]*\n# =+\n",
                   f"{rule}\n# {name} : {description}\n{rule}\n", "the banner")


def read_removed(path):
    names = []
    for line in open(path):
        words = line.split()
        if words:
            names.append(words[0])
    return sorted(names)


def toml_list(names, indent="    "):
    if not names:
        return "[]"
    return "[\n" + "".join(f'{indent}"{name}",\n' for name in names) + "]"


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
def engine(source, removed, goals):
    text = open(source).read()
    text = banner(text, "spgemm_engine_eco.toml", "sign-off of the engine after the late change")
    text = text.replace("\n\ninclude", "\n" + NOTE.format(source="spgemm_engine.toml", extra="\n# and the ECO's list of removed cells") + "\ninclude", 1)
    text = replace(text, r'^design\s*=\s*"designs/spgemm_engine\.json"',
                   'design  = "designs/spgemm_engine_eco.json"', "the design")
    text = replace(text, r"^\[files\]\n.*?\n\n",
                   "# The patched RTL's netlist, synthesized with the engine's settings, is\n"
                   "# the reference for the ECO layout.\n"
                   "[files]\n"
                   'synth = "build/eco/engine/synth/results/asap7/spgemm_engine/base/1_2_yosys.v"\n'
                   'odb   = "build/eco/engine/final.odb"\n'
                   'gds   = "build/eco/engine/final.gds"\n\n', "the files")
    text = replace(text, r'\[\[allow\]\]\nwhat\s*=\s*"constant_output"\nnames\s*=\s*\["status\[6\]", "status\[7\]"\]\nreason\s*=\s*"[^"]*"',
                   '# status[6] carries the overflow flag after the change.\n'
                   '[[allow]]\nwhat   = "constant_output"\nnames  = ["status[7]"]\n'
                   'reason = "the spare status bit is zero, as the interface specification defines it"',
                   "the constant status outputs")
    text = text.rstrip("\n") + "\n" + f"""
# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The closed engine is the start. The change removes the cells that fed
# only the old write data, as the ECO's patch step lists them.
[frozen]
start  = "build/engine/final.odb"
keep   = ["outline", "pins", "pin_order", "placement"]
reason = "the late change replaces these inverters and buffers between the merges' 92 registered fraction bits and the accumulators' write data, which the flush select now drives"
except = {toml_list(removed)}

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# Bounds taken from the change: the new cones of the flushed fraction bits,
# the overflow flags and status[6], with their repair buffers.
[[goal]]
figure = "cells_added"
max    = {goals['cells_added']}

[[goal]]
figure = "cells_removed"
max    = {goals['cells_removed']}

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = {goals['nets_rerouted']}
"""
    return text


# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
def cluster(source, goals):
    text = open(source).read()
    text = banner(text, "spgemm_cluster_eco.toml", "sign-off of the cluster on the ECO engine")
    text = text.replace("\n\ninclude", "\n" + NOTE.format(source="spgemm_cluster.toml", extra="") + "\ninclude", 1)
    text = replace(text, r'^design\s*=\s*"designs/spgemm_cluster\.json"',
                   'design  = "designs/spgemm_cluster_eco.json"', "the design")
    text = replace(text, r'^\[vars\]\n.*?\n\n',
                   "[vars]\n"
                   'layout       = "build/eco/cluster"\n'
                   'engine_views = "build/eco/engine/views"\n'
                   'engine_gds   = "build/eco/engine/final.gds"\n\n', "the layout and engine variables")
    text = replace(text, r"(# Macros\n# -+\n)(# [^\n]*\n)+\[\[macro\]\]\nname = \"spgemm_engine\"\n",
                   "\\1# The four engines are the ECO engine: its LEF and timing views are\n"
                   "# written from the ECO database by flow/cluster/abstract.tcl, one session a\n"
                   "# corner, and rest on typical-only SRAM views, so every figure that uses\n"
                   "# them is an estimate.\n"
                   "[[macro]]\n"
                   'name = "spgemm_engine"\n', "the engine macro")
    text = text.rstrip("\n") + "\n" + f"""
# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The closed cluster is the start. Outline, pins and the engines' places
# stay; the top changes at most on the nets from the engines' status[6].
# Where those paths meet, the top's database comes out byte for byte the
# closed one, which the command refuses as a start, so the start is the
# closed layout's DEF, written with it by the same finish step.
[frozen]
start  = "build/cluster/final.def"
keep   = ["outline", "pins", "pin_order", "placement"]

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = {goals['cells_added']}

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = {goals['nets_rerouted']}
"""
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-source", default="signoff/spgemm_engine.toml")
    parser.add_argument("--engine-out", default="signoff/spgemm_engine_eco.toml")
    parser.add_argument("--removed", default="build/eco/engine/removed_cells.txt")
    parser.add_argument("--cells-added", type=int, required=True)
    parser.add_argument("--cells-removed", type=int, required=True)
    parser.add_argument("--nets-rerouted", type=int, required=True)
    parser.add_argument("--cluster-source", default="signoff/spgemm_cluster.toml")
    parser.add_argument("--cluster-out", default="signoff/spgemm_cluster_eco.toml")
    parser.add_argument("--cluster-cells-added", type=int, required=True)
    parser.add_argument("--cluster-nets-rerouted", type=int, required=True)
    arguments = parser.parse_args()

    goals = {"cells_added": arguments.cells_added, "cells_removed": arguments.cells_removed,
             "nets_rerouted": arguments.nets_rerouted}
    text = engine(arguments.engine_source, read_removed(arguments.removed), goals)
    with open(arguments.engine_out, "w") as out:
        out.write(text)
    text = cluster(arguments.cluster_source, {"cells_added": arguments.cluster_cells_added,
                                              "nets_rerouted": arguments.cluster_nets_rerouted})
    with open(arguments.cluster_out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    sys.exit(main())
