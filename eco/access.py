import odb

LAYER = "Metal2"  # the first routing layer, above the Metal1 pins
BUCKET = 10000
SEARCH_ROWS = 5
SEARCH_SITES = 80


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


# The Metal2 landing of every Via1 that the router may drop on a pin, grown by the layer's spacing.
def landing(tech):
    spacing = tech.findLayer(LAYER).getSpacing()
    boxes = [box for via in tech.getVias() if via.getName().startswith("Via1")
             for box in via.getBoxes() if box.getTechLayer().getName() == LAYER]
    if not boxes:
        raise RuntimeError(f"no Via1 with a {LAYER} shape in the technology")
    return (min(box.xMin() for box in boxes) - spacing, min(box.yMin() for box in boxes) - spacing,
            max(box.xMax() for box in boxes) + spacing, max(box.yMax() for box in boxes) + spacing)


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


# A blocked cell moves to the nearest place in a row of its own orientation that holds only fill,
# where no access point lies under held wiring. Returns the fill cells that must give way.
def find_place(inst, points, shapes, pad, block, fill_masters, taken):
    box = inst.getBBox()
    width = box.getDX()
    height = box.getDY()
    x0, y0 = inst.getLocation()
    site = block.getRows()[0].getSite().getWidth()
    region = (x0 - (SEARCH_SITES + 1) * site, y0 - (SEARCH_ROWS + 1) * height,
              x0 + width + (SEARCH_SITES + 1) * site, y0 + (SEARCH_ROWS + 2) * height)
    fill = []
    solid = list(taken)
    for other in block.getInsts():
        if other == inst:
            continue
        other_box = other.getBBox()
        corners = (other_box.xMin(), other_box.yMin(), other_box.xMax(), other_box.yMax())
        if not overlap(corners, region):
            continue
        if other.getMaster().getName() in fill_masters:
            fill.append((other, corners))
        else:
            solid.append(corners)
    best = None
    for row in block.getRows():
        origin = row.getOrigin()
        if row.getOrient() != inst.getOrient() or abs(origin[1] - y0) > SEARCH_ROWS * height:
            continue
        row_box = row.getBBox()
        for step in range(-SEARCH_SITES, SEARCH_SITES + 1):
            x = x0 + step * site
            y = origin[1]
            if (x - origin[0]) % site or x < row_box.xMin() or x + width > row_box.xMax():
                continue
            cost = abs(x - x0) + abs(y - y0)
            if best is not None and cost >= best[0]:
                continue
            footprint = (x, y, x + width, y + height)
            if any(overlap(footprint, other) for other in solid):
                continue
            if blocked_pins(points, (x, y), shapes, pad):
                continue
            best = (cost, x, y)
    if best is None:
        return None
    _, x, y = best
    footprint = (x, y, x + width, y + height)
    return (x, y), [cell for cell, corners in fill if overlap(corners, footprint)]


def overlap(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]
