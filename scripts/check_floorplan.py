#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

UTILIZATION = (0.52, 0.56)
DIE_UM = (1802.10, 1441.68)        # fixed at RTL freeze
HALO_UM = 20.0
BANK_CHANNEL_UM = 80.0
CORNER_UM = 100.0
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
BANK_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
DESC_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SCAN_CHAINS = 8
SAMPLE_CHAINS = 7

# Pin sides from the requirements' pin placement: (pattern, edge, extra condition)
PIN_SIDES = [
    (r"clk_(sample|fabric)$", ("west", "south"), "corner"),
    (r"rst_(sample|fabric)_n$", ("west",), "south_end"),
    (r"(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$", ("west",), "south_end"),
    (r"tref_", ("west",), None),
    (r"sym_", ("north",), "over_banks"),
    (r"dac_", ("south",), "west_half"),
    (r"(ahb_|irq$)", ("east",), None),
]

failures = []


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def check_layers(settings, config_path):
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        value = settings.get(key)
        report(value in SIGNAL_LAYERS, f"layers:{key}", f"{value} in {config_path}")
    fastroute = settings.get("FASTROUTE_TCL")
    if not fastroute or not os.path.exists(fastroute):
        report(False, "layers:fastroute", f"FASTROUTE_TCL {fastroute} not found")
        return
    ranges = []
    with open(fastroute) as handle:
        for line in handle:
            ranges += re.findall(r"-(?:signal|clock)\s+(\S+)-(\S+)", line.split("#")[0])
    bad = [f"{low}-{high}" for low, high in ranges if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS]
    report(bool(ranges) and not bad, "layers:fastroute", f"routing ranges {ranges} in {fastroute}")


