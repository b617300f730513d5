import argparse
import shutil
import sys
from pathlib import Path

import klayout.db as kdb


def fail(message):
    print(f"handoff GDS: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        fail(f"cannot read {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    if layout.has_cell(args.top) and top.name != args.top:
        fail(f"{args.gds} holds a cell named {args.top} below its top cell {top.name}")

    # The signed-off file is copied byte for byte when its top cell already has the name.
    original = top.name
    if original == args.top:
        shutil.copyfile(args.gds, args.out)
    else:
        top.name = args.top
        layout.write(args.out)
    box = top.dbbox()
    renamed = "" if original == args.top else f", renamed from {original}"
    print(f"handoff GDS: {args.out}, top cell {args.top}{renamed}, {box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()
