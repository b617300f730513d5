import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from liberty_pins import LibertyError, natural, read_pins

CORNERS = ("slow", "fast")
# SDC views: each grade's functional view and the shift view that both grades share
VIEWS = ("btx_func", "btx128_func", "btx_shift")
OBSTRUCTED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
WHOLE = {"Metal1", "Metal4", "Metal5"}
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
# Input pin loads in pF. Each clock port drives the trunk's first sg13g2_buf_16 directly, whose
# input alone is 15.9 fF slow and 18.4 fF fast; a smaller stage in front would add its delay to the
# insertion delay, which is capped at 2.7 ns.
PIN_LOAD_PF = 0.020
CLOCK_PIN_LOAD_PF = 0.025
CLOCK_PINS = {"clk_sample", "clk_fabric"}


class Result:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)
        print(f"  miss: {text}")


def read_rows(path, result, width):
    if not path.is_file():
        result.miss(f"{path} is missing")
        return []
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != width:
            result.miss(f"{path}:{number} cannot be read: {line!r}")
            continue
        rows.append(fields)
    return rows


def rect(values):
    return tuple(round(float(value), 3) for value in values)


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def read_lef(path, result):
    pins = {}
    obstructions = {}
    size = None
    if not path.is_file():
        result.miss(f"{path} is missing")
        return size, pins, obstructions
    text = path.read_text()
    if re.search(r"^\s*LAYER TopMetal2\b", text, re.M):
        result.miss("LEF: TopMetal2 appears, but that layer belongs to the chip")
    found = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
    if found:
        size = (round(float(found.group(1)), 3), round(float(found.group(2)), 3))
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\S+) ;", body)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, rect(words[1:5])))
        pins[name] = (use.group(1) if use else None, shapes, direction.group(1) if direction else None)
    found = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if found:
        layer = None
        for line in found.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(rect(words[1:5]))
    return size, pins, obstructions


def edge_of(shape, outline):
    x0, y0, x1, y1 = shape
    edges = [name for name, touches in (("west", x0 <= outline[0]), ("east", x1 >= outline[2]),
                                        ("south", y0 <= outline[1]), ("north", y1 >= outline[3])) if touches]
    return edges[0] if len(edges) == 1 else None


def check_lef(views, work, result):
    print("LEF against the routed database")
    size, pins, obstructions = read_lef(views / "btx.lef", result)
    outline = None
    database = {}
    for kind, name, use, layer, *values in read_rows(work / "pin_shapes.tsv", result, 8):
        if kind == "outline":
            outline = rect(values)
        else:
            database.setdefault(name, (use, []))[1].append((layer, rect(values)))
    inputs = {name for name, (use, _, direction) in pins.items() if use == "SIGNAL" and direction == "INPUT"}
    if outline is None or not database:
        result.miss("LEF: the database gave no outline or no pins")
        return inputs
    width, height = round(outline[2] - outline[0], 3), round(outline[3] - outline[1], 3)
    if size != (width, height):
        result.miss(f"LEF: size {size} against the outline {width} x {height}")
    for name in sorted(set(pins) - set(database)):
        result.miss(f"LEF: pin {name} is not a port of the database")
    supplies = 0
    for name, (use, shapes) in sorted(database.items()):
        if name not in pins:
            result.miss(f"LEF: port {name} has no pin")
            continue
        lef_use, lef_shapes, _ = pins[name]
        if sorted(lef_shapes) != sorted(shapes):
            result.miss(f"LEF: pin {name} has {len(lef_shapes)} shapes that differ from its {len(shapes)} in the database")
        if use in SUPPLY_USE.values():
            supplies += 1
            if lef_use != use or any(layer != "TopMetal1" for layer, _ in lef_shapes):
                result.miss(f"LEF: supply pin {name} is {lef_use} on {sorted({layer for layer, _ in lef_shapes})}")
        elif any(edge_of(shape, outline) is None for _, shape in shapes):
            result.miss(f"LEF: pin {name} does not lie on exactly one edge")
    if supplies != len(SUPPLY_USE):
        result.miss(f"LEF: {supplies} supply pins, not VDD and VSS")
    if set(obstructions) != OBSTRUCTED:
        result.miss(f"LEF: obstructions on {sorted(obstructions)}, not on {sorted(OBSTRUCTED)}")
    for layer in sorted(WHOLE & set(obstructions)):
        if obstructions[layer] != [outline]:
            result.miss(f"LEF: {layer} is not obstructed over the whole block")
    for layer, rectangles in sorted(obstructions.items()):
        shapes = [shape for _, lef_shapes, _ in pins.values() for shape_layer, shape in lef_shapes if shape_layer == layer]
        covered = [shape for shape in shapes if any(overlap(shape, box) for box in rectangles)]
        if covered:
            result.miss(f"LEF: {len(covered)} pin shapes on {layer} lie under an obstruction")
    print(f"  {len(database)} ports, {sum(len(shapes) for _, shapes in database.values())} pin shapes, "
          f"obstructions on {', '.join(sorted(obstructions))}")
    return inputs


