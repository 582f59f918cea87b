# ============================================================================
# route_keepouts.py : keep-outs from the check of a held route
# ============================================================================
# Reads the router's check of the routed block (route_check.tcl), with
# every net regular, and the lists of the nets that the route step routed.
# Each marker between a routed net and a held net becomes a keep-out: the
# marker's box grown by 20 nm on each side, on its layer, which the route
# step holds as a shape of the held net in every later attempt. The router
# does not hold its corner-to-corner rule against special wiring, and the
# first held route of run F2 left 70 such markers. A keep-out of the marker
# alone left the routed net one track away and too near the same corner in
# 6 of 18 cases (run F2).
#
# The check also reports markers on one net alone and between two held
# nets, several hundred on the layout with spares, which passed sign-off's
# routing check: those are left to sign-off. A marker between two routed
# nets is the router's own and stops the step.
#
# The routed nets in such markers are written to route_again.txt: the next
# attempt starts from this one's database and routes only them, so that the
# nets already routed clean keep their wires (runs of F2 that routed every
# net again in each attempt met about 20 new markers each time).
#
# Exit code 0: no marker between a routed and a held net; 2: the route must
# run again; 1: the step failed.
#
# Run as: python3 flow/flag/route_keepouts.py ECO_DIR

import os
import re
import sys

eco_dir = sys.argv[1]
report_file = os.path.join(eco_dir, "reports", "route_check.rpt")
keepout_file = os.path.join(eco_dir, "route_keepouts.txt")
grow_um = 0.020


def plain(name):
    return name.replace("\\", "")


routed = set()
for list_name in ("changed_nets", "scan_nets", "repair_nets", "route_access_nets"):
    path = os.path.join(eco_dir, list_name + ".txt")
    if os.path.exists(path):
        with open(path) as channel:
            routed.update(line.strip() for line in channel if line.strip())
if not routed:
    sys.exit(f"No routed nets listed in {eco_dir}")

if not os.path.exists(report_file):
    sys.exit(f"Missing check report {report_file}")
with open(report_file) as channel:
    report = channel.read()
end = re.search(r"^END CHECK strips (\d+) units (\d+)$", report, re.M)
if end is None:
    sys.exit(f"The check report {report_file} has no end line: the check did not finish")
units = int(end.group(2))

box_pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*on Layer (\S+)")
entries = re.split(r"^\s*violation type:", report, flags=re.M)[1:]
keepouts = []
again = set()
for entry in entries:
    kind = entry.split("\n", 1)[0].strip()
    sources = re.search(r"srcs:(.*)$", entry, re.M)
    box = box_pattern.search(entry)
    if box is None:
        sys.exit(f"Unread marker in {report_file}: {entry.strip()[:200]}")
    nets = re.findall(r"net:(\S+)", sources.group(1)) if sources else []
    on_routed = [name for name in nets if plain(name) in routed]
    if len(nets) != 2 or not on_routed:
        continue
    # Every routed net in a marker is routed again in the next attempt, and
    # the others keep the wires of this one.
    again.update(plain(name) for name in on_routed)
    if len(on_routed) == 2:
        print(f"Marker between two routed nets {nets}: {kind} on {box.group(5)}; both are routed again")
        continue
    held = [name for name in nets if name not in on_routed][0]
    x1, y1, x2, y2 = (round(float(value) * units) for value in box.group(1, 2, 3, 4))
    grow = round(grow_um * units)
    line = f"{held} {box.group(5)} {x1 - grow} {y1 - grow} {x2 + grow} {y2 + grow}"
    if line not in keepouts:
        keepouts.append(line)
        print(f"Keep-out for {held} against {on_routed[0]}: {kind} on {box.group(5)} at {box.group(1, 2, 3, 4)}")

print(f"Check markers: {len(entries)}; new keep-outs: {len(keepouts)}; routed nets in markers: {len(again)}")
earlier = []
if os.path.exists(keepout_file):
    with open(keepout_file) as channel:
        earlier = [line.strip() for line in channel if line.strip()]
with open(keepout_file, "a") as channel:
    channel.write("".join(line + "\n" for line in keepouts if line not in earlier))
again_file = os.path.join(eco_dir, "route_again.txt")
if again:
    with open(again_file, "w") as channel:
        channel.write("".join(name + "\n" for name in sorted(again)))
    print(f"Routed again in the next attempt, from this one's database: {sorted(again)}")
    sys.exit(2)
if os.path.exists(again_file):
    os.remove(again_file)
