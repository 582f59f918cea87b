#!/usr/bin/env python3
# ============================================================================
# engine_cones.py : changed register cones between two engine netlists
# ============================================================================

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
ANONYMOUS  = re.compile(r"^_\d+_$")
SCAN_TWIN  = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
INVERTER   = "INVx1_ASAP7_75t_L"
TAP_BUFFER = "BUFx2_ASAP7_75t_L"


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------
def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bhd][0-9a-fA-FxzXZ]+)|([{},])")


def expression_bits(text):
    bits = []
    for escaped, plain, constant, symbol in TOKEN.findall(text + " "):
        if escaped:
            bits.append(escaped)
        elif plain:
            bits.append(plain)
        elif constant:
            raise SystemExit(f"constant {constant} in a connection is not handled")
    return bits


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        cell_pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in cell_pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, expression in re.findall(r"\.([A-Za-z0-9_]+)\s*\((.*?)\)\s*(?:,|$)", body, re.S):
                bits = expression_bits(expression)
                if len(bits) == 1 and pin in directions[master]:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            for pin in pins:
                if pin not in directions[master]:
                    raise SystemExit(f"{path}: pin {pin} of {master} {name} is not in the LEF")
            self.cells[name] = (master, pins)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master][pin] == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT")


def register_key(name):
    return name.split("$_")[0]


def generic_name(key):
    return re.sub(r"\[\d+\]\.", "[*].", key)


