#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

work = Path(args.work).resolve()
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)

# NETLIST
good = work / "btx.v"
script = work / "write_netlist.tcl"
script.write_text(f"read_db {Path(args.odb).resolve()}\nwrite_verilog {good}\n")
subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], check=True, capture_output=True)

# MUTATION
# The first scan flop gets its scan enable tied low, so it loads D during shift. The chain still
# traces through its SCD pin, so only the simulation can see the fault.
text = good.read_text()
flop = re.search(r"^\s*sg13g2_sdfrbpq_\d+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
if not flop:
    print("test-scan-shift: FAIL, no scan flop in the netlist")
    sys.exit(1)
pins = flop.group(2)
mutated_pins, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", pins)
if count != 1:
    print("test-scan-shift: FAIL, the scan flop has no SCE pin")
    sys.exit(1)
bad = work / "btx_sce_tied_low.v"
bad.write_text(text[:flop.start(2)] + mutated_pins + text[flop.end(2):])
print(f"SCE tied low on {flop.group(1)}")

# CHECK
run = subprocess.run(["make", "--no-print-directory", "scan-shift", f"SCAN_NETLIST={bad}",
                      f"CHECKS_HOME={work}"], capture_output=True, text=True)
output = run.stdout + run.stderr
(work / "scan_shift.log").write_text(output)
if run.returncode != 0 and "shift mismatch" in output:
    print("\n".join(line for line in output.splitlines() if line.startswith("chain")))
    print("test-scan-shift: PASS, the tied scan enable failed the check")
    sys.exit(0)
print(output)
print("test-scan-shift: FAIL, the check did not report a shift mismatch")
sys.exit(1)
