#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : logic power of a sign-off run by cause
# ============================================================================

import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off run folder, for example build/signoff/spgemm_engine_flag")
parser.add_argument("--clock", default="clk")
parser.add_argument("--period-ns", type=float, default=1.25)
parser.add_argument("--still", type=float, default=0.01,
                    help="a flop whose output changes in fewer than this share of cycles counts as held still")
parser.add_argument("--tree", help="write the clock tree, one row an instance, to this file")
arguments = parser.parse_args()


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
report = json.loads(read(f"{arguments.run}/report.json"))
figures = report.get("figures", {})
for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
            "combinational_power_mw", "leakage_power_mw"):
    if key not in figures:
        fail(f"report.json has no {key}")

power = {}
lines = read(f"{arguments.run}/power/instances.tsv").splitlines()
if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail("instances.tsv has an unexpected header")
for line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"unparsed line in instances.tsv: {line[:80]}")
    power[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))

# Structural Verilog: one instance, then its pin connections.
masters = {}
pins = {}
net_loads = collections.defaultdict(list)
net_driver = {}
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
text = read(f"{arguments.run}/layout/final.v")
body = text[text.index(");") + 2:]
for match in instance_pattern.finditer(body):
    master, name, connections = match.groups()
    if master in ("input", "output", "wire", "inout", "assign", "module"):
        continue
    name = name.lstrip("\\").strip()
    masters[name] = master
    pins[name] = {}
    for pin, net in pin_pattern.findall(connections + ","):
        net = net.strip().lstrip("\\").strip()
        if not net or net.startswith("{"):
            continue
        pins[name][pin] = net
        if pin in outputs or pin.startswith("rd_out"):
            net_driver[net] = (name, pin)
        else:
            net_loads[net].append((name, pin))
if not masters:
    fail("no instance read from final.v")

activity = {}
for match in re.finditer(r'^set "::so::activity\((.*?)\)" \{(\S+) (\S+)\}$', read(f"{arguments.run}/activity/activity.tcl"), re.M):
    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
if not activity:
    fail("no activity read from activity.tcl")

# Fill, tap and decap cells are in the layout alone.
physical = {name for name in set(power) - set(masters) if power[name][0].startswith(("FILLER", "TAPCELL", "DECAP"))}
missing = set(power) - set(masters) - physical
if missing:
    fail(f"{len(missing)} instances of instances.tsv are not in final.v, for example {sorted(missing)[0]}")


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def vt(master):
    return {"L": "LVT", "R": "RVT", "SL": "SLVT"}.get(master.rsplit("_", 1)[-1], "other")


def is_flop(master):
    return master.startswith(("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL"))


def is_buffer(master):
    return master.startswith(("BUF", "INV", "CKINV", "HB"))


def is_gate(master):
    return master.startswith("ICG")


clock_level = {}
clock_sinks = collections.Counter()
gate_of = {}
frontier = [(arguments.clock, 0, None)]
while frontier:
    net, level, gate = frontier.pop()
    for name, pin in net_loads.get(net, []):
        master = masters[name]
        if name in clock_level:
            continue
        if is_buffer(master) and pin == "A" or is_gate(master) and pin == "CLK":
            clock_level[name] = level + 1
            output = pins[name].get("GCLK" if is_gate(master) else "Y")
            frontier.append((output, level + 1, name if is_gate(master) else gate))
        elif pin in ("CLK", "clk"):
            clock_level[name] = level + 1
            gate_of[name] = gate

# Sinks under each tree instance, counted back up the tree.
parent = {}
for name in clock_level:
    for pin, net in pins[name].items():
        if pin in ("A", "CLK", "clk") and net in net_driver:
            parent[name] = net_driver[net][0]
for name in clock_level:
    if is_flop(masters[name]) or masters[name].startswith("fake"):
        node = parent.get(name)
        while node is not None:
            clock_sinks[node] += 1
            node = parent.get(node)


