#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"four state: FAIL, {message}")
    sys.exit(1)


def run(command, log, timeout=600):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--root", help="folder that the design's file names count from (default: the design's)")
    parser.add_argument("--sram-models", nargs="+", required=True)
    parser.add_argument("--cell-liberty", nargs="+", required=True, help="Liberty of the kit cells and macros in the RTL")
    parser.add_argument("--clock-gate", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.design).read_text())
        root = Path(args.root or Path(args.design).parent)
        sources = [root / name for name in design["files"]]
        includes = [root / name for name in design.get("inc") or []]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {args.design}: {error}")
    others = args.sram_models + args.cell_liberty + [args.clock_gate, args.testbench]
    for path in sources + [Path(p) for p in others]:
        if not path.is_file():
            fail(f"cannot read {path}")

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # BUILD
    # Icarus reads the RTL itself where it can. Where it cannot elaborate the RTL's generate
    # arrays, slang elaborates it and proc turns processes into plain Verilog without optimization.
    # An if on an unknown condition then becomes a multiplexer, which passes the unknown on.
    simulation = work / "four_state.vvp"
    models = args.sram_models + [args.clock_gate, args.testbench]
    icarus = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(simulation)]
    direct = icarus + [f"-I{path}" for path in includes] + [str(path) for path in sources] + models
    with open(work / "build_direct.log", "w") as out:
        try:
            result = subprocess.run(direct, stdout=out, stderr=subprocess.STDOUT, timeout=600)
        except (FileNotFoundError, subprocess.TimeoutExpired) as error:
            fail(f"iverilog could not run: {error}")
    if result.returncode == 0:
        print("RTL read by Icarus")
    else:
        print(f"Icarus cannot elaborate the RTL (see {work / 'build_direct.log'}), so slang elaborates it")
        elaborated = work / "btx_elaborated.v"
        script = ["read_liberty -lib " + " ".join(str(Path(p).resolve()) for p in args.cell_liberty)]
        script.append("read_slang " + " ".join(f"-I {path.resolve()}" for path in includes) + " "
                      + " ".join(str(path.resolve()) for path in sources) + f" --top {design['top']}")
        script += ["proc", "opt_clean", f"write_verilog -noattr {elaborated}"]
        run(["yosys", "-q", "-p", "; ".join(script)], work / "elaborate.log")
        run(icarus + [str(elaborated)] + models, work / "build.log")

    # RUN
    log = work / "simulate.log"
    run(["vvp", "-n", str(simulation)], log)
    lines = log.read_text().splitlines()
    for line in lines:
        print(line)
    if "FOUR STATE PASS" not in lines or "FOUR STATE FAIL" in lines:
        fail(f"an output is unknown after reset, see {log}")
    print("four state: PASS")


if __name__ == "__main__":
    main()
