import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"held wires: FAIL, {path} is missing")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"held wires: FAIL, {path} cannot be read")
    return database.getChip().getBlock()


before = load(args.before)
after = load(args.after)
with open(args.nets) as handle:
    changed = {line.strip() for line in handle if line.strip()}
if not changed:
    sys.exit(f"held wires: FAIL, {args.nets} names no net")

# COMPARISON
misses = []
compared = 0
special = 0
before_names = set()
for net in before.getNets():
    name = net.getName()
    before_names.add(name)
    if name in changed:
        continue
    other = after.findNet(name)
    if other is None:
        misses.append(f"net {name}: not in the ECO database")
        continue
    if net.isSpecial() != other.isSpecial():
        misses.append(f"net {name}: special {net.isSpecial()} before, {other.isSpecial()} after")
        continue
    if net.isSpecial():
        if wires.special_shapes(net) != wires.special_shapes(other):
            misses.append(f"net {name}: special wiring changed")
        special += 1
        continue
    old = wires.decode(net)
    new = wires.decode(other)
    if old != new:
        index = next((i for i, pair in enumerate(zip(old, new)) if pair[0] != pair[1]), min(len(old), len(new)))
        misses.append(f"net {name}: wire changed at element {index} of {len(old)}, "
                      f"{old[index] if index < len(old) else 'end'} before, "
                      f"{new[index] if index < len(new) else 'end'} after")
    compared += 1
for net in after.getNets():
    if net.getName() not in before_names and net.getName() not in changed:
        misses.append(f"net {net.getName()}: new and not listed")

# REPORT
lines = [f"before {args.before}", f"after {args.after}", f"listed nets {len(changed)}, not compared"]
lines += [f"miss: {miss}" for miss in misses]
verdict = "FAIL" if misses else "PASS"
lines.append(f"held wires: {verdict}, {compared} signal and {special} special nets compared, {len(misses)} changed")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in lines[3:][-21:]:
    print(line)
sys.exit(1 if misses else 0)
