import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"handoff LEF: FAIL, {message}")
    sys.exit(1)


# The narrow-wire spacing of each layer: its SPACING, or the largest entry in the first row of its
# SPACINGTABLE.
def layer_spacings(tech_lef):
    spacings = {}
    layer = None
    table = False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) >= 2:
            layer = words[1]
            table = False
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["SPACING"] and layer not in spacings:
            spacings[layer] = float(words[1])
        elif layer and words[:1] == ["SPACINGTABLE"]:
            table = True
        elif layer and table and words[:2] == ["WIDTH", "0.00"]:
            spacings[layer] = max(float(word) for word in words[2:] if word != ";")
            table = False
    return spacings


def pin_shapes(text):
    shapes = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return shapes


# The free part of the outline, as rectangles in horizontal bands. A band ends wherever a
# cut-out starts or ends, and equal neighbouring bands are merged.
def subtract(outline, cuts):
    left, bottom, right, top = outline
    edges = sorted({bottom, top} | {y for cut in cuts for y in (cut[1], cut[3]) if bottom < y < top})
    bands = []
    for low, high in zip(edges, edges[1:]):
        covering = sorted((cut[0], cut[2]) for cut in cuts if cut[1] <= low and cut[3] >= high)
        free = []
        x = left
        for start, end in covering:
            if start > x:
                free.append((x, start))
            x = max(x, end)
        if x < right:
            free.append((x, right))
        if bands and bands[-1][2] == free and bands[-1][1] == low:
            bands[-1][1] = high
        else:
            bands.append([low, high, free])
    return [(start, low, end, high) for low, high, free in bands for start, end in free]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.abstract, args.tech_lef):
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    text = Path(args.abstract).read_text()
    spacings = layer_spacings(args.tech_lef)

    size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obstruction:
        fail(f"{args.abstract} has no SIZE or no OBS section")
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    layers = re.findall(r"^    LAYER (\S+) ;", obstruction.group(1), re.M)
    if not layers:
        fail(f"{args.abstract} obstructs no layer")
    shapes = pin_shapes(text)

    lines = ["  OBS"]
    for layer in layers:
        if layer in shapes and layer not in spacings:
            fail(f"{args.tech_lef} gives no spacing for {layer}")
        clearance = spacings.get(layer, 0.0)
        cuts = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance)
                for x0, y0, x1, y1 in shapes.get(layer, [])]
        lines.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in subtract(outline, cuts):
            lines.append(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    lines.append("  END")
    result = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    Path(args.out).write_text(result)
    print(f"handoff LEF: {args.out}, obstructions on {' '.join(layers)} with the pins cut out")


if __name__ == "__main__":
    main()
