#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

# The outline was fixed at RTL freeze from 54% starting utilization at 1.25:1. The utilization that
# the netlist gives inside it is reported, not used to size the core.
DIE_UM = (1802.10, 1441.68)
MARGIN_UM = 12.09                  # equal core margins
SITE_UM = (0.48, 3.78)             # CoreSite width and row height
DBU = 1000
HALO_UM = 20.0
BANK_CHANNEL_UM = 100.0            # between the two rows of banks, pin edge to pin edge
BANK_GAP_UM = 120.0                # between the two columns of banks: two halos and 80 um of rows
NARROW_UM = 80.0                   # a channel narrower than this gets a soft blockage
ROW_MIN_UM = 14.0                  # shorter rows are dropped, as in flow/tapcell.tcl

BANK_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
DESC_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SCAN_TWIN = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
             "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_netlist(path):
    """Modules as {name: [(cell type, {pin: net})]}, and the top module's name."""
    modules = {}
    top = None
    current = None
    instance = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip()
            found = MODULE.match(line)
            if found:
                current = found.group(1).lstrip("\\")
                modules[current] = []
                top = top or current
                continue
            if current is None:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                instance = (found.group(1).lstrip("\\"), {})
                modules[current].append(instance)
                continue
            found = CONNECTION.match(line)
            if found and instance is not None:
                instance[1][found.group(1)] = found.group(2).strip()
                continue
            if line.strip() == ");":
                instance = None
    # A Yosys netlist writes submodules after their parents; the top is the one nobody instantiates.
    used = {cell for cells in modules.values() for cell, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"floorplan.py: expected one top module, found {tops}")
    return modules, tops[0]


def count_cells(modules, top, leaves):
    """Leaf cell counts of the flattened design, with one tie cell for each tie load."""
    memo = {}

    def walk(name):
        if name in memo:
            return memo[name]
        counts = collections.Counter()
        tie_nets = {}
        for cell, pins in modules[name]:
            if cell in TIE_CELLS:
                tie_nets[next(iter(pins.values()))] = cell
        loads = collections.Counter()
        for cell, pins in modules[name]:
            if cell in TIE_CELLS:
                continue
            for net in pins.values():
                if net in tie_nets:
                    loads[tie_nets[net]] += 1
        for cell, _ in modules[name]:
            if cell in TIE_CELLS:
                continue
            if cell in modules:
                counts.update(walk(cell))
            elif cell in leaves:
                counts[cell] += 1
            else:
                sys.exit(f"floorplan.py: {cell} in {name} is neither a module nor a library cell")
        # repair_tie_fanout gives every load its own tie cell.
        counts.update(loads)
        memo[name] = counts
        return counts

    return walk(top)


def write_if_changed(path, text):
    """Keep the file's time when nothing changed, so that ORFS does not redo the floorplan."""
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def snap_down(value, pitch, origin=0.0):
    return origin + int((value - origin) / pitch + 1e-9) * pitch


def snap_up(value, pitch, origin=0.0):
    return origin + math.ceil((value - origin) / pitch - 1e-9) * pitch


