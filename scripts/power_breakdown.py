#!/usr/bin/env python3
import argparse
import bisect
import collections
import json
import math
import pathlib
import re
import sys

TOLERANCE_MW = 0.01

UNITS = [
    "AHB registers", "crossing", "descriptor queue", "symbol buffer", "slot timer", "burst control",
    "shaper history", "branch filters", "Horner", "ramp and gain", "NCO", "mixer", "pin buffers", "clock tree",
]
SHAPER_UNITS = ("shaper history", "branch filters", "Horner")
KINDS = ["clock network", "register clock pins", "register data", "combinational", "SRAM", "leakage"]

PREFIXES = [
    ("u_ahb_regs/", "AHB registers"),
    ("u_desc_cdc/", "crossing"),
    ("u_rst_sample_sync/", "crossing"),
    ("u_rst_fabric_sync/", "crossing"),
    ("u_desc_queue/", "descriptor queue"),
    ("u_sym_buffer/", "symbol buffer"),
    ("u_slot_timer/", "slot timer"),
    ("u_burst_ctrl/", "burst control"),
    ("u_ramp_gain/", "ramp and gain"),
    ("u_nco/", "NCO"),
    ("u_mixer/", "mixer"),
]
BRANCH = re.compile(r"^u_shaper/gen_rail\[\d+\]\.gen_branch\[\d+\]")
# Synthesis names the last Horner stage after the shaper's outputs (y_i, y_q).
HORNER = re.compile(r"^u_shaper/(gen_rail\[\d+\]\.)?(horner_stage\d|mu_delay_q|y_i\[|y_q\[)")
HISTORY = re.compile(r"^u_shaper/(restart_copy_q|rate_q|phase_q|sym_strobe|strobe_q|mu_q|gen_history|u_rate_gate|branch_load_q)")
PIN_BUFFER = re.compile(r"^(pin_buffer_|output\d+$|scan_out_\d+_buffer$)")
SRAM_PIN_REGISTER = re.compile(r"^(u_desc_queue/u_desc_sram|u_sym_buffer/gen_bank\[\d+\]\.u_bank)/(addr_q|din_q)\[")
VALID_CHAIN = [r"u_burst_ctrl/burst_active\$", *(rf"u_ramp_gain/valid_q\[{stage}\]\$" for stage in range(1, 15)),
               r"u_mixer/mixer_stage1_valid_q\$", r"u_mixer/mixer_stage2_valid_q\$", r"u_mixer/dac_txen\$"]
IDLE_UNITS = ("Horner", "ramp and gain", "NCO", "mixer")


class Failure(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"cannot read {path}")
    return path


def read_tsv(path):
    lines = need(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def mw(watts):
    return watts * 1e3


# LIBERTY

def liberty_cells(path, names):
    text = need(path).read_text()
    cells = {}
    for name in names:
        start = text.find(f"cell ({name})")
        if start < 0:
            raise Failure(f"{name} is not in {path}")
        depth = 0
        for index in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                break
        cells[name] = text[start:index]
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text)[1])
    return cells, voltage


def pin_block(cell, pin):
    start = cell.index(f"pin ({pin})")
    depth = 0
    for index in range(cell.index("{", start), len(cell)):
        depth += {"{": 1, "}": -1}.get(cell[index], 0)
        if depth == 0:
            return cell[start:index]
    raise Failure(f"pin {pin} has no end")


def table(block, kind):
    found = re.search(kind + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^;]*)\);", block)
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", found[3])]
    return [float(value) for value in found[1].split(",")], [float(value) for value in found[2].split(",")], rows


def lookup(lut, slew, load):
    # Bilinear, and linear beyond the edges, as the timer reads its tables.
    first, second, rows = lut

    def bracket(axis, value):
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = bracket(first, slew)
    j, v = bracket(second, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


class Buffer:
    def __init__(self, cell):
        output = pin_block(cell, "X")
        self.rise = table(output, "rise_power")
        self.fall = table(output, "fall_power")
        self.input_cap = float(re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin_block(cell, "A"))[1])

    def internal(self, rate, slew_rise, slew_fall, load_pf):
        """Watts at a toggle rate per second, energies in pJ."""
        return rate / 2 * (lookup(self.rise, slew_rise, load_pf) + lookup(self.fall, slew_fall, load_pf)) * 1e-12


# ACTIVITY

def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in need(path).read_text().splitlines():
        if found := pattern.match(line):
            activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance}/{pin}".replace("/", ".")
    if key not in activity:
        raise Failure(f"no activity for {instance}/{pin}")
    return activity[key]


# FORMAT

