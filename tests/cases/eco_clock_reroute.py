# The clock net of one scan flop is encoded again with its first straight segment moved by one
# track, so that only its wire changes. Run by openroad -python.
import os
import sys

import odb

WIRE_RECT = 14
WIRE_OPCODE_MASK = 0x1F

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["GOOD_ODB"])
block = db.getChip().getBlock()

net = None
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_sdf") and inst.getPlacementStatus() == "PLACED":
        candidate = inst.findITerm("CLK").getNet()
        if candidate is not None and candidate.getWire() is not None:
            net = candidate
            break
if net is None:
    print("no routed flop clock net")
    sys.exit(1)

# DECODE
wire = net.getWire()
rects = [tuple(wire.getData(index + step) for step in range(4))
         for index in range(wire.length()) if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT]
decoder = odb.dbWireDecoder()
decoding = odb.dbWireDecoder
steps = []
decoder.begin(wire)
while True:
    op = decoder.next()
    if op == decoding.END_DECODE:
        break
    if op == decoding.PATH:
        steps.append(["path", decoder.getLayer(), decoder.getWireType(), None])
    elif op == decoding.RULE:
        steps[-1][3] = decoder.getRule()
    elif op == decoding.POINT:
        steps.append(["point", *decoder.getPoint()])
    elif op == decoding.POINT_EXT:
        steps.append(["point", *decoder.getPoint_ext()])
    elif op == decoding.TECH_VIA:
        steps.append(["tech_via", decoder.getTechVia()])
    elif op == decoding.VIA:
        steps.append(["via", decoder.getVia()])
    elif op == decoding.RECT:
        steps.append(["rect", *rects.pop(0)])
    else:
        print(f"net {net.getName()}: wire opcode {op} is not copied")
        sys.exit(1)

# MOVE ONE SEGMENT
moved = None
for index in range(len(steps) - 2):
    path, first, second = steps[index:index + 3]
    if path[0] != "path" or first[0] != "point" or second[0] != "point" or first[1:3] == second[1:3]:
        continue
    pitch = path[1].getPitch()
    axis = 2 if first[2] == second[2] else 1
    first[axis] += pitch
    second[axis] += pitch
    moved = f"{path[1].getName()} segment moved by {pitch} in {'y' if axis == 2 else 'x'}"
    break
if moved is None:
    print(f"net {net.getName()}: no straight segment")
    sys.exit(1)

# ENCODE
encoder = odb.dbWireEncoder()
encoder.begin(wire)
for step in steps:
    if step[0] == "path":
        if step[3] is None:
            encoder.newPath(step[1], step[2])
        else:
            encoder.newPath(step[1], step[2], step[3])
    elif step[0] == "point":
        encoder.addPoint(*step[1:])
    elif step[0] == "tech_via":
        encoder.addTechVia(step[1])
    elif step[0] == "via":
        encoder.addVia(step[1])
    else:
        encoder.addRect(*step[1:])
encoder.end()
print(f"{net.getName()}: {moved}")
odb.write_db(db, os.environ["BAD_ODB"])
