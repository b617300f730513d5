import argparse
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0x606060, "u_shaper": 0x1f77b4, "u_sym_buffer": 0x17becf, "u_ramp_gain": 0xff7f0e,
    "u_nco": 0x2ca02c, "u_mixer": 0xd62728, "u_desc_queue": 0x9467bd, "u_desc_cdc": 0xc5b0d5,
    "u_ahb_regs": 0x8c564b, "u_burst_ctrl": 0xe377c2, "u_slot_timer": 0xbcbd22,
    "u_rst_sample_sync": 0x000000, "u_rst_fabric_sync": 0x000000, "clock": 0xaaaaaa, "top": 0xdddddd,
}
LABELS = {
    "macro": "SRAMs", "u_shaper": "shaper", "u_sym_buffer": "symbol buffer", "u_ramp_gain": "ramp and gain",
    "u_nco": "NCO", "u_mixer": "mixer", "u_desc_queue": "descriptor queue", "u_desc_cdc": "descriptor crossing",
    "u_ahb_regs": "AHB registers", "u_burst_ctrl": "burst control", "u_slot_timer": "slot timer",
    "clock": "clock tree", "top": "repair buffers",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes", help="unit boxes from scripts/unit_boxes.tcl")
    parser.add_argument("png", help="output picture")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("btx")
    layers = {}
    die = None
    with open(args.boxes) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"unit picture: line {number} of {args.boxes} is not 'unit name x0 y0 x1 y1'")
            unit, _, *corners = fields
            x0, y0, x1, y1 = (float(value) for value in corners)
            if unit == "die":
                die = (x0, y0, x1, y1)
                continue
            if unit not in COLOURS:
                sys.exit(f"unit picture: unknown unit {unit} at line {number}")
            if unit not in layers:
                layers[unit] = layout.layer(len(layers) + 1, 0, unit)
            top.shapes(layers[unit]).insert(db.DBox(x0, y0, x1, y1))
    if die is None:
        sys.exit("unit picture: no die line")

    # LEGEND
    # The legend stands to the right of the die, one swatch and label a unit.
    text_layer = layout.layer(100, 0, "legend")
    outline_layer = layout.layer(101, 0, "die")
    line = 0.002 * (die[2] - die[0])
    for edge in ((die[0], die[1], die[2], die[1] + line), (die[0], die[3] - line, die[2], die[3]),
                 (die[0], die[1], die[0] + line, die[3]), (die[2] - line, die[1], die[2], die[3])):
        top.shapes(outline_layer).insert(db.DBox(*edge))
    step = (die[3] - die[1]) / 16
    left = die[2] + 0.04 * (die[2] - die[0])
    frame_layer = layout.layer(102, 0, "frame")
    top.shapes(frame_layer).insert(db.DBox(die[0], die[1], left + 9 * step, die[3]))
    drawn = [unit for unit in LABELS if unit in layers]
    for index, unit in enumerate(drawn):
        y = die[3] - (index + 1) * step
        top.shapes(layers[unit]).insert(db.DBox(left, y, left + 0.6 * step, y + 0.6 * step))
        top.shapes(text_layer).insert(db.DText(LABELS[unit], db.DTrans(left + 0.8 * step, y + 0.1 * step)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(0.45 * step))
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    for unit, layer in [("frame", frame_layer)] + list(layers.items()) + [("legend", text_layer), ("die", outline_layer)]:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        colour = 0xffffff if unit == "frame" else COLOURS.get(unit, 0x000000)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.resize(args.width, height)
    view.zoom_fit()
    view.save_image(args.png, args.width, height)
    print(f"unit picture: wrote {args.png}")


if __name__ == "__main__":
    main()
