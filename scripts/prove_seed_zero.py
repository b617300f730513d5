#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

# SEED ZERO PROOF
# The descriptor queue's seed step holds seed_zero_q beside seed_q, both written in the same branch
# of one always_ff, and the setup step reads the flag where it read seed_q == 0. The script takes
# the seed step's assignments from the RTL as written, wraps them in a module whose inputs are the
# registers they read, and has Yosys prove for every input that the flag equals a zero sum.
WIRES = ["seed_sum", "seed_half", "seed_carry", "seed_zero"]
OPERANDS = {"rate": 32, "work_hi_q": 33, "work_lo_q": 23}

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

text = Path(args.rtl).read_text()
statements = []
for wire in WIRES:
    found = re.findall(rf"^\s*assign\s+{wire}\s*=\s*([^;]+);", text, re.MULTILINE)
    if len(found) != 1:
        print(f"seed zero proof: FAIL, {len(found)} assignments of {wire} in {args.rtl}")
        sys.exit(2)
    statements.append(f"  assign {wire} = {found[0].strip()};")
uses = re.findall(r"^\s*assign\s+numerator_top\s*=\s*([^;]+);", text, re.MULTILINE)
if uses != ["seed_zero_q ? length_span : length_span - 17'd1"]:
    print(f"seed zero proof: FAIL, numerator_top is not taken from seed_zero_q in {args.rtl}")
    sys.exit(2)
if not re.search(r"seed_q\s*<=\s*seed_sum;\s*\n\s*seed_zero_q\s*<=\s*seed_zero;", text):
    print(f"seed zero proof: FAIL, seed_q and seed_zero_q are not written together in {args.rtl}")
    sys.exit(2)

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
inputs = "\n".join(f"  input  logic [{width - 1}:0] {name}," for name, width in OPERANDS.items())
harness = f"""module seed_zero_proof (
{inputs}
  output logic holds
);
  logic [31:0] seed_sum;
  logic [31:0] seed_half;
  logic [31:0] seed_carry;
  logic        seed_zero;

{chr(10).join(statements)}
  assign holds = seed_zero == (seed_sum == 32'd0);
endmodule
"""
(work / "seed_zero_proof.sv").write_text(harness)
script = f"read_slang {work / 'seed_zero_proof.sv'}; hierarchy -top seed_zero_proof; proc; flatten; opt; " \
         f"sat -prove holds 1 -verify -show-inputs"
result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script],
                        capture_output=True, text=True)
log = (work / "yosys.log").read_text() if (work / "yosys.log").exists() else ""
if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
    print(f"seed zero proof: PASS, the seed zero flag equals a zero seed sum for every operand ({work / 'yosys.log'})")
    sys.exit(0)
if "SAT proof finished - model found: FAIL!" in log:
    print(f"seed zero proof: FAIL, a counterexample is in {work / 'yosys.log'}")
else:
    print(f"seed zero proof: FAIL, Yosys did not finish the proof (exit {result.returncode}): {result.stderr.strip()[-300:]}")
sys.exit(1)