def neighbourhood(netlist, name):
    """Registers and ports in the fan-in and fan-out cones of a register."""
    master, pins = netlist.cells[name]
    found = set()
    seen = set()
    stack = [net for pin, net in pins.items() if netlist.directions[master][pin] != "OUTPUT"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            found.add("in:" + driver[1])
        elif netlist.is_sequential(driver[1]):
            found.add("in:" + register_key(driver[1]))
        else:
            stack.extend(source for _, source in netlist.inputs(driver[1]))
    seen = set()
    stack = [net for pin, net in pins.items() if netlist.directions[master][pin] == "OUTPUT"]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "output":
            found.add("out:" + net)
        for load, pin in netlist.loads.get(net, []):
            if netlist.is_sequential(load):
                found.add("out:" + register_key(load) + ":" + pin)
            else:
                load_master, load_pins = netlist.cells[load]
                stack.extend(n for p, n in load_pins.items() if netlist.directions[load_master][p] == "OUTPUT")
    return {item for item in found if not ANONYMOUS.match(item.split(":")[1])}


def pair_registers(old, new):
    """Pair the sequential cells of both netlists, new name to old name.

    Synthesis merges equal registers and numbers unnamed ones, so a register
    can reappear under the name of another instance of the same array, or
    under another number. Those are paired within their generic name by the
    registers and ports around them. A wrong pair is harmless: its inputs
    then differ and its cone is replaced."""
    old_names = {register_key(n): n for n in old.cells if old.is_sequential(n)}
    pairs = {}
    for name in new.cells:
        if new.is_sequential(name) and register_key(name) in old_names:
            pairs[name] = old_names[register_key(name)]
    taken = set(pairs.values())
    old_groups, new_groups = defaultdict(list), defaultdict(list)
    for name in old.cells:
        if old.is_sequential(name) and name not in taken:
            old_groups["anonymous" if ANONYMOUS.match(name) else generic_name(register_key(name))].append(name)
    for name in new.cells:
        if new.is_sequential(name) and name not in pairs:
            new_groups["anonymous" if ANONYMOUS.match(name) else generic_name(register_key(name))].append(name)
    for group, names in new_groups.items():
        candidates = old_groups.get(group, [])
        if not candidates:
            continue
        old_around = {name: neighbourhood(old, name) for name in candidates}
        new_around = {name: neighbourhood(new, name) for name in names}
        scores = []
        for new_name in names:
            for old_name in candidates:
                if new.cells[new_name][0] != old.cells[old_name][0]:
                    continue
                a, b = new_around[new_name], old_around[old_name]
                scores.append((len(a & b) / max(1, len(a | b)), new_name, old_name))
        used = set()
        for score, new_name, old_name in sorted(scores, reverse=True):
            if new_name not in pairs and old_name not in used and score > 0.5:
                pairs[new_name] = old_name
                used.add(old_name)
    return pairs


# ----------------------------------------------------------------------------
# Functional comparison
# ----------------------------------------------------------------------------
# Each netlist is cut at its registers and macros: their outputs become
# inputs and their inputs outputs, named by the paired register. Yosys
# joins the two cuts into a miter with one output a compared pair, and
# ABC's fraiging proves the pairs equal; an output it leaves standing is a
# changed input.
def escaped(name):
    return "\\" + name + " "


def write_cut(netlist, path, module, label, inputs, outputs, taps):
    lines = []
    wires = set()
    own_inputs = {port for port, direction in netlist.ports.items() if direction == "input"}
    for name, (master, pins) in netlist.cells.items():
        wires.update(pins.values())
        if netlist.is_sequential(name):
            for pin, net in pins.items():
                if netlist.directions[master][pin] == "OUTPUT":
                    lines.append(f"  assign {escaped(net)} = {escaped('q:' + label(name) + ':' + pin)};")
                elif "d:" + label(name) + ":" + pin in outputs:
                    lines.append(f"  assign {escaped('d:' + label(name) + ':' + pin)} = {escaped(net)};")
        else:
            connections = ", ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
            lines.append(f"  {master} {escaped('cell:' + name)} ({connections});")
    for port, net in taps.items():
        lines.append(f"  assign {escaped(port)} = {escaped(net)};")
    for port in outputs:
        if port in netlist.ports and netlist.ports[port] == "output":
            wires.discard(port)
    wires -= own_inputs
    with open(path, "w") as out:
        out.write(f"module {module} (" + ", ".join(escaped(p) for p in inputs + outputs) + ");\n")
        out.writelines(f"  input {escaped(p)};\n" for p in inputs)
        out.writelines(f"  output {escaped(p)};\n" for p in outputs)
        out.writelines(f"  wire {escaped(w)};\n" for w in sorted(wires - set(inputs) - set(outputs)))
        out.write("\n".join(lines) + "\nendmodule\n")


def cut_ports(netlist, label):
    inputs, outputs = [], []
    for port, direction in netlist.ports.items():
        (inputs if direction == "input" else outputs).append(port)
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_sequential(name):
            for pin in pins:
                if netlist.directions[master][pin] == "OUTPUT":
                    inputs.append("q:" + label(name) + ":" + pin)
                else:
                    outputs.append("d:" + label(name) + ":" + pin)
    return inputs, outputs


def prove(old, new, label, work, liberty_files, stage, outputs, old_taps, new_taps, inverted=()):
    """Outputs of both cuts that fraiging shows equal (or, for those named in
    inverted, complementary); returns the ones left unproved."""
    old_inputs, _ = cut_ports(old, lambda name: name)
    new_inputs, _ = cut_ports(new, label)
    inputs = sorted(set(old_inputs) | set(new_inputs))
    write_cut(old, f"{work}/{stage}_frozen.v", "frozen", lambda name: name, inputs, outputs, old_taps)
    write_cut(new, f"{work}/{stage}_eco.v", "eco", label, inputs, outputs, new_taps)

    # One miter output for each compared signal, high where the two differ
    inverted = set(inverted)
    with open(f"{work}/{stage}_miter.v", "w") as miter:
        differences = [f"difference_{index}" for index in range(len(outputs))]
        miter.write("module miter (" + ", ".join(escaped(p) for p in inputs + differences) + ");\n")
        miter.writelines(f"  input {escaped(p)};\n" for p in inputs)
        miter.writelines(f"  output {escaped(p)};\n" for p in differences)
        for side in ("frozen", "eco"):
            miter.writelines(f"  wire {escaped(side + ':' + p)};\n" for p in outputs)
            connections = [f".{escaped(p)}({escaped(p)})" for p in inputs]
            connections += [f".{escaped(p)}({escaped(side + ':' + p)})" for p in outputs]
            miter.write(f"  {side} u_{side} (" + ", ".join(connections) + ");\n")
        for difference, port in zip(differences, outputs):
            operator = "^ ~" if port in inverted else "^"
            miter.write(f"  assign {escaped(difference)} = {escaped('frozen:' + port)} {operator}{escaped('eco:' + port)};\n")
        miter.write("endmodule\n")

    with open(f"{work}/{stage}.ys", "w") as script:
        for liberty in liberty_files:
            script.write(f"read_liberty -ignore_miss_func {liberty}\n")
        script.write(f"read_verilog {work}/{stage}_frozen.v {work}/{stage}_eco.v {work}/{stage}_miter.v\n"
                     "hierarchy -check -top miter\nflatten\ntechmap\nopt_clean\naigmap\n"
                     f"write_aiger {work}/{stage}_miter.aig\n")
    run(["yosys", "-q", "-l", f"{work}/{stage}_yosys.log", f"{work}/{stage}.ys"], f"{work}/{stage}_yosys.log")

    # An output that fraiging turns into constant 0 is proved.
    abc_script = (f"read_aiger {work}/{stage}_miter.aig; strash; dc2; fraig -C 1000; dc2; fraig -C 10000; "
                  f"write_aiger {work}/{stage}_proved.aig")
    run(["yosys-abc", "-c", abc_script], f"{work}/{stage}_abc.log")
    with open(f"{work}/{stage}_proved.aig", "rb") as aiger:
        header = aiger.readline().split()
        if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(outputs):
            raise SystemExit(f"unexpected AIGER header {header} in {work}/{stage}_proved.aig")
        literals = [int(aiger.readline()) for _ in range(len(outputs))]
    return {port for port, literal in zip(outputs, literals) if literal != 0}


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Random words through both cuts find nets of the frozen netlist that may
# equal a net of a new cone; only those that the miter proves are reused.
WORD = 256
MASK = (1 << WORD) - 1


def read_functions(liberty_files):
    import gzip
    functions = defaultdict(dict)
    for path in liberty_files:
        cell = pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


def simulate(netlist, label, functions, words):
    values = {}
    for net, driver in netlist.driver.items():
        if driver[0] == "port":
            values[net] = words[driver[1]]
        elif netlist.is_sequential(driver[1]):
            values[net] = words["q:" + label(driver[1]) + ":" + driver[2]]
    compiled = {}
    for net in list(netlist.driver):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            name, pin = driver[1], driver[2]
            inputs = netlist.inputs(name)
            missing = [source for _, source in inputs if source not in values]
            if missing:
                stack.extend(missing)
                continue
            master = netlist.cells[name][0]
            key = (master, pin)
            if key not in compiled:
                expression = functions[master].get(pin)
                if expression is None:
                    raise SystemExit(f"no function for {master} {pin}")
                arguments = ", ".join(p for p, _ in inputs)
                compiled[key] = eval(f"lambda {arguments}: ({expression if expression not in ('0', '1') else expression})")
            result = compiled[key](*(values[source] for _, source in inputs))
            values[current] = MASK if result == 1 and len(inputs) == 0 else result & MASK
            stack.pop()
    return values


def run(command, log):
    with open(log, "a") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"{command[0]} failed, see {log}")


