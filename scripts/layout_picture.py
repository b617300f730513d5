import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or GDS file")
    parser.add_argument("png", help="output picture")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for a DEF, technology first")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="window in um, in place of the whole block")
    parser.add_argument("--layers", nargs="*", default=["Metal5"],
                        help="layers shown besides the cell outlines")
    args = parser.parse_args()

    if not os.path.exists(args.layout):
        sys.exit(f"layout picture: {args.layout} does not exist")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    options = db.LoadLayoutOptions()
    if args.layout.endswith(".def"):
        options.lefdef_config.lef_files = args.lef
        options.lefdef_config.macro_resolution_mode = 1
        options.lefdef_config.produce_cell_outlines = True

    index = view.load_layout(args.layout, options, True)
    view.max_hier()
    if args.box:
        view.zoom_box(db.DBox(*args.box))
    else:
        view.zoom_fit()

    # Cell outlines and the Metal5 straps over the macros carry the whole picture; other layers only add noise.
    layout = view.cellview(index).layout()
    for node in view.each_layer():
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        name = info.name if info is not None else ""
        node.visible = name in ("OUTLINE", "") or any(layer in name for layer in args.layers)

    height = int(args.width * 0.8)
    view.save_image(args.png, args.width, height)
    print(f"layout picture: wrote {args.png}")


if __name__ == "__main__":
    main()
