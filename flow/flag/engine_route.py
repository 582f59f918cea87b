# ============================================================================
# engine_route.py : detailed route of the flag's nets, every other wire held
# ============================================================================
# The detailed router moves the wires of untouched nets beside the ones it
# routes, even when they are FIXED or dont_touch (run F1: 148 neighbours
# beside 220 nets). Here each untouched net is made special for the route,
# its wire set aside and its shapes given to the router as special wires,
# which it never moves. Only the changed nets are then routed, and after the
# route each untouched net gets back its own wire, unchanged, and loses its
# special wires again.
#
# Run as: openroad -python -exit flow/flag/engine_route.py
# with ECO_ENGINE_BUILD naming the flag's folder.

import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)


# evalTclString returns an error's message like a result, so each command
# runs under catch and an error stops the step.
def tcl(command):
    status = design.evalTclString("catch {%s} ::python_result" % command)
    result = design.evalTclString("set ::python_result")
    if status != "0":
        sys.exit(f"Error in {command.split()[0]}: {result}")
    return result


tcl("source flow/eco/engine_settings.tcl")
tcl(f"set_thread_count {int(os.environ.get('FLAG_THREADS', '8'))}")
eco_dir = tcl("set eco_dir")
report_dir = tcl("set report_dir")
# The first attempts start from the map's database and route every listed
# net. Once an attempt has routed without a router marker and its check
# named some routed nets (route_again.txt, from route_keepouts.py), the
# next attempt starts from that attempt's database and routes only those,
# so that the nets already routed clean keep their wires.
again_file = os.path.join(eco_dir, "route_again.txt")
again = None
if os.path.exists(again_file):
    with open(again_file) as channel:
        again = set(line.strip() for line in channel if line.strip())
tcl(f"read_db {eco_dir}/{'routed_attempt' if again else 'global_route'}.odb")
block = design.getBlock()


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# The lists of the map step name nets without the database's escapes.
listed = set()
for list_name in ("changed_nets", "scan_nets", "repair_nets", "route_access_nets"):
    path = os.path.join(eco_dir, list_name + ".txt")
    if os.path.exists(path):
        with open(path) as channel:
            listed.update(line.strip() for line in channel if line.strip())

signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
found = {plain(net.getName()) for net in signal_nets if plain(net.getName()) in listed}
missing = sorted(listed - found)
if missing:
    sys.exit(f"Listed nets not in the database: {missing[:10]}")
if again and not again <= listed:
    sys.exit(f"Nets to route again that are not listed: {sorted(again - listed)[:10]}")
to_route = [net for net in signal_nets if plain(net.getName()) in (again or listed)]
for net in to_route:
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    if net.getITermCount() + net.getBTermCount() > 1 and not list(net.getGuides()):
        sys.exit(f"{net.getName()} is to be routed and has no guides")

# ----------------------------------------------------------------------------
# Patches of the held wires
# ----------------------------------------------------------------------------
# The path iterator gives each wire's segments and vias, but not the
# router's RECT patches, and the decoder's getRect cannot be called from
# Python. The patches are read from the block's DEF instead: each is a
# rectangle relative to the point before it, on that clause's layer.
def_file = os.path.join(eco_dir, "held_route.def")
tcl(f"write_def {def_file}")
with open(def_file) as channel:
    text = channel.read()
os.remove(def_file)
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets_text = text[start:end]

rect_clause = re.compile(
    r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*"
    r"\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+"
    r"(?:MASK\s+\d+\s+)?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = {}
total_rects = 0
for entry in re.split(r"\n\s*- ", nets_text)[1:]:
    name = entry.split(None, 1)[0]
    rects = rect_clause.findall(entry)
    total_rects += entry.count(" RECT ")
    if rects:
        patches[name] = rects
read_rects = sum(len(rects) for rects in patches.values())
if read_rects != total_rects:
    sys.exit(f"Read {read_rects} of the DEF's {total_rects} RECT patches")
print(f"Patches read from the DEF: {read_rects} on {len(patches)} nets")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The router does not hold its corner-to-corner rule (20 nm on M2 and M3)
# against special wiring, and the first route of run F2 left 70 such
# spacings between its nets and held wires, which sign-off's routing and
# DRC checks found. After each route the block is checked with every net
# regular again (flow/flag/route_check.tcl), and each such marker becomes a
# keep-out (flow/flag/route_keepouts.py), held here as a shape of the held
# net in every later attempt, so that the routed net keeps its spacing from
# it. A keep-out that blocks a routed net's pin gives a router marker, and
# its held net is then routed.
keepout_file = os.path.join(eco_dir, "route_keepouts.txt")
keepouts = {}
if os.path.exists(keepout_file):
    with open(keepout_file) as channel:
        for line in channel:
            if line.strip():
                name, layer_name, *box = line.split()
                keepouts.setdefault(name, []).append((layer_name, *map(int, box)))

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
tech_db = tech.getDB().getTech()
route_set = set(net.getName() for net in to_route)
held = []
guides = {}
shapes = 0
kept_out = 0
for net in signal_nets:
    wire = net.getWire()
    if net.getName() in route_set or wire is None or net.isSpecial():
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    for layer_name, x, y, x1, y1, x2, y2 in patches.get(net.getName(), []):
        layer = tech_db.findLayer(layer_name)
        if layer is None:
            sys.exit(f"Unknown layer {layer_name} in a patch of {net.getName()}")
        x, y = int(x), int(y)
        odb.dbSBox_create(swire, layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2), "NONE")
        shapes += 1
    for layer_name, x1, y1, x2, y2 in keepouts.get(net.getName(), []):
        odb.dbSBox_create(swire, tech_db.findLayer(layer_name), x1, y1, x2, y2, "NONE")
        shapes += 1
        kept_out += 1
    # The router reads every net's guides, and stops on those of a special
    # net (DRT-0218), so a held net's guides are set aside for the route and
    # put back after it, since a later attempt may route that net.
    guides[net.getName()] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                              guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
    net.clearGuides()
    wire.detach()
    net.setSpecial()
    held.append((net, wire))
