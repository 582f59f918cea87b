# ============================================================================
# flat_db.py : cluster database with the engines' contents in place
# ============================================================================
# openroad -python -no_init flow/handoff/flat_db.py CLUSTER.odb ENGINE.odb OUT.odb LEF...
# writes OUT.odb and OUT.def

import sys

import odb

cluster_path, engine_path, out_path = sys.argv[1:4]
extra_lefs = sys.argv[4:]

database = odb.dbDatabase.create()
odb.read_db(database, cluster_path)
top = database.getChip().getBlock()
tech = database.getTech()
for lef in extra_lefs:
    odb.read_lef(database, lef)

engine_database = odb.dbDatabase.create()
odb.read_db(engine_database, engine_path)
engine = engine_database.getChip().getBlock()
engine_name = engine.getName()

engines = [inst for inst in top.getInsts() if inst.getMaster().getName() == engine_name]
if len(engines) != 4:
    sys.exit(f"FLAT DB FAIL: {len(engines)} instances of {engine_name} in the cluster, 4 expected")


def fail(message):
    sys.exit(f"FLAT DB FAIL: {message}")


# ----------------------------------------------------------------------------
# Masters, layers and vias
# ----------------------------------------------------------------------------
masters = {}
for inst in engine.getInsts():
    name = inst.getMaster().getName()
    if name not in masters:
        master = database.findMaster(name)
        if master is None:
            fail(f"master {name} of the engine is not in the cluster's libraries")
        masters[name] = master

layers = {layer.getName(): layer for layer in tech.getLayers()}
tech_vias = {via.getName(): via for via in tech.getVias()}

