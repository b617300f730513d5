import argparse
import json
import os
import sys

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import access  # noqa: E402
import wires  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True)
parser.add_argument("--start", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--fastroute", required=True)
parser.add_argument("--route-settings", required=True)
parser.add_argument("--diode", required=True)
parser.add_argument("--fill-cells", nargs="+", required=True)
parser.add_argument("--antenna-rounds", type=int, default=3)
parser.add_argument("--threads", type=int, default=3)
args = parser.parse_args()
summary = {}


def stop(message):
    sys.exit(f"eco_route: {message}")


# TARGET DATABASE
# The changed nets lose their old wires here, before the copy for the router is written.
target = odb.dbDatabase.create()
odb.read_db(target, args.placed)
target_block = target.getChip().getBlock()
with open(args.nets) as handle:
    names = [line.strip() for line in handle if line.strip()]
changed = set(names)
if not changed:
    stop(f"{args.nets} names no net")
if len(changed) != len(names):
    stop(f"{args.nets} names {len(names) - len(changed)} nets twice")
missing = sorted(name for name in changed if target_block.findNet(name) is None)
if missing:
    stop(f"{len(missing)} listed nets are not in {args.placed}: {' '.join(missing[:5])}")
supplies = sorted(name for name in changed if target_block.findNet(name).getSigType() in ("POWER", "GROUND"))
if supplies:
    stop(f"supply nets are listed: {' '.join(supplies)}")

old_wires = 0
for name in sorted(changed):
    net = target_block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        old_wires += 1
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
print(f"eco_route: {len(changed)} nets listed, {old_wires} old wires removed")
summary["nets_listed"] = len(changed)
summary["old_wires_removed"] = old_wires

os.makedirs(args.work, exist_ok=True)
scratch_def = os.path.join(args.work, "eco_route.def")
odb.write_def(target_block, scratch_def)

# SCRATCH COPY
# The router works on a copy read from DEF. Started from the database it crashes writing its
# result back (dbITerm::setAccessPoint), because held nets' pins get no access point.
openroad.set_thread_count(args.threads)
tech = Tech()
design = Design(tech)


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::eco_message")
    message = design.evalTclString("set ::eco_message")
    if status != "0":
        stop(f"{command} failed, {message}")
    return message


# Started without the Tcl interpreter's thread count, the router runs on one thread.
tcl(f"set_thread_count {args.threads}")
for lef in args.lef:
    tcl(f"read_lef {lef}")
tcl(f"read_def {scratch_def}")
block = design.getBlock()

# HOLD
# Held wiring is only special wiring to the router, which then keeps new wires at the layer's
# spacing from it. A segment with a rule (the clock trunks' double spacing) therefore gets a
# blockage around it as wide as the rule's extra spacing.
held = 0
held_shapes = access.ShapeIndex()
rule_blockages = 0


def keep_rule_spacing(layer_name, box, rule):
    global rule_blockages
    layer = block.getTech().findLayer(layer_name)
    extra = rule.getSpacing() - layer.getSpacing()
    if extra <= 0:
        return box
    grown = [box[0] - extra, box[1] - extra, box[2] + extra, box[3] + extra]
    odb.dbObstruction_create(block, layer, *grown)
    rule_blockages += 1
    return grown


routed = []
for net in block.getNets():
    name = net.getName()
    if name in changed:
        if net.getWire() is not None:
            stop(f"net {name} still has a wire in the copy")
        terms = len(net.getITerms()) + len(net.getBTerms())
        if terms >= 2:
            routed.append(name)
        else:
            print(f"eco_route: net {name} has {terms} pins and is left unrouted")
        continue
    if net.isSpecial():
        continue
    if net.getWire() is None:
        if len(net.getITerms()) + len(net.getBTerms()) >= 2:
            stop(f"net {name} has pins but no wire, and is not listed")
        continue
    for layer, *box, rule in wires.hold(net, wires.decode(net)):
        if rule is not None:
            box = keep_rule_spacing(layer, box, rule)
        if layer == access.LAYER:
            held_shapes.add(tuple(box))
    held += 1
print(f"eco_route: {held} nets held, {len(routed)} to route, {rule_blockages} blockages for rule spacing")
summary["nets_held"] = held
summary["nets_routed"] = len(routed)

# PIN ACCESS
# A new cell put where fill was can sit under held wiring, and a pin whose access points all lie
# under held Metal2 cannot be reached (two shorts that never cleared on a trial). Such a cell moves
# to the nearest place in rows of its own orientation, holding only fill, where every access point
# keeps the layer's spacing from held wiring. Before routing, only a landing that overlaps held
# wiring moves a cell. After routing, so does every violation that the router leaves at a new cell.
start = odb.dbDatabase.create()
odb.read_db(start, args.start)
start_names = {inst.getName() for inst in start.getChip().getBlock().getInsts()}
summary["fill_in_start"] = sum(inst.getMaster().getName() in args.fill_cells
                               for inst in start.getChip().getBlock().getInsts())
summary["fill_in_placed"] = sum(inst.getMaster().getName() in args.fill_cells for inst in block.getInsts())
start.destroy(start)
pad, spacing = access.landing(block.getTech())
clear_pad = access.grow(pad, spacing)
moves = {}
origins = {}
fill_removed = []


def clear_access(cells, forced=()):
    forced = {cell.getName() for cell in forced}
    tcl("pin_access")
    taken = []
    moved = []
    for cell in cells:
        points = access.access_points(cell)
        pins = access.blocked_pins(points, cell.getLocation(), held_shapes, pad)
        if not pins and cell.getName() not in forced:
            continue
        exclude = {tuple(cell.getLocation())} if cell.getName() in forced else set()
        place = access.find_place(cell, points, held_shapes, clear_pad, block, args.fill_cells, taken, exclude)
        if place is None:
            stop(f"cell {cell.getName()} has no clear place within {access.SEARCH_SITES} sites and "
                 f"{access.SEARCH_ROWS} rows")
        (x, y), fill = place
        for inst in fill:
            fill_removed.append(inst.getName())
            odb.dbInst_destroy(inst)
        old = cell.getLocation()
        cell.setLocation(x, y)
        taken.append((x, y, x + cell.getBBox().getDX(), y + cell.getBBox().getDY()))
        moves[cell.getName()] = (x, y)
        origins.setdefault(cell.getName(), old)
        moved.append(cell)
        reason = f"pins {' '.join(pins)} under held wiring" if pins else "router violations beside it"
        print(f"eco_route: {cell.getName()} {reason}, moved from ({old[0] / 1000:.2f}, {old[1] / 1000:.2f}) "
              f"to ({x / 1000:.2f}, {y / 1000:.2f}) um, {len(fill)} fill cells removed")
    return moved


new_cells = [inst for inst in block.getInsts() if inst.getName() not in start_names]
print(f"eco_route: {len(new_cells)} cells not in {args.start}")
clear_access(new_cells)

# GLOBAL ROUTE
# The routing step's layers and adjustments. The adjustments are taken from the flow's own
# routing hook, whose other lines (the trunk rule and the SRAM diodes) are already in the design.
tcl(f"source {args.fastroute}")
with open(args.route_settings) as handle:
    adjustments = [line.strip() for line in handle if line.startswith("set_global_routing_layer_adjustment ")]
if len(adjustments) != 4:
    stop(f"{args.route_settings} gives {len(adjustments)} layer adjustments, expected 4")
for line in adjustments:
    tcl(line)

# DETAILED ROUTE
# A new cell beside a violation that the router leaves moves, its nets lose their wires, and the
# changed nets are routed again, at most three times. The router stops after 8 iterations, so that
# a violation against held wiring, which it cannot move, comes back here: its later iterations took
# two minutes each and cleared none (the placed database and the stand-in routed clean in 6 and 3).
route_command = f"detailed_route -output_drc {args.work}/drc.rpt -droute_end_iter 8 -verbose 1"
router = design.getTritonRoute()
units = block.getDbUnitsPerMicron()
for attempt in range(4):
    tcl(f"global_route -congestion_report_file {args.work}/congestion.rpt -congestion_iterations 30 -verbose")
    tcl(route_command)
    if router.getNumDRVs() == 0:
        break
    found = access.violations(f"{args.work}/drc.rpt", units)
    near = [cell for cell in block.getInsts() if cell.getName() not in start_names
            and any(access.overlap(access.grow((cell.getBBox().xMin(), cell.getBBox().yMin(), cell.getBBox().xMax(),
                                                cell.getBBox().yMax()), units), box) for box, _ in found)]
    if not found or not near or attempt == 3:
        stop(f"{router.getNumDRVs()} violations left after detailed routing, {len(found)} read from "
             f"{args.work}/drc.rpt, {len(near)} new cells beside them")
    rerouted = set()
    for cell in clear_access(near, forced=near):
        for iterm in cell.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getName() in changed:
                rerouted.add(iterm.getNet().getName())
    for name in sorted(rerouted):
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    print(f"eco_route: attempt {attempt + 1}, {router.getNumDRVs()} violations, {len(near)} cells moved, "
          f"{len(rerouted)} nets routed again")

# ANTENNAS
# Only the listed nets have wires here, so the checker sees them alone. Fill gives way beside each
# gate of a violating net, and every other cell is locked while the diodes are legalised.
diode_master = design.getDb().findMaster(args.diode)
antenna_counts = []
before = {inst.getName() for inst in block.getInsts()}
for round_index in range(args.antenna_rounds + 1):
    count = int(tcl(f"check_antennas -report_file {args.work}/antenna_{round_index}.rpt"))
    antenna_counts.append(count)
    print(f"eco_route: antenna check {round_index}, {count} violating nets")
    if count == 0 or round_index == args.antenna_rounds:
        break
    violating = [name for name in routed if int(tcl(f"check_antennas -net {{{name}}}")) > 0]
    gates = [iterm for name in violating for iterm in block.findNet(name).getITerms() if iterm.isInputSignal()]
    for inst in list(block.getInsts()):
        if inst.getMaster().getName() not in args.fill_cells:
            continue
        box = inst.getBBox()
        for iterm in gates:
            gate = iterm.getInst().getBBox()
            if (box.xMax() > gate.xMin() - 5000 and box.xMin() < gate.xMax() + 5000
                    and box.yMax() > gate.yMin() - gate.getDY() and box.yMin() < gate.yMax() + gate.getDY()):
                fill_removed.append(inst.getName())
                odb.dbInst_destroy(inst)
                break
    status = {}
    for inst in block.getInsts():
        status[inst.getName()] = inst.getPlacementStatus()
        if inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
    tcl(f"repair_antennas {args.diode} -iterations 1")
    for inst in block.getInsts():
        if inst.getName() in status and inst.getPlacementStatus() != status[inst.getName()]:
            inst.setPlacementStatus(status[inst.getName()])
    clear_access([inst for inst in block.getInsts() if inst.getName() not in status])
    tcl(route_command)
    if router.getNumDRVs() != 0:
        stop(f"{router.getNumDRVs()} violations left after detailed routing of antenna round {round_index + 1}")
if antenna_counts[-1] != 0:
    stop(f"{antenna_counts[-1]} nets still break the antenna rule after {args.antenna_rounds} rounds")
diodes = [inst for inst in block.getInsts() if inst.getName() not in before]
if any(inst.getMaster() != diode_master for inst in diodes):
    stop("antenna repair added cells other than diodes")
summary["antenna_violations"] = antenna_counts
summary["diodes_added"] = len(diodes)
summary["fill_removed"] = len(fill_removed)

# SPLICE
# Fill that gave way, moved cells and the diodes go into the database by name, then the listed nets'
# new wires.
for name in fill_removed:
    odb.dbInst_destroy(target_block.findInst(name))
for name, location in moves.items():
    if name in before:
        target_block.findInst(name).setLocation(*location)
for diode in diodes:
    copy = odb.dbInst_create(target_block, target.findMaster(args.diode), diode.getName())
    copy.setOrient(diode.getOrient())
    copy.setLocation(*diode.getLocation())
    copy.setPlacementStatus(diode.getPlacementStatus())
    for iterm in diode.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            if net.getName() not in changed:
                stop(f"diode {diode.getName()} sits on net {net.getName()}, which is not listed")
            copy.findITerm(iterm.getMTerm().getName()).connect(target_block.findNet(net.getName()))

length = 0
vias = 0
for name in routed:
    source = block.findNet(name)
    if source.getWire() is None:
        stop(f"net {name} has no wire after routing")
    net_length, net_vias = wires.measure(wires.decode(source))
    length += net_length
    vias += net_vias
    wires.encode(source, target_block.findNet(name))
summary["cells_moved_for_access"] = [
    [name, (abs(x - origins[name][0]) + abs(y - origins[name][1])) / block.getDbUnitsPerMicron()]
    for name, (x, y) in sorted(moves.items())]
summary["wire_length_um"] = length / target_block.getDbUnitsPerMicron()
summary["vias"] = vias
odb.write_db(target, args.out)
with open(os.path.join(args.work, "route.json"), "w") as handle:
    json.dump(summary, handle, indent=1)
print(f"eco_route: {len(routed)} nets routed, {summary['wire_length_um']:.1f} um, {vias} vias, "
      f"{len(diodes)} diodes, written to {args.out}")