def kind(name, master):
    if name in physical:
        return "fill, tap and decap"
    if master.startswith("fake"):
        return "SRAM macros"
    if name in clock_level and is_gate(master):
        return "clock gates"
    if name in clock_level and is_buffer(master):
        return "clock tree buffers"
    if is_flop(master):
        return "flops"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if master.startswith("TIE"):
        return "tie cells"
    if is_buffer(master) and name.startswith(("place", "rebuffer", "split", "wire", "max_", "clone")):
        return "repair buffers"
    return "logic"


classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, (master, internal, switching, leakage, total) in power.items():
    row = classes[kind(name, master)]
    row[0] += 1
    row[1] += internal
    row[2] += switching
    row[3] += leakage
    row[4] += total

out = []


def table(title, header, rows):
    out.append("")
    out.append(title)
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    out.append("  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                         for index, (item, width) in enumerate(zip(header, widths))))
    for row in rows:
        out.append("  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                             for index, (item, width) in enumerate(zip(row, widths))))


logic_mw = figures["power_mw"] - figures["macro_power_mw"]
out.append(f"run {arguments.run}")
out.append(f"power {figures['power_mw']:.3f} mW, SRAM macros {figures['macro_power_mw']:.3f} mW, "
           f"logic {logic_mw:.3f} mW, leakage {figures['leakage_power_mw']:.3f} mW")
out.append(f"groups: clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
           f"combinational {figures['combinational_power_mw']:.3f} mW (leakage inside each)")

table("By class (mW)", ["class", "cells", "internal", "switching", "leakage", "total"],
      [[key, row[0], f"{row[1]:.3f}", f"{row[2]:.3f}", f"{row[3]:.4f}", f"{row[4]:.3f}"]
       for key, row in sorted(classes.items(), key=lambda item: -item[1][4])])

# ----------------------------------------------------------------------------
# Clock tree by level
# ----------------------------------------------------------------------------
levels = collections.defaultdict(lambda: [0, collections.Counter(), 0, 0.0, 0.0])
tree_rows = []
for name, level in clock_level.items():
    master = masters[name]
    if not (is_buffer(master) or is_gate(master)):
        continue
    row = levels[level]
    row[0] += 1
    row[1][master] += 1
    output = pins[name].get("GCLK" if is_gate(master) else "Y")
    row[2] += len(net_loads.get(output, []))
    if name in power:
        row[3] += power[name][4]
        row[4] += power[name][3]
    tree_rows.append((level, name, master, len(net_loads.get(output, [])), clock_sinks[name],
                      power.get(name, (0, 0, 0, 0, 0))[4]))
table("Clock tree by level, buffers and gates (mW)", ["level", "cells", "cells by master", "mean fanout", "power", "leakage"],
      [[level, row[0], ", ".join(f"{count} {master.replace('_ASAP7_75t', '')}" for master, count in row[1].most_common()),
        f"{row[2] / row[0]:.1f}", f"{row[3]:.3f}", f"{row[4]:.4f}"] for level, row in sorted(levels.items())])
sink_levels = collections.Counter(level for name, level in clock_level.items() if not (is_buffer(masters[name]) or is_gate(masters[name])))
out.append("sinks by level: " + ", ".join(f"{level}: {count}" for level, count in sorted(sink_levels.items())))
if arguments.tree:
    with open(arguments.tree, "w") as channel:
        channel.write("level\tinstance\tmaster\tfanout\tsinks\tpower_mw\n")
        for row in sorted(tree_rows):
            channel.write("\t".join(str(item) for item in row) + "\n")

# ----------------------------------------------------------------------------
# Clock gates and flops held still
# ----------------------------------------------------------------------------
cycles_per_second = 1.0 / (arguments.period_ns * 1e-9)


def unit(name):
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0] if len(parts) > 1 else "(top)"


gates = []
for name, level in clock_level.items():
    if is_gate(masters[name]):
        enable = activity.get(f"{name}.ENA")
        behind = [flop for flop, gate in gate_of.items() if gate == name and is_flop(masters[flop])]
        gates.append((name, len(behind), enable[1] if enable else None))
gated_flops = sum(count for _, count, _ in gates)
open_cycles = sum(count * duty for _, count, duty in gates if duty is not None)
out.append("")
out.append(f"clock gates {len(gates)}, flops behind them {gated_flops}, "
           f"share of their cycles held off {1 - open_cycles / max(gated_flops, 1):.3f}")
if any(duty is None for _, _, duty in gates):
    out.append("note: a clock gate enable has no activity")

flop_units = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0, 0.0])
for name, master in masters.items():
    if not is_flop(master) or name.startswith("spare_"):
        continue
    output = "QN" if "QN" in pins[name] else "Q"
    toggles = activity.get(f"{name}.{output}", (0.0, 0.0))[0] / cycles_per_second
    row = flop_units[unit(name)]
    row[0] += 1
    gated = gate_of.get(name) is not None
    row[1] += gated
    flop_power = power.get(name, (0, 0, 0, 0, 0))[4]
    row[3] += flop_power
    if toggles < arguments.still:
        row[2] += 1
        if not gated:
            row[4] += 1
            row[5] += flop_power
