import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def fail(message):
    print(f"no TopMetal2: FAIL, {message}")
    sys.exit(1)


# The map's rows are: layer name, purposes, GDS layer, GDS datatype. Text rows name the layer
# after NAME, as in TopMetal2/PIN.
def topmetal2_layers(layer_map):
    numbers = set()
    for line in Path(layer_map).read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or fields[0].startswith("#"):
            continue
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        if name == "TopMetal2" and fields[-2].isdigit():
            numbers.add(int(fields[-2]))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.layer_map):
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    numbers = topmetal2_layers(args.layer_map)
    if not numbers:
        fail(f"{args.layer_map} names no TopMetal2 layer")

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]

    # Every datatype of the TopMetal2 layer counts, pins, text and fill included.
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            print(f"{info.layer}/{info.datatype}: {count} shapes")
            found += count
    print(f"top cell {top.name}, TopMetal2 is GDS layer {', '.join(map(str, sorted(numbers)))}, {found} shapes on it")
    if found:
        fail(f"{found} shapes on TopMetal2")
    print("no TopMetal2: PASS")


if __name__ == "__main__":
    main()
