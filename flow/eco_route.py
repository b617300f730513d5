import os
import sys

import odb
import openroad
from openroad import Design, Tech

# The router rips up neighbours of new wires and rewrites clock trunks that it reads in a session of its
# own (run r17t: 97 signal and 31 clock nets rewired for 57 buffers). Every net that the stage did not change
# is held here as special wiring with its own shapes, which the router treats as fixed, and gets its own wire
# back afterwards, untouched.
RESULTS = os.environ["RESULTS_DIR"]
REPORTS = os.environ["REPORTS_DIR"]
WIRE_RECT = 14
WIRE_OPERAND = 11
WIRE_OPCODE_MASK = 0x1F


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
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = rule = point = None
    patches = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            rule = None
            point = None
        elif op == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if op == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                here = (x, y, None)
            else:
                here = tuple(decoder.getPoint_ext())
            if point is not None and here[:2] != point[:2]:
                width = rule.getWidth() if rule is not None else layer.getWidth()
                segment(swire, layer, width, point, here)
            point = here
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            odb.dbSBox_create(swire, via, point[0], point[1], "NONE")
            layer = decoder.getLayer()
            point = (point[0], point[1], None)
        elif op == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = offsets[patches]
            patches += 1
            odb.dbSBox_create(swire, layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, "NONE")
        elif op in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            pass
        else:
            raise RuntimeError(f"eco_route: net {net.getName()} has wire opcode {op}, which is not held")
    if patches != len(offsets):
        raise RuntimeError(f"eco_route: net {net.getName()} has {len(offsets)} patches, {patches} decoded")
    wire.detach()
    net.clearGuides()
    net.setSpecial()
    return wire


# LOAD
openroad.set_thread_count(int(os.environ["NUM_CORES"]))
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(RESULTS, "6_0_eco_placed.odb"))
block = design.getBlock()
with open(os.path.join(RESULTS, "6_0_eco_nets.txt")) as handle:
    changed = set(handle.read().split())
if not changed:
    sys.exit("eco_route: no net to route")

# HOLD
held = []
for net in block.getNets():
    if net.getName() in changed or net.isSpecial() or net.getWire() is None:
        continue
    held.append((net, hold(net)))
print(f"eco_route: {len(held)} nets held, {len(changed)} to route")

# ROUTING
# The held nets lose their global-route guides, because the router reads a guide on a net without pins as
# an error (DRT-0218). Nothing after routing reads guides.
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::eco_message")
    message = design.evalTclString("set ::eco_message")
    if status != "0":
        sys.exit(f"eco_route: {command} failed, {message}")
    return message


arguments = (f"-output_drc {REPORTS}/6_eco_drc.rpt -output_maze {RESULTS}/eco_maze.log "
             "-droute_end_iter 64 -verbose 1")
tcl(f"detailed_route {arguments}")
for round in range(3):
    if int(tcl("check_antennas")) == 0:
        break
    tcl("repair_antennas")
    tcl(f"detailed_route {arguments}")
if int(tcl("check_antennas")) != 0:
    sys.exit("eco_route: antenna faults remain after three rounds")

# RELEASE
for net, wire in held:
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)
unrouted = [name for name in changed if block.findNet(name) is not None and block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"eco_route: {len(unrouted)} nets left without wires, {sorted(unrouted)[:5]}")
tcl("global_connect")
design.writeDb(os.path.join(RESULTS, "6_1_fill.odb"))