# A mirrored engine places each of its vias mirrored, so a block via must be
# symmetric about its origin in x to be used as it is.
block_vias = {}
for via in engine.getVias():
    box = via.getBBox()
    if box.xMin() != -box.xMax():
        fail(f"engine via {via.getName()} is not symmetric in x ({box.xMin()} to {box.xMax()})")
    existing = top.findVia(via.getName())
    if existing is None:
        existing = odb.dbVia.copy(top, via)
    else:
        mine = existing.getBBox()
        if (mine.xMin(), mine.yMin(), mine.xMax(), mine.yMax()) != (box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            fail(f"via {via.getName()} differs between the engine and the cluster")
    block_vias[via.getName()] = existing


# ----------------------------------------------------------------------------
# Placement arithmetic
# ----------------------------------------------------------------------------
# A placement is an orientation matrix and an offset, as DEF defines them:
# a point p of the child lands at M p + offset.
ORIENTS = {
    "R0": ((1, 0), (0, 1)),
    "R90": ((0, -1), (1, 0)),
    "R180": ((-1, 0), (0, -1)),
    "R270": ((0, 1), (-1, 0)),
    "MY": ((-1, 0), (0, 1)),
    "MYR90": ((0, -1), (-1, 0)),
    "MX": ((1, 0), (0, -1)),
    "MXR90": ((0, 1), (1, 0)),
}
ORIENT_NAMES = {matrix: name for name, matrix in ORIENTS.items()}


def placement_of(inst):
    x, y = inst.getOrigin()
    return ORIENTS[inst.getOrient()], x, y


def move(placement, x, y):
    ((a, b), (c, d)), offset_x, offset_y = placement
    return a * x + b * y + offset_x, c * x + d * y + offset_y


def move_rect(placement, x1, y1, x2, y2):
    xa, ya = move(placement, x1, y1)
    xb, yb = move(placement, x2, y2)
    return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


def compose(outer, inner):
    (outer_matrix, _, _), (inner_matrix, inner_x, inner_y) = outer, inner
    matrix = tuple(tuple(sum(outer_matrix[row][k] * inner_matrix[k][column] for k in range(2))
                         for column in range(2)) for row in range(2))
    x, y = move(outer, inner_x, inner_y)
    return matrix, x, y


# ----------------------------------------------------------------------------
# Wire copy
# ----------------------------------------------------------------------------
def read_wire(wire, placement, iterm_of):
    """The paths of wire, moved by placement, as a list of steps."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(("path", layers[decoder.getLayer().getName()], decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.JUNCTION:
            steps.append(("junction", decoder.getJunctionValue(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.SHORT:
            steps.append(("short", decoder.getJunctionValue(), layers[decoder.getLayer().getName()],
                          decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.VWIRE:
            steps.append(("virtual", decoder.getJunctionValue(), layers[decoder.getLayer().getName()],
                          decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.POINT:
            steps.append(("point", decoder.getJunctionId(), *move(placement, *decoder.getPoint())))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            steps.append(("point", decoder.getJunctionId(), *move(placement, x, y), extension))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            steps.append(("tech_via", decoder.getJunctionId(), tech_vias[decoder.getTechVia().getName()]))
        elif opcode == odb.dbWireDecoder.VIA:
            steps.append(("via", decoder.getJunctionId(), block_vias[decoder.getVia().getName()]))
        elif opcode == odb.dbWireDecoder.RECT:
            # The binding cannot return the offsets, so they are read from
            # the encoding: the opcode and its three operands.
            index = decoder.getJunctionId()
            offsets = [wire.getData(index + k) for k in range(4)]
            steps.append(("rect", *move_rect((placement[0], 0, 0), *offsets)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = iterm_of(decoder.getITerm())
            if iterm is not None:
                steps.append(("iterm", iterm))
        elif opcode in (odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            # Engine pins become plain shapes, and the clock rules of the
            # engine are not carried over (their widths are the default).
            pass
        else:
            fail(f"wire of {wire.getNet().getName()} holds opcode {opcode}, which is not copied")
    return steps


def write_wire(encoder, steps):
    junctions = {}
    for step in steps:
        kind = step[0]
        if kind == "path":
            encoder.newPath(step[1], step[2])
        elif kind == "junction":
            encoder.newPath(junctions[step[1]], step[2])
        elif kind == "short":
            encoder.newPathShort(junctions[step[1]], step[2], step[3])
        elif kind == "virtual":
            encoder.newPathVirtualWire(junctions[step[1]], step[2], step[3])
        elif kind == "point":
            junctions[step[1]] = encoder.addPoint(*step[2:])
        elif kind == "tech_via":
            junctions[step[1]] = encoder.addTechVia(step[2])
        elif kind == "via":
            junctions[step[1]] = encoder.addVia(step[2])
        elif kind == "rect":
            encoder.addRect(*step[1:])
        elif kind == "iterm":
            encoder.addITerm(step[1])


def copy_swires(net, target, placement):
    for swire in net.getSWires():
        new_swire = odb.dbSWire.create(target, swire.getWireType())
        for box in swire.getWires():
            if box.isVia():
                x, y = move(placement, *box.getViaXY())
                via = box.getTechVia()
                via = tech_vias[via.getName()] if via is not None else block_vias[box.getBlockVia().getName()]
                odb.dbSBox.create(new_swire, via, x, y, box.getWireShapeType())
            else:
                x1, y1, x2, y2 = move_rect(placement, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                odb.dbSBox.create(new_swire, layers[box.getTechLayer().getName()], x1, y1, x2, y2,
                                  box.getWireShapeType(), box.getDirection())


# ----------------------------------------------------------------------------
# Nets of the top that reach an engine pin
# ----------------------------------------------------------------------------
engine_ids = {inst.getId() for inst in engines}
port_net_of = {}
for inst in engines:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            port_net_of[(inst.getName(), iterm.getMTerm().getName())] = iterm.getNet()

# The top's wires of those nets end on engine pins, which go away, so each is
# written again with the engines' parts added.
pieces = {}
for net in {net.getId(): net for net in port_net_of.values()}.values():
    if net.getWire() is not None:
        pieces.setdefault(net.getId(), [net, []])[1].append(None)

# ----------------------------------------------------------------------------
# Engine contents
# ----------------------------------------------------------------------------
identity = (ORIENTS["R0"], 0, 0)
created = 0
for engine_inst in engines:
    prefix = engine_inst.getName() + "/"
    placement = placement_of(engine_inst)

    # Nets: supplies join the top's, port nets join the net on the pin
    net_of = {}
    for net in engine.getNets():
        kind = net.getSigType()
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if kind in ("POWER", "GROUND"):
            target = top.findNet(net.getName())
            if target is None or target.getSigType() != kind:
                fail(f"supply {net.getName()} of the engine has no supply of that name in the cluster")
        elif ports:
            targets = [port_net_of[(engine_inst.getName(), port)] for port in ports
                       if (engine_inst.getName(), port) in port_net_of]
            if len({target.getId() for target in targets}) > 1:
                fail(f"{prefix}{net.getName()} joins {len(targets)} nets of the top")
            if targets:
                target = targets[0]
            else:
                target = odb.dbNet.create(top, prefix + net.getName())
                target.setSigType(kind)
        else:
            target = odb.dbNet.create(top, prefix + net.getName())
            target.setSigType(kind)
        net_of[net.getId()] = target

    # Cells, placed through the engine's own transform
    inst_of = {}
    for inst in engine.getInsts():
        new_inst = odb.dbInst.create(top, masters[inst.getMaster().getName()], prefix + inst.getName())
        if new_inst is None:
            fail(f"cannot create {prefix}{inst.getName()}")
        matrix, x, y = compose(placement, placement_of(inst))
        new_inst.setOrient(ORIENT_NAMES[matrix])
        new_inst.setOrigin(x, y)
        new_inst.setPlacementStatus(inst.getPlacementStatus())
        inst_of[inst.getId()] = new_inst
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                new_inst.findITerm(iterm.getMTerm().getName()).connect(net_of[iterm.getNet().getId()])
        created += 1

    def engine_iterm(iterm, inst_of=inst_of):
        return inst_of[iterm.getInst().getId()].findITerm(iterm.getMTerm().getName())

    # Routing: regular wires go with the target net's other pieces, special
    # wires and the pin shapes are copied as special wires
    for net in engine.getNets():
        target = net_of[net.getId()]
        if net.getWire() is not None:
            pieces.setdefault(target.getId(), [target, []])[1].append(
                read_wire(net.getWire(), placement, engine_iterm))
        copy_swires(net, target, placement)
    for bterm in engine.getBTerms():
        target = net_of[bterm.getNet().getId()]
        swire = odb.dbSWire.create(target, "ROUTED")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                x1, y1, x2, y2 = move_rect(placement, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                odb.dbSBox.create(swire, layers[box.getTechLayer().getName()], x1, y1, x2, y2, "NONE")


def top_iterm(iterm):
    return None if iterm.getInst().getId() in engine_ids else iterm


# The top's own wire of each such net is read once the engines' cells are in,
# and written again with the engines' parts.
for net, sources in pieces.values():
    steps = []
    for source in sources:
        steps.extend(read_wire(net.getWire(), identity, top_iterm) if source is None else source)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    write_wire(encoder, steps)
    encoder.end()

for inst in engines:
    odb.dbInst.destroy(inst)

odb.write_db(database, out_path)
odb.write_def(top, out_path.rsplit(".", 1)[0] + ".def")
print(f"FLAT DB written: {created} engine cells in place, {len(top.getInsts())} cells, {len(top.getNets())} nets")
