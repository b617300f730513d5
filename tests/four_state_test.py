#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

work = Path(args.work).resolve()
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)

# COPY
design_path = Path(args.design).resolve()
design = json.loads(design_path.read_text())
for name in design["files"] + (design.get("inc") or []):
    target = work / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(design_path.parent / name, target)
(work / "design.json").write_text(json.dumps(design, indent=2))

# MUTATION
# The interrupt register loses its reset, so irq stays unknown until the fabric clock has run
# for the reset synchronizer's stages after release.
regs = work / "rtl" / "btx_ahb_regs.sv"
text = regs.read_text()
line = "      irq_q <= 1'b0;\n"
if text.count(line) != 1:
    print("test-four-state: FAIL, the reset of irq_q is not where the mutation expects it")
    sys.exit(1)
regs.write_text(text.replace(line, ""))

# CHECK
run = subprocess.run(["make", "--no-print-directory", "four-state", f"DESIGN={work / 'design.json'}",
                      f"CHECKS_HOME={work}"], capture_output=True, text=True)
output = run.stdout + run.stderr
(work / "four_state.log").write_text(output)
if run.returncode != 0 and "unknown after reset" in output:
    print("\n".join(line for line in output.splitlines() if line.startswith("cycle") or line.startswith("outputs")))
    print("test-four-state: PASS, the lost reset of irq failed the check")
    sys.exit(0)
print(output)
print("test-four-state: FAIL, the check did not report an unknown output")
sys.exit(1)