# ----------------------------------------------------------------------------
# Layout database
# ----------------------------------------------------------------------------
def read_database(path):
    instances, drivers = {}, {}
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if words[0] == "I":
                instances[words[1]] = words[2]
            elif words[0] == "N":
                drivers[words[1]] = tuple(words[2:])
    return instances, drivers


# A new net or cell is named after its synthesized name, with every
# character outside [A-Za-z0-9_] replaced. A name such as
# g_lane[3].u_merge.flushed_word[7] would otherwise reach the SPEF without
# escapes, where a reader takes its brackets for a bus and its dots for
# hierarchy and leaves the net without parasitics.
def eco_name(prefix, name):
    return prefix + re.sub(r"[^A-Za-z0-9_]", "_", name.strip("_"))


def function_of(master):
    return re.sub(r"x[0-9p]+(f|_)?.*$", "", master)


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    db_instances, db_drivers = read_database(arguments.database)

    # Register pairs, by the frozen name that the database carries
    pairs = pair_registers(old, new)
    for old_name in pairs.values():
        if old_name not in db_instances:
            raise SystemExit(f"register {old_name} of the frozen netlist is not in the database")
    added = sorted(name for name in new.cells if new.is_sequential(name) and name not in pairs)
    unpaired = sorted(set(name for name in old.cells if old.is_sequential(name)) - set(pairs.values()))
    label = lambda name: pairs.get(name, "new:" + name)

    old_inputs, old_outputs = cut_ports(old, lambda name: name)
    new_inputs, new_outputs = cut_ports(new, label)
    compared = sorted(set(old_outputs) & set(new_outputs))
    unproven = prove(old, new, label, arguments.work, arguments.liberty, "registers", compared, {}, {})
    changed = []
    ports = []
    by_old_name = {old_name: new_name for new_name, old_name in pairs.items()}
    for output in sorted(unproven):
        if output.startswith("d:"):
            name, pin = output[2:].rsplit(":", 1)
            if pin in ("CLK", "GCLK") or "clk" in pin:
                raise SystemExit(f"the clock of {name} changed, which the ECO does not handle")
            new_name = by_old_name[name]
            changed.append((name, new_name, pin, new.cells[new_name][1][pin]))
        else:
            ports.append(output)

    # Nets of the new cones
    roots = [net for _, _, _, net in changed] + ports
    for name in added:
        master, pins = new.cells[name]
        roots += [net for pin, net in pins.items() if directions[master][pin] != "OUTPUT" and pin == "D"]
    cone = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or new.is_sequential(driver[1]):
            continue
        cone.add(net)
        stack.extend(source for _, source in new.inputs(driver[1]))

    # Frozen nets that the layout still drives from the same gate
    available = []
    for net, driver in old.driver.items():
        if driver[0] != "cell" or old.is_sequential(driver[1]):
            continue
        database_driver = db_drivers.get(net)
        if not database_driver or database_driver[0] != "I":
            continue
        _, instance, pin, master = database_driver
        if instance == driver[1] and pin == driver[2] and function_of(master) == function_of(old.cells[driver[1]][0]):
            available.append(net)

    # Candidates by simulation, kept where the miter proves them
    functions = read_functions(arguments.liberty)
    generator = random.Random(1)
    words = {name: generator.getrandbits(WORD) for name in sorted(set(old_inputs) | set(new_inputs))}
    old_values = simulate(old, lambda name: name, functions, words)
    new_values = simulate(new, label, functions, words)
    by_value = {}
    for net in available:
        by_value.setdefault(old_values[net], net)
    candidates = {}
    for net in sorted(cone):
        value = new_values[net]
        if value in (0, MASK):
            continue
        if value in by_value:
            candidates[net] = (by_value[value], False)
        elif value ^ MASK in by_value:
            candidates[net] = (by_value[value ^ MASK], True)
    taps = [f"tap:{index}" for index in range(len(candidates))]
    old_taps = {tap: candidates[net][0] for tap, net in zip(taps, candidates)}
    new_taps = {tap: net for tap, net in zip(taps, candidates)}
    inverted = [tap for tap, net in zip(taps, candidates) if candidates[net][1]]
    unproven = prove(old, new, label, arguments.work, arguments.liberty, "reuse", taps, old_taps, new_taps, inverted) \
        if taps else set()
    reuse = {new_taps[tap]: candidates[new_taps[tap]] for tap in taps if tap not in unproven}

    lines = []
    references = {}
    new_cells = {}
    counter = {"reused": 0}

    def quote(*fields):
        return " ".join("{" + field + "}" for field in fields)

    def reference(net, port=None):
        if net in references:
            return references[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        if driver[0] == "port":
            references[net] = quote("port", driver[1])
            return references[net]
        name, pin = driver[1], driver[2]
        if new.is_sequential(name):
            references[net] = quote("pin", pairs.get(name, name), pin)
            return references[net]
        if port is None and net in reuse:
            frozen_net, complement = reuse[net]
            counter["reused"] += 1
            if not complement:
                references[net] = quote("net", frozen_net)
                return references[net]
            cell = eco_name("eco_inverter", net)
            references[net] = quote("net", eco_name("eco_net", net))
            new_cells[cell] = INVERTER
            lines.append("cell " + quote(cell, INVERTER))
            lines.append("connect " + quote(cell, "Y") + " " + references[net])
            lines.append("connect " + quote(cell, "A") + " " + quote("net", frozen_net))
            return references[net]
        cell = eco_name("eco", name)
        references[net] = quote("port", port) if port else quote("net", eco_name("eco_net", net))
        if cell not in new_cells:
            master, pins = new.cells[name]
            new_cells[cell] = master
            lines.append("cell " + quote(cell, master))
            for output_pin, output_net in pins.items():
                if directions[master][output_pin] == "OUTPUT":
                    if output_net != net:
                        references.setdefault(output_net, quote("net", eco_name("eco_net", output_net)))
                    lines.append("connect " + quote(cell, output_pin) + " " + references[output_net])
            for input_pin, input_net in new.inputs(name):
                lines.append("connect " + quote(cell, input_pin) + " " + reference(input_net))
        return references[net]

    for name in added:
        master = new.cells[name][0]
        match = SCAN_TWIN.match(master)
        if not match:
            raise SystemExit(f"new register {name} is a {master}, which has no scan twin")
        lines.append("register " + quote(name, f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"))
        references[new.cells[name][1]["QN"]] = quote("pin", name, "QN")
    for name in added:
        pins = new.cells[name][1]
        clock = new.driver.get(pins["CLK"])
        if clock[0] == "cell":
            lines.append("clock " + quote(name, pairs.get(clock[1], clock[1]), clock[2]))
        else:
            lines.append("clock " + quote(name, clock[1]))
        lines.append("sink " + quote(name, "D") + " " + reference(pins["D"]))
    for name, _, pin, net in changed:
        lines.append("sink " + quote(name, pin) + " " + reference(net))
    for port in ports:
        driver = new.driver.get(port)
        if driver is None or driver[0] != "cell" or new.is_sequential(driver[1]):
            raise SystemExit(f"output {port} is not driven by a gate in the new netlist")
        lines.append("output " + quote(port))
        reference(port, port)

    # A frozen net, register or port that feeds three or more new pins does
    # so through one new buffer, so that its own load grows by one input and
    # repair can work on the new side alone.
    uses = defaultdict(list)
    for index, line in enumerate(lines):
        if line.startswith("connect "):
            fields = line.split(" ", 3)
            source = fields[3]
            frozen = (source.startswith("{net} ") and not source.startswith("{net} {eco_net")) or \
                     source.startswith("{port} ") or \
                     (source.startswith("{pin} ") and not any(source.startswith("{pin} {" + n + "}") for n in added))
            if frozen and fields[2] not in ("{Y}", "{QN}") and not fields[1].startswith("{eco_tap"):
                uses[source].append(index)
    taps = 0
    for source, indices in sorted(uses.items()):
        if len(indices) < 3:
            continue
        taps += 1
        cell = f"eco_tap{taps}"
        net = quote("net", f"eco_tap_net{taps}")
        for index in indices:
            prefix = lines[index].rsplit(source, 1)[0]
            lines[index] = prefix + net
        lines += ["cell " + quote(cell, TAP_BUFFER), "connect " + quote(cell, "A") + " " + source,
                  "connect " + quote(cell, "Y") + " " + net]
        new_cells[cell] = TAP_BUFFER

    with open(arguments.patch, "w") as patch:
        patch.write("\n".join(lines) + "\n")

    by_master = defaultdict(int)
    for master in new_cells.values():
        by_master[master] += 1
    report = [
        f"sequential cells, frozen     {len(pairs) + len(unpaired)}",
        f"sequential cells, new        {len(pairs) + len(added)}",
        f"pairs under another name     {sum(1 for n, o in pairs.items() if register_key(n) != register_key(o))}",
        f"frozen cells without a pair  {len(unpaired)}",
        f"inputs compared              {len(compared)}",
        f"registers added              {len(added)}",
        f"register inputs changed      {len(changed)}",
        f"output ports changed         {len(ports)}",
        f"new cells                    {len(new_cells)}",
        f"tap buffers                  {taps}",
        f"cone nets                    {len(cone)}",
        f"frozen nets found alike      {len(candidates)}",
        f"frozen nets proved, reused   {len(reuse)}, {counter['reused']}",
        "",
        "Added registers:",
        *(f"  {name}" for name in added),
        "Frozen cells without a pair:",
        *(f"  {name}" for name in unpaired),
        "Changed register inputs:",
        *(f"  {name} {pin}" for name, _, pin, _ in changed),
        "Changed output ports:",
        *(f"  {port}" for port in ports),
        "New cells by master:",
        *(f"  {master:32s} {count}" for master, count in sorted(by_master.items())),
    ]
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report[:12]))


if __name__ == "__main__":
    sys.exit(main())