def main_in_openroad(args):
    import odb

    settings = read_config(args.config)
    check_layers(settings, args.config)

    # FLOORPLAN STAGE
    db = odb.dbDatabase.create()
    odb.read_db(db, args.floorplan)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = area / (core.dx() * core.dy())
    report(UTILIZATION[0] <= utilization <= UTILIZATION[1], "utilization",
           f"{utilization:.1%} at floorplan ({os.path.basename(args.floorplan)}), target 54% +-2")
    regions = list(block.getRegions())
    members = sum(len(list(group.getInsts())) for region in regions for group in region.getGroups())
    report(len(regions) == 1 and members >= 100, "channel:region",
           f"{len(regions)} region with {members} cells at floorplan")

    halo = round(HALO_UM * dbu)

    # PLACED DESIGN
    db = odb.dbDatabase.create()
    odb.read_db(db, args.placed)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()

    def um(value):
        return value / dbu

    report((die.dx(), die.dy()) == tuple(round(side * dbu) for side in DIE_UM), "outline:size",
           f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, frozen at {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f} um")
    report(4 * die.dx() == 5 * die.dy(), "outline:ratio",
           f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, {die.dx() / die.dy():.6f}:1")
    margins = (core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax())
    report(len(set(margins)) == 1, "outline:margins", "west, south, east, north " + ", ".join(f"{um(m):.3f}" for m in margins))

    # MACROS
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    banks = sorted((inst for inst in macros if inst.getMaster().getName() == BANK_MASTER),
                   key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    descs = [inst for inst in macros if inst.getMaster().getName() == DESC_MASTER]
    report(len(banks) == 4 and len(descs) == 1 and len(macros) == 5, "macros:count",
           f"{len(banks)} symbol banks, {len(descs)} descriptor SRAM, {len(macros)} macros")
    if len(banks) == 4:
        bottom, top = banks[:2], banks[2:]
        orients = [inst.getOrient() for inst in banks]
        report(all(inst.getOrient() == "MX" for inst in bottom) and all(inst.getOrient() == "R0" for inst in top),
               "macros:bank_orientation", f"bottom row {orients[:2]}, top row {orients[2:]}")
        report(all(inst.getBBox().yMax() == core.yMax() for inst in top), "macros:bank_north_edge",
               "top row flush with the core's north edge")
        block_x0 = min(inst.getBBox().xMin() for inst in banks)
        block_x1 = max(inst.getBBox().xMax() for inst in banks)
        offset = um((block_x0 + block_x1) / 2 - (core.xMin() + core.xMax()) / 2)
        report(abs(offset) <= 1.0, "macros:bank_centred", f"block centre {offset:+.2f} um from the core centre")
        channel = um(min(inst.getBBox().yMin() for inst in top) - max(inst.getBBox().yMax() for inst in bottom))
        report(channel >= BANK_CHANNEL_UM, "channel:height", f"{channel:.2f} um between the bank rows, at least {BANK_CHANNEL_UM}")
        channel_box = (block_x0, max(inst.getBBox().yMax() for inst in bottom),
                       block_x1, min(inst.getBBox().yMin() for inst in top))
        blocked = [blockage for blockage in block.getBlockages() if overlap(rect(blockage.getBBox()), channel_box)]
        report(not blocked, "channel:no_blockage", f"{len(blocked)} placement blockages in the bank channel")
        registers = bank_registers(banks)
        inner = (channel_box[0] - halo, channel_box[1] + halo, channel_box[2] + halo, channel_box[3] - halo)
        outside = [inst.getName() for inst in registers if not contains(inner, rect(inst.getBBox()))]
        report(len(registers) >= 100 and not outside, "channel:registers",
               f"{len(registers) - len(outside)} of {len(registers)} registers at the bank pins inside the channel"
               + (f", first outside {outside[0]}" if outside else ""))
    if len(descs) == 1:
        desc = descs[0]
        box = desc.getBBox()
        report(desc.getOrient() == "MX" and box.yMin() == core.yMin() and box.xMax() == core.xMax(),
               "macros:descriptor", f"{desc.getOrient()}, south gap {um(box.yMin() - core.yMin()):.2f} um, "
               f"east gap {um(core.xMax() - box.xMax()):.2f} um")

    # HALOS AND KEEP-OUTS
    halo = round(HALO_UM * dbu)
    short = [inst.getName() for inst in macros if inst.getHalo() is None or min(
        inst.getHalo().xMin(), inst.getHalo().yMin(), inst.getHalo().xMax(), inst.getHalo().yMax()) < halo]
    report(not short, "halo:set", f"{len(macros) - len(short)} of {len(macros)} macros carry a {HALO_UM} um halo")
    keep_outs = []
    for inst in macros:
        box = rect(inst.getBBox())
        keep_outs.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = rect(inst.getBBox())
        for keep_out in keep_outs:
            if overlap(keep_out, box):
                intruders.append(inst.getName())
                break
    report(not intruders, "halo:keep_out", f"{len(intruders)} cells inside a macro halo"
           + (f", first {intruders[0]}" if intruders else ""))

    # PIN SIDES
    bank_x = (min(b.getBBox().xMin() for b in banks), max(b.getBBox().xMax() for b in banks)) if banks else (0, 0)
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} has no pin")
            continue
        box = boxes[0]
        edges = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                 "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
        edge = next((side for side, touches in edges.items() if touches), "inside")
        rule = next((rule for rule in PIN_SIDES if re.match(rule[0], name)), None)
        if rule is None:
            misplaced.append(f"{name} has no rule")
            continue
        _, sides, extra = rule
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        ok = edge in sides
        if extra == "corner":
            ok = ok and um(x - die.xMin()) + um(y - die.yMin()) <= CORNER_UM
        elif extra == "south_end":
            ok = ok and y - die.yMin() <= 0.25 * die.dy()
        elif extra == "over_banks":
            ok = ok and bank_x[0] <= x <= bank_x[1]
        elif extra == "west_half":
            ok = ok and x - die.xMin() <= die.dx() / 2
        if not ok:
            misplaced.append(f"{name} on {edge} at ({um(x):.1f}, {um(y):.1f})")
    report(not misplaced, "pins:sides", f"{len(misplaced)} ports off their side" + (f": {misplaced[:5]}" if misplaced else ""))
    high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer().getName() not in SIGNAL_LAYERS]
    report(not high_pins, "layers:pins", f"{len(high_pins)} signal pins above Metal5")
    top_metal2 = [net.getName() for net in block.getNets() for swire in net.getSWires() for box in swire.getWires()
                  if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal2"]
    report(not top_metal2, "layers:topmetal2", f"{len(top_metal2)} supply shapes on TopMetal2")
    high_wires = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                high_wires.append(net.getName())
                break
    report(not high_wires, "layers:wires", f"{len(high_wires)} signal nets routed above Metal5")

    # SCAN
    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("sg13g2_slgcp")]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdfrbp")]
    plain = sorted({inst.getMaster().getName() for inst in flops if inst not in scan})
    report(bool(scan) and len(scan) == len(flops), "scan:flops", f"{len(scan)} of {len(flops)} flops are scan flops"
           + (f", others {plain}" if plain else ""))
    check_chains(block, scan)

    if failures:
        print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}")
        return 1
    print("check_floorplan: all passed")
    return 0


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_repeater(inst):
    return re.match(r"sg13g2_(buf|inv)_", inst.getMaster().getName()) is not None


def buffered_loads(net):
    """Input pins and ports that a net reaches through buffers."""
    loads, ports, nets = [], list(net.getBTerms()), [net]
    while nets:
        for iterm in nets.pop().getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("sg13g2_buf_"):
                output = next(pin for pin in inst.getITerms() if pin.isOutputSignal()).getNet()
                if output is not None:
                    nets.append(output)
                    ports += list(output.getBTerms())
            else:
                loads.append(iterm)
    return loads, ports