def outline():
    """Core width in sites, height in rows and margin of the frozen die."""
    sites = round((DIE_UM[0] - 2 * MARGIN_UM) / SITE_UM[0])
    rows = round((DIE_UM[1] - 2 * MARGIN_UM) / SITE_UM[1])
    for length, count, site in ((DIE_UM[0], sites, SITE_UM[0]), (DIE_UM[1], rows, SITE_UM[1])):
        if abs(count * site + 2 * MARGIN_UM - length) > 0.5 / DBU:
            sys.exit(f"floorplan.py: a die side of {length} um is no whole number of sites or rows")
    return sites, rows, MARGIN_UM


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = read_liberty_areas(args.liberty)
    sizes = read_lef_sizes(args.lef)
    modules, top = read_netlist(args.netlist)
    counts = count_cells(modules, top, set(areas) | set(sizes))

    # CELL AREA
    cell_area = 0.0
    macro_area = 0.0
    macro_count = collections.Counter()
    flops = 0
    for cell, count in counts.items():
        if cell in sizes:
            macro_area += count * sizes[cell][0] * sizes[cell][1]
            macro_count[cell] += count
        elif cell.startswith("sg13g2_buf_"):
            continue
        elif cell in SCAN_TWIN:
            cell_area += count * areas[SCAN_TWIN[cell]]
            flops += count
        else:
            cell_area += count * areas[cell]
    if macro_count[BANK_MASTER] != 4 or macro_count[DESC_MASTER] != 1:
        sys.exit(f"floorplan.py: expected four {BANK_MASTER} and one {DESC_MASTER}, found {dict(macro_count)}")

    # OUTLINE
    sites, rows, margin = outline()
    core_width = sites * SITE_UM[0]
    core_height = rows * SITE_UM[1]
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin
    x0, y0 = margin, margin
    x1, y1 = margin + core_width, margin + core_height
    utilization = (cell_area + macro_area) / (core_width * core_height)

    # SYMBOL BANKS
    bank_width, bank_height = sizes[BANK_MASTER]
    block_width = 2 * bank_width + BANK_GAP_UM
    left = snap_down((x0 + x1 - block_width) / 2, SITE_UM[0], x0)
    right = snap_up(left + bank_width + BANK_GAP_UM, SITE_UM[0], x0)
    top_y = y1 - bank_height
    bottom_y = snap_down(top_y - BANK_CHANNEL_UM - bank_height, SITE_UM[1], y0)
    # The channel runs on past the block's ends by a halo, where its rows still lie between the halos.
    channel = (left - HALO_UM, bottom_y + bank_height, right + bank_width + HALO_UM, top_y)
    banks = [(left, top_y, "R0"), (right, top_y, "R0"), (left, bottom_y, "MX"), (right, bottom_y, "MX")]

    # DESCRIPTOR SRAM
    desc_width, desc_height = sizes[DESC_MASTER]
    desc = (x1 - desc_width, y0, "MX")
    if desc[0] < x0 or bottom_y < y0 + desc_height + 2 * HALO_UM:
        sys.exit("floorplan.py: the macros do not fit the core")

    # SOFT BLOCKAGES
    boxes = [(x, y, x + bank_width, y + bank_height) for x, y, _ in banks]
    boxes.append((desc[0], desc[1], desc[0] + desc_width, desc[1] + desc_height))
    blockages = []
    for box in boxes:
        for side, gap in (("west", box[0] - x0), ("east", x1 - box[2]), ("south", box[1] - y0), ("north", y1 - box[3])):
            if 2 * HALO_UM + ROW_MIN_UM <= gap < NARROW_UM:
                strip = {"west": (x0, box[1], box[0], box[3]), "east": (box[2], box[1], x1, box[3]),
                         "south": (box[0], y0, box[2], box[1]), "north": (box[0], box[3], box[2], y1)}[side]
                blockages.append(strip)
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            overlap_y = min(first[3], second[3]) - max(first[1], second[1])
            overlap_x = min(first[2], second[2]) - max(first[0], second[0])
            gap_x = max(first[0], second[0]) - min(first[2], second[2])
            gap_y = max(first[1], second[1]) - min(first[3], second[3])
            if overlap_y > 0 and 2 * HALO_UM + ROW_MIN_UM <= gap_x < NARROW_UM:
                blockages.append((min(first[2], second[2]), max(first[1], second[1]),
                                  max(first[0], second[0]), min(first[3], second[3])))
            if overlap_x > 0 and 2 * HALO_UM + ROW_MIN_UM <= gap_y < NARROW_UM:
                blockages.append((max(first[0], second[0]), min(first[3], second[3]),
                                  min(first[2], second[2]), max(first[1], second[1])))

    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.relpath(args.netlist)
    cells = sum(count for name, count in counts.items() if name not in sizes and not name.startswith("sg13g2_buf_"))
    write_if_changed(os.path.join(args.out, "btx_floorplan.mk"), "".join([
        f"# Generated by flow/floorplan.py from {netlist}.\n",
        f"# cells {cells}, flops {flops}, cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2\n",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n",
        f"export CORE_AREA = {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n"]))

    def um(value):
        return f"{value:.3f}"

    lines = [
        f"# Generated by flow/floorplan.py from {netlist}.",
        f"# Die {um(die_width)} x {um(die_height)} um, core {um(core_width)} x {um(core_height)} um "
        f"at {um(margin)} um margins, for {cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros "
        f"at {utilization:.1%}.",
        "set block [ord::get_db_block]",
        "set dbu [[ord::get_db_tech] getDbUnitsPerMicron]",
        "",
        "# ROWS",
        "# Rows start exactly at the core origin so that all four margins are equal; the floorplan",
        "# command snaps them to the site grid counted from the die origin.",
        "set site [[lindex [$block getRows] 0] getSite]",
        "foreach row [$block getRows] { odb::dbRow_destroy $row }",
        f"for {{set index 0}} {{$index < {rows}}} {{incr index}} {{",
        f"  set y [expr {{round(({y0} + $index * {SITE_UM[1]}) * $dbu)}}]",
        "  set orient [expr {$index % 2 ? \"MX\" : \"R0\"}]",
        f"  odb::dbRow_create $block ROW_$index $site [expr {{round({x0} * $dbu)}}] $y $orient HORIZONTAL "
        f"{sites} [$site getWidth]",
        "}",
        "set core [odb::Rect]",
        f"$core init [expr {{round({x0} * $dbu)}}] [expr {{round({y0} * $dbu)}}] "
        f"[expr {{round({x1} * $dbu)}}] [expr {{round({y1} * $dbu)}}]",
        "$block setCoreArea $core",
        "",
        "# MACROS",
        "proc btx_macros {master} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }",
        "  }",
        "  return [lsort -dictionary $found]",
        "}",
        "",
        "proc btx_place {name x y orient halo} {",
        "  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact",
        "  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]",
        "  set extent [expr {round($halo * $dbu)}]",
        "  odb::dbBox_create [[ord::get_db_block] findInst $name] $extent $extent $extent $extent",
        "}",
        "",
        "# Symbol banks: a 2 x 2 block on the north edge, all pin edges facing the channel between the rows.",
        f"set banks [btx_macros {BANK_MASTER}]",
        "if {[llength $banks] != 4} { error \"expected four symbol banks, found [llength $banks]\" }",
    ]
    for index, (x, y, orient) in enumerate(banks):
        lines.append(f"btx_place [lindex $banks {index}] {um(x)} {um(y)} {orient} {HALO_UM}")
    lines += [
        "",
        "# Descriptor SRAM: flush with the south and east core edges, pins facing north.",
        f"set descriptor [btx_macros {DESC_MASTER}]",
        "if {[llength $descriptor] != 1} { error \"expected one descriptor SRAM, found [llength $descriptor]\" }",
        f"btx_place [lindex $descriptor 0] {um(desc[0])} {um(desc[1])} {desc[2]} {HALO_UM}",
        "",
        "# BANK CHANNEL",
        "# The registers at the bank pins are held in the channel by a region, not by a blockage.",
        f"set channel [list {um(channel[0])} {um(channel[1] + HALO_UM)} {um(channel[2])} {um(channel[3] - HALO_UM)}]",
        "source flow/bank_region.tcl",
        "",
        "# SOFT BLOCKAGES",
    ]
    if not blockages:
        lines.append("# No channel between a macro and the core edge or another macro is narrow.")
    for box in blockages:
        lines.append(f"create_blockage -soft -region {{{' '.join(um(v) for v in box)}}}")
    lines += ["", "# PINS", "source flow/pins.tcl", ""]
    write_if_changed(os.path.join(args.out, "btx_floorplan.tcl"), "\n".join(lines))

    print(f"floorplan.py: {flops} flops, cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2, "
          f"utilization {utilization:.1%}, core {core_width:.2f} x {core_height:.2f} um, die {die_width:.3f} x {die_height:.3f} um")


if __name__ == "__main__":
    main()