def slacks(path, result):
    values = {}
    ports = {}
    for kind, port, clock, check, slack in read_rows(path, result, 5):
        if kind == "port":
            ports[port] = clock
        else:
            values[(kind, port, clock, check)] = float(slack)
    if not values:
        result.miss(f"{path} holds no slack")
    return values, ports


def read_rst_tables(path):
    # Simple tables: a rule of '=' runs, the header, a rule, the rows and a closing rule.
    tables = []
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)*", lines[index]):
            index += 1
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[index])]

        def cells(line):
            return [line[start:end if column + 1 < len(spans) else None].strip()
                    for column, (start, end) in enumerate(spans)]

        header = cells(lines[index + 1])
        rows = []
        index += 3
        while index < len(lines) and not re.fullmatch(r"=+( +=+)*", lines[index]):
            rows.append(cells(lines[index]))
            index += 1
        tables.append((header, rows))
        index += 1
    return tables


def check_pin_table(views, committed, result):
    # The LEF's pins, generated into a table as the integration notes have it, against the committed
    # table. Pin loads follow the layout and are not compared.
    print(f"LEF pins against the committed pin table {committed}")
    committed = Path(committed)
    if not committed.is_file():
        result.miss(f"pin table: {committed} is missing")
        return
    with tempfile.TemporaryDirectory() as folder:
        generated = Path(folder) / "pin_table.rst"
        command = [sys.executable, str(Path(__file__).with_name("pin_table.py")), "--lef", str(views / "btx.lef"),
                   "--liberty", str(views / "btx_slow_1p08V_125C_max.lib"),
                   "--liberty-fast", str(views / "btx_fast_1p32V_m40C_max.lib"), "--run", "check", "--out", str(generated)]
        done = subprocess.run(command, capture_output=True, text=True)
        if done.returncode != 0 or not generated.is_file():
            result.miss(f"pin table: cannot generate a table from the views: {done.stdout.strip()} {done.stderr.strip()}")
            return
        built, given = read_rst_tables(generated), read_rst_tables(committed)
    if len(built) != 2 or len(given) != 2:
        result.miss(f"pin table: {len(given)} tables in {committed} and {len(built)} from the views, not 2")
        return
    compared = 0
    for number, ((built_header, built_rows), (given_header, given_rows)) in enumerate(zip(built, given)):
        columns = [name for name in given_header if "(pF)" not in name]
        if any(name not in built_header for name in columns):
            result.miss(f"pin table: table {number + 1} has columns {given_header} in {committed} and {built_header} from the views")
            continue
        def keyed(header, rows):
            return {row[0]: [row[header.index(name)] for name in columns] for row in rows}
        built_keyed, given_keyed = keyed(built_header, built_rows), keyed(given_header, given_rows)
        for port in sorted(set(built_keyed) | set(given_keyed)):
            if port not in built_keyed:
                result.miss(f"pin table: {port} is in {committed} but not in the LEF")
            elif port not in given_keyed:
                result.miss(f"pin table: {port} is in the LEF but not in {committed}")
            elif built_keyed[port] != given_keyed[port]:
                changed = [f"{name} {given_value!r} to {built_value!r}" for name, given_value, built_value
                           in zip(columns, given_keyed[port], built_keyed[port]) if given_value != built_value]
                result.miss(f"pin table: {port} {', '.join(changed)}")
            else:
                compared += 1
    print(f"  {compared} rows of signal and supply pins equal the committed table")


