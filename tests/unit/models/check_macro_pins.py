#!/usr/bin/env python3
# ============================================================================
# check_macro_pins.py : compare macro model ports with the kit's LEF pins
# ============================================================================

import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

MACROS = ["fakeram7_64x256", "fakeram7_64x21", "fakeregfile_64x64"]


# ============================================================================
# LEF pins
# ============================================================================

def lef_pins(path):
    pins = {}
    name = None
    direction = None
    use = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
            direction = None
            use = "SIGNAL"
        elif name and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif name and words[0] == "USE":
            use = words[1]
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            if direction is None:
                raise ValueError(f"{path}: pin {name} has no DIRECTION")
            if use not in ("POWER", "GROUND"):
                match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
                if not match:
                    raise ValueError(f"{path}: unparsed pin name {name}")
                base = match.group(1)
                bit = int(match.group(2)) if match.group(2) else None
                entry = pins.setdefault(base, {"direction": direction, "bits": set()})
                if entry["direction"] != direction:
                    raise ValueError(f"{path}: pin {base} has mixed directions")
                entry["bits"].add(bit)
            name = None
    result = {}
    for base, entry in pins.items():
        bits = entry["bits"]
        if bits == {None}:
            width = 1
        elif None in bits or bits != set(range(len(bits))):
            raise ValueError(f"{path}: bus {base} is not contiguous from bit 0")
        else:
            width = len(bits)
        result[base] = (entry["direction"], width)
    return result


# ============================================================================
# Model ports
# ============================================================================

def model_ports(path, module):
    with tempfile.TemporaryDirectory() as scratch:
        netlist = Path(scratch) / "ports.json"
        command = ["yosys", "-q", "-p",
                   f"read_verilog -lib {path}; write_json {netlist}"]
        subprocess.run(command, check=True)
        data = json.loads(netlist.read_text())
    ports = data["modules"][module]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}


# ============================================================================
# Comparison
# ============================================================================

def main():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL FLOW_HOME is not set")
        return 1
    lef_dir = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(flow_home) / "platforms/asap7/lef"
    model_dir = Path(sys.argv[2]) if len(sys.argv) > 2 else Path(__file__).resolve().parents[3] / "tb/models"
    failures = 0
    for macro in MACROS:
        try:
            expected = lef_pins(lef_dir / f"{macro}.lef")
            found = model_ports(model_dir / f"{macro}.v", macro)
        except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
            print(f"FAIL {macro}: {error}")
            failures += 1
            continue
        if not expected:
            print(f"FAIL {macro}: no signal pins in the LEF")
            failures += 1
            continue
        differences = []
        for pin in sorted(set(expected) | set(found)):
            if expected.get(pin) != found.get(pin):
                differences.append(f"{pin} LEF {expected.get(pin)} model {found.get(pin)}")
        if differences:
            print(f"FAIL {macro}: " + "; ".join(differences))
            failures += 1
        else:
            print(f"PASS {macro}: {len(expected)} pins match")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