table(f"Flops by unit (mW); still = output changes in under {arguments.still:.0%} of cycles",
      ["unit", "flops", "gated", "still", "power", "still, clocked every cycle", "their power"],
      [[key, row[0], row[1], row[2], f"{row[3]:.3f}", row[4], f"{row[5]:.3f}"]
       for key, row in sorted(flop_units.items(), key=lambda item: -item[1][3])])
total_still = sum(row[4] for row in flop_units.values())
out.append(f"flops held still and clocked every cycle: {total_still} of {sum(row[0] for row in flop_units.values())}, "
           f"{sum(row[5] for row in flop_units.values()):.3f} mW")


# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
def follow(name):
    net = pins[name].get("Y")
    seen = 0
    while seen < 50:
        loads = net_loads.get(net, [])
        if len(loads) != 1:
            return f"{len(loads)} loads"
        load, pin = loads[0]
        if masters[load].startswith(("BUF", "HB")) and (load.startswith(("hold", "input", "place", "rebuffer", "wire", "split"))):
            net = pins[load].get("Y")
            seen += 1
            continue
        if masters[load].startswith("fake"):
            return f"SRAM {re.sub(r'[0-9]+$', '', pin)}"
        if is_flop(masters[load]):
            return f"flop {pin} in {unit(load)}"
        return f"{masters[load].split('_')[0]} {pin}"
    return "chain over 50"


def source(name):
    net = pins[name].get("A")
    while net in net_driver:
        driver = net_driver[net][0]
        if not driver.startswith(("hold", "input")) or not masters[driver].startswith(("BUF", "HB")):
            return "flop" if is_flop(masters[driver]) else "SRAM" if masters[driver].startswith("fake") else "logic"
        if driver.startswith("input"):
            return "input port"
        net = pins[driver].get("A")
    return "input port" if net in net_loads else "unknown"


holds = collections.Counter()
hold_power = collections.Counter()
for name, master in masters.items():
    if name.startswith("hold"):
        key = (source(name), follow(name))
        holds[key] += 1
        hold_power[key] += power.get(name, (0, 0, 0, 0, 0))[4]
table("Hold buffers by source and end (mW)", ["from", "to", "buffers", "power"],
      [[key[0], key[1], count, f"{hold_power[key]:.4f}"] for key, count in holds.most_common(15)])
out.append(f"hold buffers {sum(holds.values())}, {sum(hold_power.values()):.3f} mW")

# ----------------------------------------------------------------------------
# Vt
# ----------------------------------------------------------------------------
flavours = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
for name, (master, internal, switching, leakage, total) in power.items():
    if master.startswith("fake"):
        continue
    row = flavours[vt(master)]
    row[0] += 1
    row[1] += leakage
    row[2][kind(name, master)] += 1
cells = sum(row[0] for row in flavours.values())
table("Cells by Vt (leakage in mW)", ["Vt", "cells", "share", "leakage", "classes"],
      [[key, row[0], f"{row[0] / cells:.2%}", f"{row[1]:.4f}",
        ", ".join(f"{count} {name}" for name, count in row[2].most_common(4))]
       for key, row in sorted(flavours.items())])

print("\n".join(out))
print("POWER BREAKDOWN DONE")