def check_liberty(work, tolerance, result):
    for corner in CORNERS:
        print(f"Liberty view against the routed block, {corner} corner, tolerance {tolerance * 1000:.0f} ps")
        block, block_ports = slacks(work / f"{corner}.block.tsv", result)
        view, view_ports = slacks(work / f"{corner}.view.tsv", result)
        if block_ports != view_ports:
            result.miss(f"Liberty {corner}: the view's ports differ from the block's")
        worst = (0.0, None)
        for key in sorted(set(block) | set(view)):
            if key not in view:
                result.miss(f"Liberty {corner}: no {key[3]} arc for {key[0]} {key[1]} against {key[2]}")
            elif key not in block:
                result.miss(f"Liberty {corner}: {key[3]} arc for {key[0]} {key[1]} against {key[2]} has no path in the block")
            else:
                difference = view[key] - block[key]
                if abs(difference) > abs(worst[0]):
                    worst = (difference, key)
                if abs(difference) > tolerance:
                    result.miss(f"Liberty {corner}: {key[3]} slack of {key[1]} against {key[2]} is "
                                f"{view[key]:.3f} ns by the view and {block[key]:.3f} ns in the block")
        timed = {key[1] for key in block}
        untimed = sorted(set(block_ports) - timed, key=lambda name: (re.sub(r"\[.*", "", name), name))
        print(f"  {len(block)} port checks, largest difference {worst[0] * 1000:+.1f} ps"
              + (f" ({worst[1][3]} of {worst[1][1]})" if worst[1] else ""))
        print(f"  ports without a timed path in the block: {', '.join(untimed) if untimed else 'none'}")


def check_sdc(work, result):
    for mode in VIEWS:
        for corner in CORNERS:
            print(f"Written SDC against the project's SDC, {mode}, {corner} corner")
            tables = {}
            for source in ("project", "written"):
                table = {}
                for kind, clock, value in read_rows(work / f"{mode}.{corner}.{source}.tsv", result, 3):
                    if kind == "unconstrained" and value.isdigit():
                        table["unconstrained"] = int(value)
                    elif kind in ("max", "min") and value:
                        table[(kind, clock)] = float(value)
                tables[source] = table
            project, written = tables["project"], tables["written"]
            if "unconstrained" not in written or "unconstrained" not in project:
                result.miss(f"SDC {mode} {corner}: no count of unconstrained endpoints")
            else:
                if written["unconstrained"] > 0:
                    result.miss(f"SDC {mode} {corner}: the written SDC leaves {written['unconstrained']} endpoints unconstrained")
                if written["unconstrained"] != project["unconstrained"]:
                    result.miss(f"SDC {mode} {corner}: {written['unconstrained']} unconstrained endpoints written "
                                f"against {project['unconstrained']} in the project")
            for key in sorted(set(project) - {"unconstrained"}):
                if key not in written:
                    result.miss(f"SDC {mode} {corner}: the written SDC gives no {key[0]} slack for {key[1]}")
                elif abs(written[key] - project[key]) > 0.002:
                    result.miss(f"SDC {mode} {corner}: {key[0]} slack of {key[1]} is {written[key]:.3f} ns written "
                                f"and {project[key]:.3f} ns in the project")
            figures = ", ".join(f"{side} {clock} {value:+.3f}" for (side, clock), value in sorted(
                (key, value) for key, value in written.items() if key != "unconstrained"))
            print(f"  unconstrained endpoints {written.get('unconstrained', 'unknown')}, worst slack (ns): {figures}")


