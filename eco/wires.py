import odb

DECODER = odb.dbWireDecoder
WIRE_RECT = 14
WIRE_OPERAND = 11
WIRE_OPCODE_MASK = 0x1F


class WireError(RuntimeError):
    pass


# The decoder gives a patch's corners only through reference arguments, which the Python binding
# cannot pass, so they are read from the wire's own data, in the order in which the patches come.
def patch_offsets(wire):
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT:
            if any(wire.getOpcode(index + step) & WIRE_OPCODE_MASK != WIRE_OPERAND for step in (1, 2, 3)):
                raise WireError(f"net {wire.getNet().getName()} has a patch without its corners")
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    return offsets


# WIRE TOKENS
# A wire by names and coordinates, so that two databases compare whatever their object ids. The
# rule of a path is folded into the path itself, and a via keeps the layer that the path goes on in.
def decode(net):
    wire = net.getWire()
    if wire is None:
        return []
    offsets = patch_offsets(wire)
    decoder = DECODER()
    decoder.begin(wire)
    tokens = []
    patches = 0
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break
        if op == DECODER.PATH:
            tokens.append(["PATH", decoder.getLayer().getName(), decoder.getWireType(), ""])
        elif op == DECODER.RULE:
            if not tokens or tokens[-1][0] != "PATH":
                raise WireError(f"net {net.getName()} has a rule outside a path")
            tokens[-1][3] = decoder.getRule().getNonDefaultRule().getName()
        elif op == DECODER.POINT:
            tokens.append(("POINT", *decoder.getPoint()))
        elif op == DECODER.POINT_EXT:
            tokens.append(("POINT_EXT", *decoder.getPoint_ext()))
        elif op == DECODER.TECH_VIA:
            tokens.append(("TECH_VIA", decoder.getTechVia().getName(), decoder.getLayer().getName()))
        elif op == DECODER.VIA:
            tokens.append(("VIA", decoder.getVia().getName(), decoder.getLayer().getName()))
        elif op == DECODER.RECT:
            tokens.append(("RECT", *offsets[patches]))
            patches += 1
        elif op == DECODER.ITERM:
            iterm = decoder.getITerm()
            tokens.append(("ITERM", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif op == DECODER.BTERM:
            tokens.append(("BTERM", decoder.getBTerm().getName()))
        else:
            tokens.append(("OPCODE", int(op)))
    if patches != len(offsets):
        raise WireError(f"net {net.getName()} has {len(offsets)} patches, {patches} decoded")
    return [tuple(token) for token in tokens]


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                name = via.getName()
            else:
                name = box.getTechLayer().getName()
            shapes.append((swire.getWireType(), name, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                           box.getWireShapeType()))
    return sorted(shapes)


# WIRE LENGTH AND VIAS
def measure(tokens):
    length = 0
    vias = 0
    point = None
    for token in tokens:
        kind = token[0]
        if kind == "PATH":
            point = None
        elif kind in ("POINT", "POINT_EXT"):
            if point is not None:
                length += abs(token[1] - point[0]) + abs(token[2] - point[1])
            point = token[1:3]
        elif kind in ("VIA", "TECH_VIA"):
            vias += 1
    return length, vias


# HELD WIRING
# A held net keeps its shapes as special wiring, which the router takes as fixed. Segments get
# the width of their layer or of the net's rule, and their ends the extension that the wire gives
# or half the width, as in DEF. The shapes are also returned by layer name, with the rule of each
# segment.
def hold(net, tokens):
    block = net.getBlock()
    tech = block.getTech()
    swire = odb.dbSWire_create(net, "ROUTED")
    shapes = []
    layer = None
    rule = None
    width = None
    point = None
    for token in tokens:
        kind = token[0]
        if kind == "PATH":
            layer = tech.findLayer(token[1])
            width = layer.getWidth()
            rule = None
            if token[3]:
                rule = block.findNonDefaultRule(token[3]).getLayerRule(layer)
                width = rule.getWidth()
            point = None
        elif kind in ("POINT", "POINT_EXT"):
            here = (token[1], token[2], token[3] if kind == "POINT_EXT" else None)
            if point is not None and here[:2] != point[:2]:
                box = segment_box(net, width, point, here)
                odb.dbSBox_create(swire, layer, *special_box(box), "NONE")
                shapes.append((layer.getName(), *box, rule))
            point = here
        elif kind in ("VIA", "TECH_VIA"):
            via = tech.findVia(token[1]) if kind == "TECH_VIA" else block.findVia(token[1])
            odb.dbSBox_create(swire, via, point[0], point[1], "NONE")
            for box in via.getBoxes():
                shapes.append((box.getTechLayer().getName(), point[0] + box.xMin(), point[1] + box.yMin(),
                               point[0] + box.xMax(), point[1] + box.yMax(), None))
            layer = tech.findLayer(token[2])
            point = (point[0], point[1], None)
        elif kind == "RECT":
            box = (point[0] + token[1], point[1] + token[2], point[0] + token[3], point[1] + token[4])
            odb.dbSBox_create(swire, layer, *special_box(box), "NONE")
            shapes.append((layer.getName(), *box, None))
        elif kind not in ("ITERM", "BTERM"):
            raise WireError(f"net {net.getName()} has wire opcode {token}, which cannot be held")
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    return shapes


# The router takes a special wiring box as a path along its longer side and extends it by half its
# width at each end, so the box that holds a wire is that much shorter than the wire. Held as drawn,
# wire ends stood 0.1 um further out to the router than to sign-off's check of the same wires, and
# the router kept 11 false spacing markers against them on the placed database.
def special_box(box):
    x1, y1, x2, y2 = box
    dx = x2 - x1
    dy = y2 - y1
    if dx > dy:
        return (x1 + dy // 2, y1, x2 - dy // 2, y2)
    if dy > dx:
        return (x1, y1 + dx // 2, x2, y2 - dx // 2)
    return box


def segment_box(net, width, start, end):
    half = width // 2
    (x1, y1, ext1), (x2, y2, ext2) = sorted((x, y, half if ext is None else ext) for x, y, ext in (start, end))
    if y1 == y2:
        return (x1 - ext1, y1 - half, x2 + ext2, y1 + half)
    if x1 == x2:
        return (x1 - half, y1 - ext1, x1 + half, y2 + ext2)
    raise WireError(f"net {net.getName()} has a segment off the axes")


# WIRE COPY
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


def encode(source, target):
    encode_tokens(decode(source), source.getBlock(), target)


def encode_tokens(tokens, source_block, target):
    block = target.getBlock()
    tech = block.getTech()
    if target.getWire() is not None:
        raise WireError(f"net {target.getName()} already has a wire")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target))
    for token in tokens:
        kind = token[0]
        if kind == "PATH":
            layer = tech.findLayer(token[1])
            if token[3]:
                rule = block.findNonDefaultRule(token[3])
                if rule is None:
                    raise WireError(f"net {target.getName()}: rule {token[3]} is not in the database")
                encoder.newPath(layer, token[2], rule.getLayerRule(layer))
            else:
                encoder.newPath(layer, token[2])
        elif kind == "POINT":
            encoder.addPoint(token[1], token[2])
        elif kind == "POINT_EXT":
            encoder.addPoint(token[1], token[2], token[3], 0)
        elif kind == "TECH_VIA":
            encoder.addTechVia(tech.findVia(token[1]))
        elif kind == "VIA":
            encoder.addVia(block_via(block, source_block.findVia(token[1])))
        elif kind == "RECT":
            encoder.addRect(*token[1:])
        elif kind == "ITERM":
            encoder.addITerm(block.findInst(token[1]).findITerm(token[2]))
        elif kind == "BTERM":
            encoder.addBTerm(block.findBTerm(token[1]))
        else:
            raise WireError(f"net {target.getName()} has wire opcode {token}, which is not copied")
    encoder.end()
