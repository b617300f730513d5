#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 8
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def run(command, log, cwd=None, timeout=1800):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    start = text.find("module btx")
    if start < 0:
        fail(f"{path} holds no module btx")
    body = text[start:text.find("endmodule", start)]
    loads = {}
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        name = name.strip()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in ASSIGN.findall(body):
        aliases.setdefault(source.strip(), []).append(target.strip())
    return instances, loads, aliases


def is_scan_flop(master, connections):
    return "SCD" in connections and ("Q" in connections or "Q_N" in connections)


# The next element of a chain from a net: the SCD pin that it feeds through repeaters, or a
# scan_out port. A net that feeds two such ends, or none, breaks the chain.
def successors(net, instances, loads, aliases, parity=0, seen=None):
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    match = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if match:
        found.append(("port", int(match.group(1)), parity))
    for target in aliases.get(net, []):
        found += successors(target, instances, loads, aliases, parity, seen)
    for name, pin in loads.get(net, []):
        master, connections = instances[name]
        if pin == "SCD" and is_scan_flop(master, connections):
            found.append(("flop", name, parity))
        elif pin == "A" and REPEATER.match(master):
            flip = 1 if master.startswith("sg13g2_inv") else 0
            for output in ("X", "Y"):
                if output in connections:
                    found += successors(connections[output], instances, loads, aliases, parity ^ flip, seen)
    return found


def trace(chain, instances, loads, aliases):
    net = f"scan_in[{chain}]"
    if net not in loads and net not in aliases:
        fail(f"scan_in[{chain}] drives nothing")
    flops = []
    parity = 0
    visited = set()
    while True:
        ends = successors(net, instances, loads, aliases)
        if len(ends) != 1:
            where = flops[-1] if flops else net
            fail(f"chain {chain} has {len(ends)} successors after {where}")
        kind, name, flip = ends[0]
        parity ^= flip
        if kind == "port":
            if name != chain:
                fail(f"chain {chain} ends at scan_out[{name}]")
            return flops, parity
        if name in visited:
            fail(f"chain {chain} loops at {name}")
        visited.add(name)
        flops.append(name)
        connections = instances[name][1]
        if "Q" in connections:
            net = connections["Q"]
        else:
            net = connections["Q_N"]
            parity ^= 1


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--clock-gate", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    inputs = [args.liberty, args.clock_gate, args.testbench] + args.sram_models + [args.odb or args.netlist]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # NETLIST FROM THE DATABASE
    if args.odb:
        netlist = work / "btx.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {Path(args.odb).resolve()}\nwrite_verilog {netlist}\n")
        run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], work / "write_netlist.log")
        if not netlist.is_file():
            fail("openroad wrote no netlist")
    else:
        netlist = Path(args.netlist).resolve()

    # CHAINS
    instances, loads, aliases = read_netlist(netlist)
    scan_flops = {name for name, (master, connections) in instances.items() if is_scan_flop(master, connections)}
    if not scan_flops:
        fail(f"{netlist} has no scan flop")
    lengths = []
    inversions = []
    on_chain = set()
    for chain in range(CHAINS):
        flops, parity = trace(chain, instances, loads, aliases)
        if not flops:
            fail(f"chain {chain} holds no flop")
        lengths.append(len(flops))
        inversions.append(parity)
        on_chain.update(flops)
        print(f"chain {chain}: {len(flops)} flops, from {flops[0]} to {flops[-1]}, inverted {parity}")
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}")

    # CELL MODELS
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {Path(args.liberty).resolve()}; "
         f"write_verilog -noattr {cells}"], work / "cells.log")
    models = [str(cells), str(Path(args.clock_gate).resolve())] + [str(Path(m).resolve()) for m in args.sram_models]

    # SIMULATION
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-DFUNCTIONAL", "--top-module", "scan_shift_tb", "-j", str(args.threads), "--threads", "1",
         "--Mdir", str(work / "obj"), "-o", "scan_shift_sim"] + models + [str(netlist), str(Path(args.testbench).resolve())],
        work / "build.log")
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+invert{chain}={inversions[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+seed={args.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    log = work / "simulate.log"
    run([str(work / "obj" / "scan_shift_sim")] + plusargs, log)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("chain ") or line.startswith("SCAN"):
            print(line)
    if "SCAN PASS" not in lines or "SCAN FAIL" in lines:
        fail(f"shift mismatch, see {log}")
    print("scan shift: PASS")


if __name__ == "__main__":
    main()