def check_pin_load(corner, max_view, min_view, lef_inputs, result):
    print(f"Input pin load by the {corner} Liberty view, bar {PIN_LOAD_PF:.3f} pF, clock pins {CLOCK_PIN_LOAD_PF:.3f} pF")
    views = {}
    for bound, path in (("max", max_view), ("min", min_view)):
        try:
            views[bound] = read_pins(path)
        except (OSError, LibertyError) as error:
            result.miss(f"pin load {corner}: cannot read {path}: {error}")
            return
    inputs = sorted((name for name, (direction, _) in views["max"].items() if direction == "input"), key=natural)
    if not inputs:
        result.miss(f"pin load {corner}: {max_view} has no inputs")
        return
    for name in sorted(lef_inputs - set(inputs), key=natural):
        result.miss(f"pin load {corner}: LEF input {name} is not an input of the max view")
    for name in sorted(set(views["min"]) - set(views["max"]), key=natural):
        result.miss(f"pin load {corner}: pin {name} of the min view is not in the max view")
    for name in sorted(CLOCK_PINS - set(inputs)):
        result.miss(f"pin load {corner}: clock pin {name} is not an input of the max view")

    heaviest = {}
    over = 0
    for name in inputs:
        load = views["max"][name][1]
        direction, other = views["min"].get(name, (None, None))
        if load is None:
            result.miss(f"pin load {corner}: {name} has no capacitance in the max view")
            continue
        if direction != "input":
            result.miss(f"pin load {corner}: {name} is no input of the min view")
        elif other is None or abs(other - load) > 1e-6:
            given = "no capacitance" if other is None else f"{other:.5f} pF"
            result.miss(f"pin load {corner}: {name} is {load:.5f} pF in the max view and {given} in the min view")
        kind = "clock" if name in CLOCK_PINS else "signal"
        bar = CLOCK_PIN_LOAD_PF if kind == "clock" else PIN_LOAD_PF
        if load > bar:
            over += 1
            result.miss(f"pin load {corner}: {name} {load:.4f} pF over {bar:.3f} pF")
        if kind not in heaviest or load > heaviest[kind][1]:
            heaviest[kind] = (name, load)
    figures = ", ".join(f"heaviest {kind} input {name} {load:.4f} pF" for kind, (name, load) in sorted(heaviest.items(), reverse=True))
    print(f"  {len(inputs)} inputs, {figures}, {over} over the bar")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance-ns", type=float, default=0.010)
    parser.add_argument("--load", required=True, nargs=3, action="append", metavar=("CORNER", "MAX", "MIN"))
    parser.add_argument("--pin-table", required=True, help="the committed pin table")
    parser.add_argument("--outline", required=True, nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    result = Result()
    views, work = Path(args.views), Path(args.work)
    lef_inputs = check_lef(views, work, result)
    size, _, _ = read_lef(views / "btx.lef", Result())
    outline = (round(args.outline[0], 3), round(args.outline[1], 3))
    print(f"LEF size {size} against the frozen outline {outline}")
    if size != outline:
        result.miss(f"LEF: size {size} against the frozen outline {outline[0]} x {outline[1]}")
    check_pin_table(views, args.pin_table, result)
    corners = [corner for corner, _, _ in args.load]
    if sorted(corners) != sorted(CORNERS):
        result.miss(f"pin load: views given for {', '.join(corners)}, not for each of {', '.join(CORNERS)}")
    for corner, max_view, min_view in args.load:
        check_pin_load(corner, max_view, min_view, lef_inputs, result)
    check_liberty(work, args.tolerance_ns, result)
    check_sdc(work, result)
    if result.misses:
        print(f"handoff views: FAIL, {len(result.misses)} misses")
        sys.exit(1)
    print("handoff views: PASS")


if __name__ == "__main__":
    main()