def rst_table(header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(value.ljust(width) for value, width in zip(cells[0], widths)), rule]
    lines += [" ".join(value.ljust(width) for value, width in zip(row, widths)) for row in cells[1:]]
    return "\n".join(lines + [rule])


def f3(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--wire-rc", required=True)
    parser.add_argument("--workload-cases")
    args = parser.parse_args()
    signoff = pathlib.Path(args.signoff)
    work = pathlib.Path(args.work)
    out = []

    # SIGN-OFF FIGURES
    report = json.loads(need(signoff / "report.json").read_text())
    power_check = report.get("checks", {}).get("power")
    if not power_check or power_check.get("status") != "pass":
        raise Failure(f"{signoff / 'report.json'} holds no passed power check")
    figures = {name: figure.get("value") for name, figure in power_check.get("figures", {}).items()}
    figures["period_clk_sample_ns"] = report.get("figures", {}).get("period_clk_sample_ns")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "period_clk_sample_ns"]
    if missing := [name for name in wanted if not isinstance(figures.get(name), (int, float))]:
        raise Failure(f"{signoff / 'report.json'} has no {', '.join(missing)}")
    # The workload's own clock, which the bench may round from the signed-off period.
    activity = read_activity(signoff / "activity" / "activity.tcl")
    if "clk_sample" not in activity or "clk_fabric" not in activity:
        raise Failure("the activity file has no clock ports")
    clock_rate = activity["clk_sample"][0]
    period_ns = 2e9 / clock_rate
    duration_s = figures["workload_ns"] * 1e-9
    cycles = clock_rate / 2 * duration_s

    # PER-INSTANCE POWER
    signed = {row["instance"]: float(row["total_w"]) for row in read_tsv(signoff / "power" / "instances.tsv")}
    cells = {row["instance"]: row for row in read_tsv(work / "power.tsv")}
    for row in cells.values():
        for key in ("internal_w", "switching_w", "leakage_w"):
            row[key] = float(row[key])
        row["dynamic_w"] = row["internal_w"] + row["switching_w"]
    if signed.keys() != cells.keys():
        raise Failure("the instances differ from sign-off's instances.tsv")
    worst = max(abs(signed[name] - cells[name]["dynamic_w"] - cells[name]["leakage_w"]) for name in cells)
    total = sum(row["dynamic_w"] + row["leakage_w"] for row in cells.values())
    if abs(mw(total) - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the session gives {mw(total):.4f} mW, sign-off's power_mw is {figures['power_mw']:.4f} mW")
    held = {row["instance"]: float(row["internal_w"]) + float(row["switching_w"]) for row in read_tsv(work / "held.tsv")}
    clock_rows = {row["instance"]: row for row in read_tsv(work / "clock.tsv")}
    registers = {name for name, row in cells.items() if row["class"] == "register"}
    macros = {name for name, row in cells.items() if row["class"] == "macro"}
    if held.keys() != registers:
        raise Failure("the held run does not cover exactly the registers")

    # SIGN-OFF GROUPS
    # Sign-off lists the registers, then every cell with a clock on an output, and a later line
    # wins; macros then go to their own group.
    log = need(signoff / "power" / "clocks.log").read_text()
    group_of = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M)}
    group_of |= {name: "macro" for name in macros}
    clock_group = {name for name, group in group_of.items() if group == "clock"}
    if clock_group != set(clock_rows):
        raise Failure(f"the traced clock network differs from sign-off's clock group: "
                      f"{sorted(clock_group ^ set(clock_rows))[:5]}")
    signoff_groups = collections.Counter()
    for name, watts in signed.items():
        signoff_groups[group_of.get(name, "combinational")] += watts

    # KINDS
    kind_of_cell = {}
    per_cell = {}
    for name, row in cells.items():
        parts = dict.fromkeys(KINDS, 0.0)
        parts["leakage"] = row["leakage_w"]
        if name in clock_rows:
            parts["clock network"] = row["dynamic_w"]
            kind_of_cell[name] = "clock"
        elif name in registers:
            parts["register clock pins"] = held[name]
            parts["register data"] = row["dynamic_w"] - held[name]
            kind_of_cell[name] = "sequential"
        elif name in macros:
            parts["SRAM"] = row["dynamic_w"]
            kind_of_cell[name] = "macro"
        else:
            parts["combinational"] = row["dynamic_w"]
            kind_of_cell[name] = "combinational"
        per_cell[name] = parts
    kinds = {kind: sum(parts[kind] for parts in per_cell.values()) for kind in KINDS}
    if abs(mw(sum(kinds.values())) - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the kinds sum to {mw(sum(kinds.values())):.4f} mW, not power_mw {figures['power_mw']:.4f} mW")
    internal = dict.fromkeys(KINDS, 0.0)
    for name, row in cells.items():
        if name in registers:
            internal["register clock pins"] += held[name]
            internal["register data"] += row["internal_w"] - held[name]
        else:
            internal[{"clock": "clock network", "macro": "SRAM"}.get(kind_of_cell[name], "combinational")] += row["internal_w"]
    power_mw = figures["power_mw"]
    out.append(f"Power by kind, {mw(total):.3f} mW in this session, sign-off's power_mw {power_mw:.3f} mW, "
               f"largest difference of one instance from instances.tsv {worst:.2e} W\n")
    out.append(rst_table(["kind", "internal mW", "switching mW", "total mW", "share"],
                         [[kind, f3(mw(internal[kind])) if kind != "leakage" else "",
                           f3(mw(kinds[kind] - internal[kind])) if kind != "leakage" else "",
                           f3(mw(kinds[kind])), f"{100 * mw(kinds[kind]) / power_mw:.1f}%"] for kind in KINDS]
                         + [["total", "", "", f3(mw(sum(kinds.values()))), "100.0%"]]))

    by_group = collections.Counter()
    for name, parts in per_cell.items():
        by_group[kind_of_cell[name]] += sum(parts.values())
    rows = []
    for group in ("clock", "sequential", "combinational", "macro"):
        figure = figures[f"{group}_power_mw"]
        rows.append([group, f3(figure), f3(mw(signoff_groups[group])), f3(mw(by_group[group])),
                     f"{mw(by_group[group]) - figure:+.4f}"])
        if abs(mw(by_group[group]) - figure) > TOLERANCE_MW:
            raise Failure(f"the {group} kinds give {mw(by_group[group]):.4f} mW, sign-off's figure is {figure:.4f} mW")
    out.append("\nSign-off's groups against the kinds (each group with its leakage)\n")
    out.append(rst_table(["group", "report.json mW", "instances.tsv mW", "kinds mW", "difference"], rows))
    masters = collections.Counter(cells[name]["cell"] for name in clock_group)
    out.append("\nSign-off's clock group: " + ", ".join(f"{count} {cell}" for cell, count in sorted(masters.items())))

    # CONNECTIONS
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for row in read_tsv(work / "pins.tsv"):
        name, net = row["instance"], row["net"]
        if name == "PORT":
            if row["direction"] == "output":
                loads[net].append(("PORT", row["pin"]))
            else:
                drivers[net] = ("PORT", row["pin"])
        elif row["direction"] == "output":
            drivers[net] = (name, row["pin"])
            outputs[name].append(net)
        else:
            loads[net].append((name, row["pin"]))
            inputs[name].append(net)

    # UNITS
    def unit_by_name(name, tree=True):
        if tree and name in clock_group:
            return "clock tree"
        for prefix, unit in PREFIXES:
            if name.startswith(prefix):
                return unit
        if name.startswith("u_shaper/"):
            for pattern, unit in ((BRANCH, "branch filters"), (HORNER, "Horner"), (HISTORY, "shaper history")):
                if pattern.match(name):
                    return unit
            return None
        if PIN_BUFFER.match(name):
            return "pin buffers"
        return None

    named = {name: unit_by_name(name) for name in cells}
    shares = {}

    def share(name, trail=()):
        # Fractions by unit of what a cell drives, traced through cells that carry no unit.
        if named.get(name):
            return {named[name]: 1.0}
        if name in shares:
            return shares[name]
        if name in trail:
            return {}
        sinks = [load for net in outputs[name] for load in loads[net] if load[0] == "PORT" or outputs[load[0]] or named.get(load[0])]
        result = collections.Counter()
        for sink, _ in sinks:
            part = {"pin buffers": 1.0} if sink == "PORT" else share(sink, trail + (name,))
            for unit, fraction in part.items():
                result[unit] += fraction / len(sinks)
        if not sinks:
            # A diode or a load cell goes with the driver of its net, or with the other loads of an
            # input port's net.
            for net in inputs[name]:
                if net in drivers and drivers[net][0] != "PORT":
                    result = collections.Counter(share(drivers[net][0], trail + (name,)))
                    break
                others = [load for load, _ in loads[net] if load not in (name, "PORT")]
                for other in others:
                    for unit, fraction in share(other, trail + (name,)).items():
                        result[unit] += fraction / len(others)
                if result:
                    break
        if name.startswith("u_shaper/"):
            inside = {unit: fraction for unit, fraction in result.items() if unit in SHAPER_UNITS}
            result = collections.Counter({unit: fraction / sum(inside.values()) for unit, fraction in inside.items()}
                                         if inside else {"shaper history": 1.0})
        if not result:
            raise Failure(f"{name} drives nothing that belongs to a unit")
        shares[name] = dict(result)
        return shares[name]

    sys.setrecursionlimit(100000)
    units = {unit: dict.fromkeys(KINDS, 0.0) for unit in UNITS}
    traced = collections.Counter()
    split = collections.Counter()
    for name, parts in per_cell.items():
        if not outputs[name] and not inputs[name]:
            if sum(parts.values()):
                raise Failure(f"{name} has power but no connection")
            continue
        fractions = share(name)
        if not named[name]:
            traced["cells"] += 1
            traced["watts"] += sum(parts.values())
            if len(fractions) > 1:
                split["cells"] += 1
                split["watts"] += sum(parts.values())
        for unit, fraction in fractions.items():
            for kind, watts in parts.items():
                units[unit][kind] += fraction * watts
    unit_total = sum(sum(parts.values()) for parts in units.values())
    if abs(mw(unit_total) - power_mw) > TOLERANCE_MW:
        raise Failure(f"the units sum to {mw(unit_total):.4f} mW, not power_mw {power_mw:.4f} mW")
    out.append(f"\nPower by unit (mW). {traced['cells']} cells carry no unit in their names and follow what they "
               f"drive ({mw(traced['watts']):.3f} mW); {split['cells']} of them drive more than one unit and are "
               f"split by their sinks ({mw(split['watts']):.3f} mW).\n")
    rows = []
    for unit in UNITS:
        parts = units[unit]
        rows.append([unit] + [f3(mw(parts[kind])) for kind in KINDS] + [f3(mw(sum(parts.values()))),
                                                                          f"{100 * mw(sum(parts.values())) / power_mw:.1f}%"])
    rows.append(["total"] + [f3(mw(kinds[kind])) for kind in KINDS] + [f3(mw(unit_total)), "100.0%"])
    out.append(rst_table(["unit", "clock network", "clock pins", "data", "logic", "SRAM", "leakage", "total", "share"], rows))

    # CLOCK TREE
    def category(name, row):
        if re.match(r"^clk_(sample|fabric)_trunk_", name):
            return "trunk"
        if "clkdelay_cell" in name:
            return "delay cell"
        if name.startswith("clkload"):
            return "load cell"
        if name.startswith("clkbuf_split_"):
            return "split"
        if row["cell"].startswith("sg13g2_slgcp_"):
            return "clock gate"
        return "leaf" if row["leaf"] == "1" else "tree"

    sink_units = collections.defaultdict(collections.Counter)
    leaf_split = collections.defaultdict(collections.Counter)
    for name, row in clock_rows.items():
        row["power_w"] = cells[name]["dynamic_w"] + cells[name]["leakage_w"]
        row["category"] = category(name, row)
        if row["category"] == "leaf":
            sinks = [sink for sink, _ in loads[row["output_net"]]
                     if sink in registers or sink in macros or cells[sink]["cell"].startswith("sg13g2_slgcp_")]
            for sink in sinks:
                # A clock gate counts for the unit whose registers it clocks.
                home = unit_by_name(sink, tree=False)
                for unit, fraction in ({home: 1.0} if home else share(sink)).items():
                    sink_units[name][unit] += fraction
            for unit, count in sink_units[name].items():
                leaf_split[row["clock"]][unit] += cells[name]["dynamic_w"] * count / len(sinks)
    for clock in ("clk_sample", "clk_fabric"):
        members = {name: row for name, row in clock_rows.items() if row["clock"] == clock}
        clock_sum = sum(row["power_w"] for row in members.values())
        out.append(f"\nClock tree of {clock}: {len(members)} cells, {mw(clock_sum):.3f} mW with leakage\n")
        groups = collections.defaultdict(list)
        for name, row in members.items():
            groups[(row["category"], row["cell"])].append(row)
        rows = []
        for (kind, cell), group in sorted(groups.items(), key=lambda item: -sum(row["power_w"] for row in item[1])):
            sinks = [int(row["sinks"]) for row in group]
            rows.append([kind, cell, len(group), f3(mw(sum(row["power_w"] for row in group))),
                         f"{1e6 * sum(row['power_w'] for row in group) / len(group):.2f}",
                         f"{sum(sinks) / len(group):.1f}" if kind == "leaf" else "",
                         f"{min(sinks)}-{max(sinks)}" if kind == "leaf" else "",
                         f"{1e15 * sum(float(row['wire_f']) for row in group):.0f}"])
        out.append(rst_table(["part", "cell", "count", "mW", "uW each", "sinks per leaf", "range", "wire fF"], rows))
        levels = collections.defaultdict(list)
        for row in members.values():
            levels[int(row["level"])].append(row)
        rows = []
        for level, group in sorted(levels.items()):
            labels = collections.Counter({"delay cell": "delay", "load cell": "load", "clock gate": "gate"}.get(
                row["category"], row["cell"].removeprefix("sg13g2_")) for row in group)
            rows.append([level, ", ".join(f"{count} {label}" for label, count in sorted(labels.items())),
                         sum(row["category"] == "leaf" for row in group), f3(mw(sum(row["power_w"] for row in group)))])
        out.append(f"\nBy level below the {clock} pin (delay and load cells and gates counted apart)\n")
        out.append(rst_table(["level", "cells", "leaves", "mW"], rows))
        out.append(f"\nLeaf power of {clock} by the unit of the sinks, split by sink count\n")
        rows = [[unit, f3(mw(watts))] for unit, watts in sorted(leaf_split[clock].items(), key=lambda item: -item[1])]
        out.append(rst_table(["unit of the sinks", "leaf mW"], rows))

    # CLOCK GATES
    gates = sorted(name for name, row in cells.items() if row["cell"].startswith("sg13g2_slgcp_"))
    gate_rows = {}
    for name in gates:
        edges, _ = pin_activity(activity, name, "CLK")
        gate_rate, gate_duty = pin_activity(activity, name, "GATE")
        gated_rate, _ = pin_activity(activity, name, "GCLK")
        gate_rows[name] = (gate_duty, gate_rate / edges * 2, gated_rate / edges)
    out.append("\nClock gates: GATE static probability and toggles per cycle of its clock from the activity file, and "
               "the fraction of clock edges that pass (GCLK toggle rate over CLK toggle rate)\n")
    out.append(rst_table(["gate", "unit", "GATE duty", "GATE toggles per cycle", "clock passed", "uW"],
                         [[name.removesuffix("/u_cell"), unit_by_name(name, tree=False), f"{duty:.5f}", f"{toggles:.5f}", f"{passed:.5f}",
                           f"{1e6 * (cells[name]['dynamic_w'] + cells[name]['leakage_w']):.2f}"]
                          for name, (duty, toggles, passed) in gate_rows.items()]))

    # WORKLOAD
    strobe = next((name for name in registers if re.match(r"^u_shaper/(sym_strobe|strobe_q)\$", name)), None)
    if strobe is None:
        raise Failure("no symbol strobe register in u_shaper")
    strobe_rate, strobe_duty = pin_activity(activity, strobe, "Q")
    out.append(f"\nWorkload: {cycles:.0f} sample cycles at {period_ns:.4f} ns (signed off at "
               f"{figures['period_clk_sample_ns']:g} ns). The symbol strobe ({strobe}) is high "
               f"in {100 * strobe_duty:.3f}% of the cycles ({strobe_duty * cycles:.0f} symbols).")
    if args.workload_cases:
        mix = collections.Counter()
        symbols = 0
        samples = 0
        for line in need(args.workload_cases).read_text().splitlines():
            if line.startswith("//") or not line.strip():
                continue
            value = int(line, 16)
            words = value >> 128
            rate = (words >> 64) & 0xFFFFFFFF
            length = (words >> 168) & 0xFFFF
            duration = (value >> 32) & 0xFFFFFFFF
            ratio = 2 ** 32 / rate
            label = next((f"Fs/{step}" for step in (4, 8, 16, 64) if abs(ratio - step) < 1e-6), "other")
            mix[label, "bursts"] += 1
            mix[label, "samples"] += duration
            mix[label, "symbols"] += length
            symbols += length
            samples += duration
        rows = [[label, mix[label, "bursts"], mix[label, "samples"], f"{100 * mix[label, 'samples'] / samples:.1f}%",
                 mix[label, "symbols"]] for label in ("Fs/4", "Fs/8", "Fs/16", "Fs/64", "other")]
        out.append(f"\nRate mix of the workload's descriptors ({args.workload_cases}): {symbols} symbols over "
                   f"{samples} burst samples, {symbols / samples:.4f} symbols per burst sample\n")
        out.append(rst_table(["rate", "bursts", "samples", "of samples", "symbols"], rows))

    # IDLE DATAPATH
    chain = []
    for pattern in VALID_CHAIN:
        found = [name for name in registers if re.match("^" + pattern, name)]
        if len(found) != 1:
            raise Failure(f"no single register for {pattern}")
        rate, duty = pin_activity(activity, found[0], "Q")
        chain.append((found[0], rate, duty))
    first_rate, first_duty = chain[0][1], chain[0][2]
    rises = math.floor(first_rate * duration_s / 2 + 0.5) + 1
    highest = max(duty for _, _, duty in chain)
    idle_high = 1 - highest
    idle_low = max(0.0, 1 - first_duty - rises * (len(chain) - 1) / cycles)
    out.append(f"\nIdle datapath: the sample-valid chain has {len(chain)} positions, each one cycle behind the one "
               f"before, from {chain[0][0]} to {chain[-1][0]}. Every position is high in "
               f"{100 * min(d for _, _, d in chain):.4f}% to {100 * highest:.4f}% of the cycles. The first position "
               f"toggles {first_rate * duration_s:.1f} times, so it rises at most {rises} times, and each rise adds at "
               f"most {len(chain) - 1} cycles to the union of the positions. No position holds a sample in between "
               f"{100 * idle_low:.3f}% and {100 * idle_high:.3f}% of the cycles.")

    # ESTIMATES
    library, voltage = liberty_cells(args.liberty, ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_slgcp_1"])
    buffers = {name: Buffer(library[name]) for name in ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8")}
    gate_clock_cap = float(re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin_block(library["sg13g2_slgcp_1"], "CLK"))[1])
    estimates = []

    def leaves_only(registers_wanted):
        chosen = []
        for name, row in clock_rows.items():
            if row["category"] != "leaf":
                continue
            sinks = [sink for sink, _ in loads[row["output_net"]] if sink in registers or sink in macros
                     or cells[sink]["cell"].startswith("sg13g2_slgcp_")]
            if sinks and all(sink in registers_wanted for sink in sinks):
                chosen.append(name)
        return chosen

    # a. branch filters
    branch_registers = {name for name in registers if BRANCH.match(name)}
    branch_pins = sum(held[name] for name in branch_registers)
    branch_leaves = leaves_only(branch_registers)
    branch_leaf = sum(cells[name]["dynamic_w"] for name in branch_leaves)
    # One new gate for each stage of each branch filter. Synthesis names the last stage after the
    # filter's output v.
    branch_count = len({BRANCH.match(name)[0] for name in branch_registers})
    stage_count = len({found[1] for name in branch_registers if (found := re.search(r"/(branch_stage\d+|v)[_\[]", name))})
    branch_gates = branch_count * stage_count
    history_gates = [name for name in gates if "u_history_gate" in name]
    duty_a = sum(gate_rows[name][2] for name in history_gates) / len(history_gates)
    gate_each = sum(cells[name]["dynamic_w"] + cells[name]["leakage_w"] for name in history_gates) / len(history_gates)
    gate_load = branch_gates * 0.5 * gate_clock_cap * 1e-12 * voltage ** 2 * clock_rate
    saving_a = (1 - duty_a) * (branch_pins + branch_leaf) - branch_gates * gate_each - gate_load
    estimates.append(["a, branch-filter gating",
                      f"(1 - {duty_a:.4f}) x ({f3(mw(branch_pins))} + {f3(mw(branch_leaf))}) - {branch_gates} x "
                      f"{1e3 * gate_each:.5f} - {f3(mw(gate_load))}", f3(mw(saving_a))])
    out.append(f"\nBranch filters: {branch_count} filters of {stage_count} stages, so {branch_gates} new gates; "
               f"{len(branch_registers)} registers, clock pins {f3(mw(branch_pins))} mW, data "
               f"{f3(mw(sum(cells[n]['dynamic_w'] - held[n] for n in branch_registers)))} mW; {len(branch_leaves)} leaves "
               f"drive only them ({f3(mw(branch_leaf))} mW), and all leaves together give them "
               f"{f3(mw(sum(split.get('branch filters', 0.0) for split in leaf_split.values())))} mW by sink count. "
               f"Clock passed by the {len(history_gates)} history gates {duty_a:.5f}, each gate {1e6 * gate_each:.2f} uW, "
               f"each new gate's clock pin {1e3 * gate_clock_cap:.2f} fF on the free tree.")

    # b. idle datapath
    idle_registers = {name for name in registers if named[name] in IDLE_UNITS and not re.match(r"^u_mixer/dac_", name)}
    idle_pins = sum(held[name] for name in idle_registers)
    idle_leaf = sum(leaf_split["clk_sample"].get(unit, 0.0) for unit in IDLE_UNITS)
    estimates.append(["b, idle datapath gating",
                      f"({100 * idle_low:.3f}% to {100 * idle_high:.3f}%) x ({f3(mw(idle_pins))} + {f3(mw(idle_leaf))})",
                      f"{f3(mw(idle_low * (idle_pins + idle_leaf)))} to {f3(mw(idle_high * (idle_pins + idle_leaf)))}"])

    # c. SRAM pin registers
    saving_c = 0.0
    terms = []
    for macro in sorted(macros):
        wrapper = macro.rsplit("/", 1)[0]
        pins_of = {name for name in registers if SRAM_PIN_REGISTER.match(name) and name.startswith(wrapper + "/")}
        _, men_duty = pin_activity(activity, macro, "A_MEN")
        own = sum(held[name] for name in pins_of)
        leaf = sum(cells[name]["dynamic_w"] for name in leaves_only(pins_of))
        saving_c += (1 - men_duty) * (own + leaf) - gate_each
        terms.append(f"(1 - {men_duty:.4f}) x ({f3(mw(own))} + {f3(mw(leaf))})")
    sram_data = sum(cells[name]["dynamic_w"] - held[name] for name in registers if SRAM_PIN_REGISTER.match(name))
    estimates.append(["c, SRAM address and data registers", " + ".join(terms) + f" - {len(macros)} x {1e3 * gate_each:.5f}",
                      f3(mw(saving_c))])
    out.append(f"\nSRAM address and data registers: "
               f"{sum(1 for name in registers if SRAM_PIN_REGISTER.match(name))} registers, data power "
               f"{f3(mw(sram_data))} mW, which gating can lower too but is not counted.")

    # d. leaf buffers from the Liberty
    leaves8 = [name for name, row in clock_rows.items() if row["leaf"] == "1" and row["cell"] == "sg13g2_buf_8"
               and row["category"] == "leaf"]
    check = {"tool": 0.0, "liberty": 0.0}
    by_size = collections.Counter()
    branch_size = collections.Counter()
    for name in leaves8:
        row = clock_rows[name]
        rate, _ = pin_activity(activity, name, "A")
        slew_rise, slew_fall, load = float(row["slew_rise_ns"]), float(row["slew_fall_ns"]), float(row["load_f"]) * 1e12
        check["tool"] += cells[name]["internal_w"]
        check["liberty"] += buffers["sg13g2_buf_8"].internal(rate, slew_rise, slew_fall, load)
        for size, buffer in buffers.items():
            own = buffer.internal(rate, slew_rise, slew_fall, load)
            feed = 0.5 * buffer.input_cap * 1e-12 * voltage ** 2 * rate
            by_size[size] += own + feed
            if name in branch_leaves:
                branch_size[size] += own + feed
    for size in ("sg13g2_buf_4", "sg13g2_buf_2"):
        estimates.append([f"d, {len(leaves8)} leaves sg13g2_buf_8 to {size}, Liberty",
                          f"sum of (E8 - E) x rate / 2 + (C8 - C) x V^2 x rate / 2",
                          f3(mw(by_size["sg13g2_buf_8"] - by_size[size]))])
    sizes = {row["case"]: row for row in read_tsv(work / "leaf_sizes.tsv")}
    base = sizes["as_built"]
    for case, row in sizes.items():
        if case == "as_built":
            continue
        saving = sum(float(base[key]) - float(row[key]) for key in ("clock_network_w", "register_clock_pins_w",
                                                                      "macro_w", "leakage_w"))
        estimates.append([f"d, {row['leaves']} leaves {case.replace('_to_', ' to ')}, timer on the same wires",
                          f"leaf slew {float(base['leaf_slew_mean_ns']):.3f} to {float(row['leaf_slew_mean_ns']):.3f} ns "
                          f"mean, {float(row['leaf_slew_max_ns']):.3f} ns worst", f3(mw(saving))])
    out.append(f"\nLeaf check: the Liberty tables give the {len(leaves8)} sg13g2_buf_8 leaves {f3(mw(check['liberty']))} mW "
               f"of internal power where the timer gives {f3(mw(check['tool']))} mW.")

    # d. trunk rule
    layers = dict(re.findall(r"(Metal\d) ([\d.eE+-]+)", re.search(r"foreach \{layer capacitance\} \{([^}]*)\}",
                                                                  need(args.wire_rc).read_text())[1]))
    trunk = trunk_wires(signoff / "layout" / "final.def")
    by_net = {row["output_net"]: row for row in clock_rows.values()}
    extra = 0.0
    trunk_switching = 0.0
    extracted = 0.0
    default = 0.0
    length = 0.0
    for net, lengths in trunk.items():
        if net not in by_net:
            continue
        row = by_net[net]
        rate, _ = pin_activity(activity, row["instance"], "X" if not row["cell"].startswith("sg13g2_slgcp_") else "GCLK")
        wire_pf = float(row["wire_f"]) * 1e12
        plain_pf = sum(um * float(layers.get(layer, 0.0)) for layer, um in lengths.items())
        extra += 0.5 * (wire_pf - plain_pf) * 1e-12 * voltage ** 2 * rate
        trunk_switching += 0.5 * wire_pf * 1e-12 * voltage ** 2 * rate
        extracted += wire_pf
        default += plain_pf
        length += sum(lengths.values())
    estimates.append(["d, trunk rule to default width",
                      f"(C extracted {1e3 * extracted:.0f} fF - C at default width {1e3 * default:.0f} fF) x V^2 x rate / 2",
                      f3(mw(extra))])
    out.append(f"\nTrunk rule: {len(trunk)} nets carry it, {len([n for n in trunk if n in by_net])} of them driven "
               f"by a cell, {length:.0f} um routed, whose wires switch {f3(mw(trunk_switching))} mW in all; the "
               f"default-width capacitance takes the per-layer values of {args.wire_rc}.")

    # e. registers that seldom change, and the tree's load and delay cells
    free_rate = 0.9 * min(activity["clk_sample"][0], activity["clk_fabric"][0])
    seldom = collections.Counter()
    seldom_count = collections.Counter()
    for name in registers - branch_registers:
        if SRAM_PIN_REGISTER.match(name):
            continue
        edges, _ = pin_activity(activity, name, "CLK")
        changes, _ = pin_activity(activity, name, "Q")
        if edges >= free_rate and changes / (edges / 2) < 0.01:
            group = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
            seldom[group] += held[name]
            seldom_count[group] += 1
    estimates.append([f"e, {sum(seldom_count.values())} free-clocked registers that change in under 1% of their cycles",
                      "at most their clock-pin power", f3(mw(sum(seldom.values())))])
    tree_parts = collections.Counter()
    for row in clock_rows.values():
        tree_parts[row["category"]] += row["power_w"]
    estimates.append(["e, clock load cells and delay cells", "at most their own power, "
                      f"{f3(mw(tree_parts['load cell']))} + {f3(mw(tree_parts['delay cell']))}",
                      f3(mw(tree_parts["load cell"] + tree_parts["delay cell"]))])
    out.append("\nFree-clocked registers that change in under 1% of their cycles, outside the branch filters and "
               "the SRAM pin registers, largest groups\n")
    out.append(rst_table(["registers", "count", "clock pins mW"],
                         [[group, seldom_count[group], f3(mw(watts))] for group, watts in seldom.most_common(12)]))

    overlap = (1 - duty_a) * (branch_size["sg13g2_buf_8"] - branch_size["sg13g2_buf_4"])
    combined = saving_a + idle_low * (idle_pins + idle_leaf) + saving_c + by_size["sg13g2_buf_8"] - by_size["sg13g2_buf_4"] - overlap
    estimates.append(["a to d together, sg13g2_buf_4 leaves, lower idle bound",
                      f"a + b + c + d less {f3(mw(overlap))} counted in both a and d", f3(mw(combined))])
    out.append(f"\nTogether: {f3(mw(combined))} mW of {power_mw:.3f} mW ({100 * mw(combined) / power_mw:.1f}%), "
               f"leaving {power_mw - mw(combined):.3f} mW.")

    out.append("\nEstimates (mW)\n")
    out.append(rst_table(["change", "formula", "saving mW"], estimates))

    # LARGEST PARTS
    parts = collections.Counter()
    for name, row in cells.items():
        if not outputs[name] and not inputs[name]:
            continue
        unit = named[name] or max(share(name).items(), key=lambda item: item[1])[0]
        part = clock_rows[name]["category"] if name in clock_rows else kind_of_cell[name]
        parts[unit, part, row["cell"] if name in clock_rows else ""] += row["dynamic_w"] + row["leakage_w"]
    out.append("\nLargest parts\n")
    out.append(rst_table(["unit", "part", "cell", "mW"],
                         [[unit, part, cell, f3(mw(watts))] for (unit, part, cell), watts in parts.most_common(15)]))

    text = "\n".join(out) + "\n"
    (work / "breakdown.txt").write_text(text)
    print(text)
    print(f"power breakdown: PASS, kinds and units sum to {mw(sum(kinds.values())):.3f} mW against power_mw {power_mw:.3f} mW")


def trunk_wires(path):
    """{net: {layer: um}} of the nets that carry the clock trunk rule."""
    text = need(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    found = {}
    for block in re.findall(r"^\s*- (\S+) [^;]*?\+ NONDEFAULTRULE clock_trunk(.*?);", text, re.M | re.S):
        net, routes = block
        lengths = collections.Counter()
        for layer, points in re.findall(r"(Metal\d)(?: TAPER)? ((?:\( [^)]* \) ?){2})", routes):
            (x0, y0), (x1, y1) = [point.split()[:2] for point in re.findall(r"\( ([^)]*) \)", points)]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            lengths[layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
        found[net] = lengths
    return found


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power breakdown: FAIL, {failure}")
        sys.exit(1)
