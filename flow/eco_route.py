import os
import sys

import odb
import openroad
from openroad import Design, Tech

# The router rips up neighbours of new wires and rewrites clock trunks that it reads in a session of its
# own (run r17t: 97 signal and 31 clock nets rewired for 57 buffers). It routes here on a copy read from
# DEF, in which every net that the stage did not change is held as special wiring with its own shapes,
# which the router treats as fixed. Only the changed nets' new wires are then written into the database,
# so that every other wire stays exactly as it was. On a copy read from the database itself the router
# crashes in dbITerm::setAccessPoint when it writes back, because the held nets' pins get no access point.
RESULTS = os.environ["RESULTS_DIR"]
REPORTS = os.environ["REPORTS_DIR"]
WIRE_RECT = 14
WIRE_OPERAND = 11
WIRE_OPCODE_MASK = 0x1F
DECODER = odb.dbWireDecoder


def patch_offsets(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT:
            if any(wire.getOpcode(index + step) & WIRE_OPCODE_MASK != WIRE_OPERAND for step in (1, 2, 3)):
                raise RuntimeError(f"eco_route: net {wire.getNet().getName()} has a patch without its corners")
            offsets.append([wire.getData(index + step) for step in range(4)])
    return offsets


def segment(swire, layer, width, start, end):
    half = width // 2
    (x1, y1, ext1), (x2, y2, ext2) = sorted((x, y, half if ext is None else ext) for x, y, ext in (start, end))
    if y1 == y2:
        box = (x1 - ext1, y1 - half, x2 + ext2, y1 + half)
    elif x1 == x2:
        box = (x1 - half, y1 - ext1, x1 + half, y2 + ext2)
    else:
        raise RuntimeError(f"eco_route: net {swire.getNet().getName()} has a segment off the axes")
    odb.dbSBox_create(swire, layer, *box, "NONE")


def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    offsets = patch_offsets(wire)
    decoder = DECODER()
    decoder.begin(wire)
    layer = rule = point = None
    patches = 0
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break
        if op == DECODER.PATH:
            layer = decoder.getLayer()
            rule = None
            point = None
        elif op == DECODER.RULE:
            rule = decoder.getRule()
        elif op in (DECODER.POINT, DECODER.POINT_EXT):
            if op == DECODER.POINT:
                x, y = decoder.getPoint()
                here = (x, y, None)
            else:
                here = tuple(decoder.getPoint_ext())
            if point is not None and here[:2] != point[:2]:
                width = rule.getWidth() if rule is not None else layer.getWidth()
                segment(swire, layer, width, point, here)
            point = here
        elif op in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getTechVia() if op == DECODER.TECH_VIA else decoder.getVia()
            odb.dbSBox_create(swire, via, point[0], point[1], "NONE")
            layer = decoder.getLayer()
            point = (point[0], point[1], None)
        elif op == DECODER.RECT:
            x1, y1, x2, y2 = offsets[patches]
            patches += 1
            odb.dbSBox_create(swire, layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, "NONE")
        elif op not in (DECODER.ITERM, DECODER.BTERM):
            raise RuntimeError(f"eco_route: net {net.getName()} has wire opcode {op}, which is not held")
    if patches != len(offsets):
        raise RuntimeError(f"eco_route: net {net.getName()} has {len(offsets)} patches, {patches} decoded")
    odb.dbWire_destroy(wire)
    net.setSpecial()


def block_via(block, via):
    copy = block.findVia(via.getName())
    if copy is not None:
        return copy
    copy = odb.dbVia_create(block, via.getName())
    if via.hasParams():
        copy.setViaParams(via.getViaParams())
    else:
        tech = block.getTech()
        for box in via.getBoxes():
            odb.dbBox_create(copy, tech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy


def copy_wire(source, target):
    block = target.getBlock()
    tech = block.getTech()
    wire = source.getWire()
    offsets = patch_offsets(wire)
    if target.getWire() is not None:
        raise RuntimeError(f"eco_route: net {target.getName()} already has a wire in the database")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target))
    decoder = DECODER()
    decoder.begin(wire)
    patches = 0
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break
        if op == DECODER.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == DECODER.POINT:
            x, y = decoder.getPoint()
            encoder.addPoint(x, y)
        elif op == DECODER.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            encoder.addPoint(x, y, ext, 0)
        elif op == DECODER.TECH_VIA:
            encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif op == DECODER.VIA:
            encoder.addVia(block_via(block, decoder.getVia()))
        elif op == DECODER.RECT:
            encoder.addRect(*offsets[patches])
            patches += 1
        elif op == DECODER.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif op == DECODER.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise RuntimeError(f"eco_route: net {source.getName()} has wire opcode {op}, which is not copied")
    encoder.end()


# LOAD
openroad.set_thread_count(int(os.environ["NUM_CORES"]))
tech = Tech()
design = Design(tech)


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::eco_message")
    message = design.evalTclString("set ::eco_message")
    if status != "0":
        sys.exit(f"eco_route: {command} failed, {message}")
    return message


tcl(f"set_thread_count {os.environ['NUM_CORES']}")
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split():
    tcl(f"read_lef {lef}")
tcl(f"read_def {RESULTS}/6_0_eco_placed.def")
tcl(f"read_guides {RESULTS}/6_0_eco_placed.guide")
block = design.getBlock()
with open(os.path.join(RESULTS, "6_0_eco_nets.txt")) as handle:
    changed = set(handle.read().split())
missing = sorted(name for name in changed if block.findNet(name) is None)
if not changed or missing:
    sys.exit(f"eco_route: {len(changed)} nets to route, {len(missing)} not in the DEF {missing[:5]}")

# HOLD
held = 0
for net in block.getNets():
    if net.getName() not in changed and not net.isSpecial() and net.getWire() is not None:
        hold(net)
        held += 1
print(f"eco_route: {held} nets held, {len(changed)} to route")

# ROUTING
# New antenna diodes would be cells that this copy cannot hand back, so an antenna fault stops the stage.
tcl(f"detailed_route -output_drc {REPORTS}/6_eco_drc.rpt -output_maze {RESULTS}/eco_maze.log "
    "-droute_end_iter 64 -verbose 1")
if int(tcl("check_antennas")) != 0:
    sys.exit("eco_route: the new wires break the antenna rule")

# SPLICE
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(RESULTS, "6_0_eco_placed.odb"))
target = database.getChip().getBlock()
for name in sorted(changed):
    source = block.findNet(name)
    if source.getWire() is None:
        sys.exit(f"eco_route: net {name} has no wire after routing")
    copy_wire(source, target.findNet(name))
odb.write_db(database, os.path.join(RESULTS, "6_1_fill.odb"))
print(f"eco_route: {len(changed)} nets routed and written to 6_1_fill.odb")
