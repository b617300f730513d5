#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from collections import Counter

FILL_MASTERS = {"sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"}
CLOCK_PORTS = ("clk_sample", "clk_fabric")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
HELD_STATUS = {"PLACED", "LOCKED", "FIRM"}
SUPPLY = {"POWER", "GROUND"}
SHOWN = 50                         # names printed for each kind of miss, all go to the report

# Raw opcodes of dbWire, read only for patch rectangles, since the decoder's getRect has no
# binding in Python.
WIRE_RECT = 14
WIRE_OPERAND = 11
WIRE_OPCODE_MASK = 0x1F


class Unparsed(Exception):
    pass


def read_block(odb, path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unparsed(f"{path} holds no block")
    return db, chip.getBlock()


def raw_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WIRE_OPCODE_MASK != WIRE_RECT:
            continue
        if any(wire.getOpcode(index + step) & WIRE_OPCODE_MASK != WIRE_OPERAND for step in (1, 2, 3)):
            raise Unparsed(f"net {wire.getNet().getName()}: rectangle without its operands")
        rects.append(tuple(wire.getData(index + step) for step in range(4)))
    return rects


def wire_records(odb, decoder, net):
    records = []
    wire = net.getWire()
    if wire is not None:
        decoding = odb.dbWireDecoder
        layer = kind = rule = point = None
        patches = []
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == decoding.END_DECODE:
                break
            if op == decoding.PATH:
                layer = decoder.getLayer().getName()
                kind = decoder.getWireType()
                rule = None
                point = None
            elif op in (decoding.POINT, decoding.POINT_EXT):
                if op == decoding.POINT:
                    x, y = decoder.getPoint()
                    here = (x, y, -1)
                else:
                    here = tuple(decoder.getPoint_ext())
                if point is not None and here != point:
                    records.append(("segment", layer, kind, rule or "", min(point, here), max(point, here)))
                point = here
            elif op == decoding.RULE:
                rule = decoder.getRule().getName()
            elif point is None:
                raise Unparsed(f"net {net.getName()}: wire opcode {op} before any point")
            elif op in (decoding.TECH_VIA, decoding.VIA):
                via = decoder.getTechVia() if op == decoding.TECH_VIA else decoder.getVia()
                records.append(("via", via.getName(), kind, rule or "", point[0], point[1]))
                layer = decoder.getLayer().getName()
            elif op == decoding.RECT:
                patches.append((layer, point[0], point[1]))
            elif op == decoding.ITERM:
                iterm = decoder.getITerm()
                records.append(("pin", iterm.getInst().getName(), iterm.getMTerm().getName(), point[:2]))
            elif op == decoding.BTERM:
                records.append(("port", decoder.getBTerm().getName(), point[:2]))
            else:
                # Junctions, shorts and virtual wires are not written by the router on this design.
                raise Unparsed(f"net {net.getName()}: wire opcode {op} is not handled")
        if patches:
            deltas = raw_rects(wire)
            if len(deltas) != len(patches):
                raise Unparsed(f"net {net.getName()}: {len(patches)} decoded rectangles, {len(deltas)} raw")
            for (layer, x, y), (x1, y1, x2, y2) in zip(patches, deltas):
                records.append(("rect", layer, x + x1, y + y1, x + x2, y + y2))

    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shape = "via " + via.getName()
            else:
                shape = box.getTechLayer().getName()
            records.append(("special", swire.getWireType(), shape, box.getWireShapeType(), box.getDirection(),
                            box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    records.sort()
    return hashlib.sha1(repr(records).encode()).hexdigest(), len(records)


def terminals(net, leave_out=None):
    pins = set()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getName() in FILL_MASTERS:
            continue
        if leave_out is not None and inst.getName() in leave_out:
            continue
        pins.add(inst.getName() + "/" + iterm.getMTerm().getName())
    for bterm in net.getBTerms():
        pins.add("port " + bterm.getName())
    return frozenset(pins)


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in SUPPLY and iterm.getMTerm().getIoType() == direction]


def is_tied(net):
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "OUTPUT"]
    return bool(drivers) and not net.getBTerms() and all(not signal_pins(inst, "INPUT") for inst in drivers)


def clock_nets(block):
    """Clock nets, traced forward from the clock ports through buffers, inverters and clock
    gates (CLK to GCLK) down to register, latch and macro pins. In return every register or
    macro pin of sig type CLOCK must lie on a traced net or be tied off, or the trace has
    missed part of a tree."""
    nets = {}
    sinks = 0
    other = Counter()
    todo = []
    for name in CLOCK_PORTS:
        port = block.findBTerm(name)
        if port is None or port.getNet() is None:
            raise Unparsed(f"clock port {name} is missing or unconnected")
        todo.append(port.getNet())
    while todo:
        net = todo.pop()
        if net.getName() in nets:
            continue
        nets[net.getName()] = net
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getIoType() != "INPUT" or mterm.getSigType() in SUPPLY:
                continue
            master = iterm.getInst().getMaster()
            outputs = signal_pins(iterm.getInst(), "OUTPUT")
            if CLOCK_GATE.match(master.getName()) and mterm.getSigType() == "CLOCK":
                todo.extend(out.getNet() for out in outputs if out.getNet() is not None)
            elif master.isSequential() or master.isBlock():
                if mterm.getSigType() == "CLOCK" or master.isBlock():
                    sinks += 1
                else:
                    other["register data pin"] += 1
            elif not outputs:
                other["pin of a cell without output"] += 1
            elif len(outputs) == 1 and len(signal_pins(iterm.getInst(), "INPUT")) == 1:
                if outputs[0].getNet() is not None:
                    todo.append(outputs[0].getNet())
            else:
                other["logic gate input"] += 1

    clock_pins = 0
    tied = 0
    off_tree = []
    for inst in block.getInsts():
        if not inst.getMaster().isSequential():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getMTerm().getSigType() != "CLOCK" or net is None:
                continue
            if net.getName() in nets:
                clock_pins += 1
            elif is_tied(net):
                tied += 1
            else:
                off_tree.append(inst.getName() + "/" + iterm.getMTerm().getName())
    return nets, sinks, other, clock_pins, tied, off_tree


def placements(block):
    cells = {}
    fill = Counter()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in FILL_MASTERS:
            fill[master] += 1
            continue
        x, y = inst.getLocation()
        cells[inst.getName()] = (master, x, y, inst.getOrient(), inst.getPlacementStatus())
    return cells, fill


def net_table(odb, block, leave_out=None):
    decoder = odb.dbWireDecoder()
    table = {}
    for net in block.getNets():
        supply = net.getSigType() in SUPPLY
        table[net.getName()] = (terminals(net, leave_out if supply else None),
                                wire_records(odb, decoder, net), supply, net.getWire() is not None)
    return table


def compare(odb, before_path, after_path, report):
    misses = {}

    def miss(kind, name):
        misses.setdefault(kind, []).append(name)

    started = time.time()
    _, before = read_block(odb, before_path)
    _, after = read_block(odb, after_path)
    report(f"before {before_path}: {len(before.getInsts())} instances, {len(before.getNets())} nets")
    report(f"after  {after_path}: {len(after.getInsts())} instances, {len(after.getNets())} nets")

    # INSTANCES
    old_cells, old_fill = placements(before)
    new_cells, new_fill = placements(after)
    kept = 0
    status_changes = Counter()
    for name, (master, x, y, orient, status) in old_cells.items():
        if name not in new_cells:
            miss("instance removed", name)
            continue
        kept += 1
        new_master, new_x, new_y, new_orient, new_status = new_cells[name]
        if new_master != master:
            miss("instance master changed", f"{name} {master} to {new_master}")
        if (new_x, new_y, new_orient) != (x, y, orient):
            miss("instance moved", f"{name} from ({x} {y} {orient}) to ({new_x} {new_y} {new_orient})")
        if new_status != status:
            if status in HELD_STATUS and new_status in HELD_STATUS:
                status_changes[f"{status} to {new_status}"] += 1
            else:
                miss("instance placement status changed", f"{name} {status} to {new_status}")
    added = sorted(name for name in new_cells if name not in old_cells)
    added_masters = Counter(new_cells[name][0] for name in added)
    masters = ", ".join(f"{master} {count}" for master, count in sorted(added_masters.items())) or "none"
    report(f"instances kept {kept}, new {len(added)} ({masters}), removed {len(misses.get('instance removed', []))}")
    for name in added:
        report(f"  new instance {name} {new_cells[name][0]}", quiet=len(added) > SHOWN)
    changes = ", ".join(f"{change} {count}" for change, count in sorted(status_changes.items()))
    report(f"placement status changed: {changes or 'none'}")
    report(f"fill cells before {sum(old_fill.values())}, after {sum(new_fill.values())} "
           f"({', '.join(f'{master} {old_fill[master]} to {new_fill[master]}' for master in sorted(FILL_MASTERS))})")

    # NETS
    added_set = set(added)
    old_nets = net_table(odb, before, leave_out=added_set)
    new_nets = net_table(odb, after, leave_out=added_set)
    new_instance_nets = set()
    for name in added:
        for iterm in after.findInst(name).getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in SUPPLY:
                new_instance_nets.add(iterm.getNet().getName())
    connectivity_changed = set()
    rewired = set()
    removed_nets = []
    for name, (pins, (digest, _), supply, _) in old_nets.items():
        if name not in new_nets:
            removed_nets.append(name)
            continue
        new_pins, (new_digest, _), _, _ = new_nets[name]
        if new_pins != pins:
            if supply:
                miss("supply net connectivity changed", name)
            else:
                connectivity_changed.add(name)
        if new_digest != digest:
            rewired.add(name)
            if supply:
                miss("supply net rewired", name)
            elif name not in connectivity_changed and name not in new_instance_nets:
                miss("net rewired, connectivity unchanged", name)
    fresh_nets = sorted(name for name in new_nets if name not in old_nets)
    unrouted = sorted(name for name in connectivity_changed | set(fresh_nets)
                      if not new_nets[name][3] and len(new_nets[name][0]) > 1)
    report(f"nets before {len(old_nets)}, after {len(new_nets)}: connectivity changed {len(connectivity_changed)}, "
           f"new {len(fresh_nets)}, removed {len(removed_nets)}, on new instances {len(new_instance_nets)}")
    for name in sorted(connectivity_changed):
        report(f"  connectivity changed {name}", quiet=len(connectivity_changed) > SHOWN)
    for name in fresh_nets:
        report(f"  new net {name}", quiet=len(fresh_nets) > SHOWN)
    for name in removed_nets:
        report(f"  removed net {name}", quiet=len(removed_nets) > SHOWN)
    report(f"nets rewired {len(rewired)}, of them allowed {len(rewired & (connectivity_changed | new_instance_nets))}")
    if unrouted:
        report(f"changed or new nets without a wire in the ECO database: {len(unrouted)} (not judged here)")
    supply_nets = sorted(name for name, entry in old_nets.items() if entry[2])
    report(f"supply nets {len(supply_nets)} ({', '.join(supply_nets)}), special and routed wires compared")

    # CLOCK NETS
    clocks, sinks, other, clock_pins, tied, off_tree = clock_nets(before)
    after_clocks = clock_nets(after)[0]
    marked = sum(1 for net in clocks.values() if net.getSigType() == "CLOCK")
    marked_all = sum(1 for net in before.getNets() if net.getSigType() == "CLOCK")
    report(f"clock nets {len(clocks)} from {', '.join(CLOCK_PORTS)}, {sinks} register and macro clock pins, "
           f"{marked} with sig type CLOCK ({marked_all} in the database)")
    report(f"register clock pins on the traced trees {clock_pins}, tied off {tied}, elsewhere {len(off_tree)}")
    if other:
        report("other pins on clock nets: " + ", ".join(f"{kind} {count}" for kind, count in sorted(other.items())))
    if not clocks or sinks == 0:
        miss("clock trace", "no clock net found")
    for name in off_tree:
        miss("register clock pin off the traced trees", name)
    for name in sorted(clocks):
        if name not in new_nets:
            miss("clock net changed", f"{name} (missing)")
            continue
        changes = []
        if new_nets[name][0] != old_nets[name][0]:
            changes.append("connectivity")
        if new_nets[name][1][0] != old_nets[name][1][0]:
            changes.append("wire")
        if changes:
            miss("clock net changed", f"{name} ({', '.join(changes)})")
    if set(after_clocks) != set(clocks):
        for name in sorted(set(after_clocks) ^ set(clocks)):
            miss("clock tree differs", name)
    report(f"compared in {time.time() - started:.0f} s")
    changed = len(connectivity_changed) + len(fresh_nets) + len(removed_nets)
    return misses, kept, len(added), changed, len(rewired), len(clocks)


def main_in_openroad(args):
    import odb

    lines = []

    def report(text, quiet=False):
        lines.append(text)
        if not quiet:
            print(text, flush=True)

    status = 0
    try:
        misses, kept, added, changed, rewired, clocks = compare(odb, args.before, args.after, report)
        total = sum(len(names) for names in misses.values())
        for kind, names in misses.items():
            report(f"{kind}: {len(names)}")
            for index, name in enumerate(names):
                report(f"miss: {kind}: {name}", quiet=index >= SHOWN)
            if len(names) > SHOWN:
                report(f"  {len(names) - SHOWN} more in the report")
        if total:
            kinds = ", ".join(f"{len(names)} {kind}" for kind, names in misses.items())
            report(f"eco-compare: FAIL, {total} {'miss' if total == 1 else 'misses'} ({kinds})")
            status = 1
        else:
            report(f"eco-compare: PASS, {kept} instances kept, {added} new, {changed} nets changed, "
                   f"{rewired} rewired, {clocks} clock nets unchanged")
    except Unparsed as error:
        report(f"eco-compare: FAIL, {error}")
        status = 2
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="routed database that the ECO started from")
    parser.add_argument("--after", required=True, help="ECO database")
    parser.add_argument("--report", help="full report, with every name")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        import odb  # noqa: F401
    except ImportError:
        for path in (args.before, args.after):
            if not os.path.isfile(path):
                print(f"eco-compare: FAIL, {path} not found")
                return 2
        command = ["openroad", "-python", "-no_splash", "-exit", "-threads", str(args.threads),
                   os.path.abspath(__file__), *sys.argv[1:]]
        returncode = subprocess.run(command).returncode
        if returncode not in (0, 1, 2):
            print(f"eco-compare: FAIL, openroad ended with code {returncode}")
        return returncode
    return main_in_openroad(args)


if __name__ == "__main__":
    sys.exit(main())