print(f"Nets held: {len(held)} with {shapes} shapes, {kept_out} of them keep-outs; nets to route: {len(to_route)}")

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The guides of the map's global route are kept. A marker that the routed
# nets have not mended in 20 passes is one against a held wire, which no
# later pass can move (run F2: a short with a held M2 wire stayed from the
# 11th pass to the 20th and on), so the route stops there and names it.
# The access points that the block's earlier routes stored are dropped: the
# router, writing its own back, stopped on them with a segmentation fault
# (odb::dbITerm::setAccessPoint, run F2). The router finds them again.
tcl("foreach point [[ord::get_db_block] getAccessPoints] { odb::dbAccessPoint_destroy $point }")
tcl("set_routing_layers -signal $min_routing_layer-$max_routing_layer "
    "-clock $min_clock_layer-$max_routing_layer")
tcl(f"detailed_route -output_drc {report_dir}/route_drc.rpt -output_maze {report_dir}/route_maze.log "
    "-drc_report_iter_step 10 -droute_end_iter 20 -verbose 1")

held_names = set(net.getName() for net, wire in held)


def read_markers(path):
    """Markers of a router report: type, source nets, layer and box."""
    markers = []
    if not os.path.exists(path):
        return markers
    with open(path) as channel:
        report = channel.read()
    for entry in re.split(r"^\s*violation type:", report, flags=re.M)[1:]:
        sources = re.search(r"srcs:(.*)$", entry, re.M)
        box = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)"
                        r"\s*on Layer (\S+)", entry)
        if box is None:
            sys.exit(f"Unread marker in {path}: {entry.strip()[:200]}")
        nets = re.findall(r"net:(\S+)", sources.group(1)) if sources else []
        markers.append((entry.split("\n", 1)[0].strip(), nets, box.group(5),
                        [float(value) for value in box.group(1, 2, 3, 4)]))
    return markers


route_markers = read_markers(os.path.join(report_dir, "route_drc.rpt"))
markers = len(route_markers)
blocking = set(name for kind, nets, layer, box in route_markers for name in nets if name in held_names)
print(f"Router markers left: {markers}")

# A marker against a held wire cannot be mended by the nets being routed.
# Such a held net is routed too in the next attempt (exit code 2), as the
# late change's route does for a pin without an access point.
if blocking:
    access_file = os.path.join(eco_dir, "route_access_nets.txt")
    earlier = set()
    if os.path.exists(access_file):
        with open(access_file) as channel:
            earlier = set(line.strip() for line in channel if line.strip())
    with open(access_file, "w") as channel:
        channel.write("".join(name + "\n" for name in sorted(earlier | {plain(name) for name in blocking})))
    if again:
        with open(again_file, "w") as channel:
            channel.write("".join(name + "\n" for name in sorted(again | {plain(name) for name in blocking})))
    print(f"Held nets in router markers: {sorted(blocking)}; the step runs again with them routed")
    sys.exit(2)

# ----------------------------------------------------------------------------
# Held nets get their own wires back
# ----------------------------------------------------------------------------
for net, wire in held:
    if net.getWire() is not None:
        sys.exit(f"The router wired the held net {net.getName()}")
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)
    for layer, via_layer, box, congested, to_term, jumper in guides[net.getName()]:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)

unrouted = [net.getName() for net in to_route
            if net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
if unrouted:
    sys.exit(f"{len(unrouted)} nets left without a wire, first: {unrouted[:10]}")

# The routed block is checked in a session of its own (route_check.tcl),
# and route_keepouts.py turns its markers into keep-outs or passes it.
tcl(f"write_db {eco_dir}/routed_attempt.odb")
tcl(f'write_eco_status route "nets routed {len(to_route)}  held {len(held)}  keep-outs {kept_out}  '
    f'router markers {markers}"')