def bank_registers(banks):
    """Flops that capture read data or drive the banks' inputs, through buffers and one gate."""
    found = {}
    for bank in banks:
        for iterm in bank.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or iterm.getMTerm().getName() == "A_CLK":
                continue
            if iterm.isOutputSignal():
                loads, _ = buffered_loads(net)
                for load in loads:
                    if load.getInst().getMaster().isSequential() and load.getMTerm().getName() == "D":
                        found[load.getInst().getName()] = load.getInst()
                continue
            stack = [(net, 1)]
            while stack:
                net, gates = stack.pop()
                driver = driver_of(net)
                if driver is None:
                    continue
                inst = driver.getInst()
                if inst.getMaster().isSequential() and not inst.getMaster().isBlock():
                    found[inst.getName()] = inst
                    continue
                if inst.getMaster().isBlock() or (not is_repeater(inst) and gates == 0):
                    continue
                for pin in inst.getITerms():
                    if pin.isInputSignal() and pin.getNet() is not None:
                        stack.append((pin.getNet(), gates if is_repeater(inst) else gates - 1))
    return list(found.values())


def clock_port(net):
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if is_repeater(inst):
            net = inst.findITerm("A").getNet()
        elif "lgcp" in inst.getMaster().getName():
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def fan_in(net):
    """Flops, ports and tie cells in the fan-in of a data pin, through four levels of logic at most."""
    found, frontier = [], [net]
    for _ in range(4):
        following = []
        for net in frontier:
            if net is None:
                continue
            driver = driver_of(net)
            if driver is None:
                if net.getBTerms():
                    found.append("port")
                continue
            inst = driver.getInst()
            if inst.getMaster().isSequential() or inst.getMaster().getName().startswith("sg13g2_tie"):
                found.append(inst)
                continue
            following += [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal()]
        frontier = following
    return found


def single_successor(inst):
    """True when the flop feeds one flop and nothing else but scan, directly or through up to two
    gates that feed nothing else: a synchronizer stage."""
    net = inst.findITerm("Q").getNet()
    for _ in range(3):
        loads, _ = buffered_loads(net)
        loads = [iterm for iterm in loads if iterm.getMTerm().getName() != "SCD"]
        if len(loads) != 1:
            return False
        cell = loads[0].getInst()
        if cell.getMaster().isSequential():
            return loads[0].getMTerm().getName() == "D"
        net = next((pin.getNet() for pin in cell.getITerms() if pin.isOutputSignal()), None)
        if net is None:
            return False
    return False


def check_chains(block, scan):
    domains = {inst.getName(): clock_port(inst.findITerm("CLK").getNet()) for inst in scan}
    chained = set()
    for index in range(SCAN_CHAINS):
        expected = "clk_sample" if index < SAMPLE_CHAINS else "clk_fabric"
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            report(False, f"scan:chain{index}", "scan ports missing")
            continue
        net = scan_in.getNet()
        chain = []
        problem = None
        while True:
            loads, ports = buffered_loads(net)
            if scan_out in ports:
                break
            shift = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
            if len(shift) != 1:
                problem = f"{len(shift)} scan inputs after {chain[-1].getName() if chain else scan_in.getName()}"
                break
            inst = shift[0].getInst()
            if inst.getName() in chained or len(chain) > len(scan):
                problem = f"{inst.getName()} reached twice"
                break
            chain.append(inst)
            chained.add(inst.getName())
            net = inst.findITerm("Q").getNet()
            if net is None:
                problem = f"{inst.getName()} has no Q net"
                break
        if problem is None and not chain:
            problem = "no flops"
        if problem is None:
            mixed = [inst.getName() for inst in chain if domains.get(inst.getName()) != expected]
            if mixed:
                problem = f"{len(mixed)} flops not on {expected}, first {mixed[0]}"
        if problem is None:
            last = chain[-1]
            sources = [domains.get(source.getName()) for source in fan_in(last.findITerm("D").getNet())
                       if source != "port"]
            sources = [domain for domain in sources if domain is not None]
            if not sources or any(domain != expected for domain in sources) or single_successor(last):
                problem = f"ends on {last.getName()}, which takes another domain's data or feeds a single flop as a synchronizer stage does"
        report(problem is None, f"scan:chain{index}",
               problem or f"{len(chain)} flops on {expected}, {chain[0].getName()} to {chain[-1].getName()}")
    report(len(chained) == len(scan), "scan:coverage", f"{len(chained)} of {len(scan)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="placed database (3_place.odb or 3_3_place_gp.odb)")
    parser.add_argument("--floorplan", required=True, help="floorplan database, for the starting utilization")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()
    try:
        import odb  # noqa: F401
    except ImportError:
        for path in (args.placed, args.floorplan, args.config):
            if not os.path.exists(path):
                print(f"FAIL input: {path} not found")
                return 1
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]]
        return subprocess.run(command).returncode
    return main_in_openroad(args)


if __name__ == "__main__":
    sys.exit(main())
