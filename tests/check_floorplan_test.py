#!/usr/bin/env python3
import os
import subprocess
import sys

results = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/ihp-sg13g2/btx/base"
placed = os.path.join(results, "3_place.odb")
floorplan = os.path.join(results, "2_1_floorplan.odb")
cases = "tests/cases/check_floorplan"
mutated = os.path.join(results, "check_floorplan_mutated.odb")


def check(placed_odb, config):
    run = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--placed", placed_odb,
                          "--floorplan", floorplan, "--config", config], capture_output=True, text=True)
    return run.returncode, run.stdout


passed = failed = 0


def expect(name, ok, output):
    global passed, failed
    print(f"{'PASS' if ok else 'FAIL'} {name}")
    if ok:
        passed += 1
    else:
        failed += 1
        print(output)


code, output = check(placed, "flow/config.mk")
expect("built floorplan passes", code == 0, output)

code, output = check(placed, os.path.join(cases, "bad_layers.mk"))
expect("TopMetal2 signal layer fails", code != 0 and "FAIL layers:MAX_ROUTING_LAYER" in output, output)

environment = dict(os.environ, GOOD_ODB=placed, BAD_ODB=mutated)
mutate = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(cases, "mutate.tcl")],
                        env=environment, capture_output=True, text=True)
expect("mutation written", mutate.returncode == 0 and os.path.exists(mutated), mutate.stdout + mutate.stderr)
code, output = check(mutated, "flow/config.mk")
for item in ("macros:bank_orientation", "halo:keep_out", "pins:sides", "outline:size"):
    expect(f"mutated database fails {item}", code != 0 and f"FAIL {item}" in output, output)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
