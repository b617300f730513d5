LAYER = "Metal2"  # the first routing layer, above the Metal1 pins
BUCKET = 10000
SEARCH_ROWS = 12
SEARCH_SITES = 250


class ShapeIndex:
    def __init__(self):
        self.buckets = {}

    def add(self, box):
        x1, y1, x2, y2 = box
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                self.buckets.setdefault((bx, by), []).append(box)

    def hits(self, box):
        x1, y1, x2, y2 = box
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                for other in self.buckets.get((bx, by), ()):
                    if other[0] < x2 and other[2] > x1 and other[1] < y2 and other[3] > y1:
                        return True
        return False


# The Metal2 landing of the narrowest single-cut Via1 across the layer's direction, the via that the
# router drops on a pin between neighbouring wires, and the layer's spacing.
def landing(tech):
    layer = tech.findLayer(LAYER)
    across = 0 if layer.getDirection() == "VERTICAL" else 1
    pads = []
    for via in tech.getVias():
        boxes = via.getBoxes()
        cuts = [box for box in boxes if box.getTechLayer().getName() == "Via1"]
        metal = [box for box in boxes if box.getTechLayer().getName() == LAYER]
        if len(cuts) == 1 and len(metal) == 1:
            box = metal[0]
            pads.append(((box.getDX(), box.getDY())[across], box.getDX() * box.getDY(),
                         (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not pads:
        raise RuntimeError(f"no single-cut Via1 with a {LAYER} shape in the technology")
    return min(pads)[2], layer.getSpacing()


def grow(pad, margin):
    return (pad[0] - margin, pad[1] - margin, pad[2] + margin, pad[3] + margin)


# Access points of a cell's signal pins, from the router's pin access, relative to its origin.
def access_points(inst):
    points = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        points[iterm.getMTerm().getName()] = [tuple(point.getPoint()) for point in iterm.getPrefAccessPoints()]
    return points


def blocked_pins(points, origin, shapes, pad):
    blocked = []
    for pin, offsets in points.items():
        if not offsets:
            continue
        if all(shapes.hits((origin[0] + x + pad[0], origin[1] + y + pad[1], origin[0] + x + pad[2],
                            origin[1] + y + pad[3])) for x, y in offsets):
            blocked.append(pin)
    return blocked


# A cell moves to the nearest place in a row of its own orientation that holds only fill and where
# no access point comes within the spacing of held wiring. Returns the place and the fill cells that
# must give way, or None.
def find_place(inst, points, shapes, pad, block, fill_masters, taken, exclude):
    box = inst.getBBox()
    width = box.getDX()
    height = box.getDY()
    x0, y0 = inst.getLocation()
    site = block.getRows()[0].getSite().getWidth()
    region = (x0 - (SEARCH_SITES + 1) * site, y0 - (SEARCH_ROWS + 1) * height,
              x0 + width + (SEARCH_SITES + 1) * site, y0 + (SEARCH_ROWS + 2) * height)
    fill = []
    solid = ShapeIndex()
    for corners in taken:
        solid.add(corners)
    for other in block.getInsts():
        if other.getName() == inst.getName():
            continue
        other_box = other.getBBox()
        corners = (other_box.xMin(), other_box.yMin(), other_box.xMax(), other_box.yMax())
        if not overlap(corners, region):
            continue
        if other.getMaster().getName() in fill_masters:
            fill.append((other, corners))
        else:
            solid.add(corners)
    candidates = []
    for row in block.getRows():
        origin = row.getOrigin()
        if row.getOrient() != inst.getOrient() or abs(origin[1] - y0) > SEARCH_ROWS * height:
            continue
        row_box = row.getBBox()
        for step in range(-SEARCH_SITES, SEARCH_SITES + 1):
            x = x0 + step * site
            if (x - origin[0]) % site == 0 and x >= row_box.xMin() and x + width <= row_box.xMax():
                candidates.append((abs(x - x0) + abs(origin[1] - y0), x, origin[1]))
    for _, x, y in sorted(candidates):
        if (x, y) in exclude:
            continue
        footprint = (x, y, x + width, y + height)
        if solid.hits(footprint) or blocked_pins(points, (x, y), shapes, pad):
            continue
        return (x, y), [cell for cell, corners in fill if overlap(corners, footprint)]
    return None


def overlap(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


# Violations of the router's report, as boxes in database units with the nets that they name.
def violations(path, units):
    found = []
    nets = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("srcs:"):
                nets = [word[len("net:"):] for word in line.split()[1:] if word.startswith("net:")]
            elif line.startswith("bbox = "):
                numbers = [float(value) for value in line.replace("(", " ").replace(")", " ")
                           .replace(",", " ").replace("-", " ").split()[2:6]]
                found.append((tuple(round(value * units) for value in numbers), nets))
    return found
