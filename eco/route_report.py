import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True)
parser.add_argument("--route-log", required=True)
parser.add_argument("--summary", required=True)
parser.add_argument("--fill-log", required=True)
parser.add_argument("--held", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco-route report: {message}")


with open(args.summary) as handle:
    summary = json.load(handle)

# ROUTER ITERATIONS
# Each detailed_route call starts a new list, the first for the changed nets and one for each
# antenna round.
runs = []
with open(args.route_log) as handle:
    for line in handle:
        if "Start detail routing." in line:
            runs.append([])
        match = re.match(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.", line)
        if match:
            if not runs:
                fail(f"{args.route_log} reports violations before any detailed routing")
            runs[-1].append(int(match.group(1)))
if not runs or any(not run for run in runs):
    fail(f"{args.route_log} has no router iterations for {len(runs)} routing runs")
if len(runs) != len(summary["antenna_violations"]):
    fail(f"{len(runs)} routing runs in {args.route_log}, {len(summary['antenna_violations'])} antenna checks")

with open(args.fill_log) as handle:
    fill = [re.match(r"eco_fill: fill cells (\d+) before, (\d+) added, (\d+) after", line) for line in handle]
fill = [match for match in fill if match]
if len(fill) != 1:
    fail(f"{args.fill_log} has {len(fill)} fill lines")
fill_before, fill_added, fill_after = (int(value) for value in fill[0].groups())

held = []
for path in args.held:
    with open(path) as handle:
        lines = handle.read().splitlines()
    verdict = [line for line in lines if line.startswith("held wires: ")]
    before = [line[len("before "):] for line in lines if line.startswith("before ")]
    if len(verdict) != 1 or len(before) != 1:
        fail(f"{path} has no verdict line")
    held.append((before[0], verdict[0][len("held wires: "):]))

# REPORT
moved = summary["cells_moved_for_access"]
rows = [
    ("placed database", args.placed),
    ("nets listed", summary["nets_listed"]),
    ("nets routed", summary["nets_routed"]),
    ("old wires removed", summary["old_wires_removed"]),
    ("nets held", summary["nets_held"]),
    ("wire length of routed nets", f"{summary['wire_length_um']:.1f} um"),
    ("vias of routed nets", summary["vias"]),
    ("cells moved for pin access", len(moved)),
]
rows += [(f"  {name}", f"{distance:.2f} um") for name, distance in moved]
for index, run in enumerate(runs):
    label = "router violations" if index == 0 else f"router violations, antenna round {index}"
    rows.append((label, " ".join(str(count) for count in run)))
rows += [
    ("antenna violations before", summary["antenna_violations"][0]),
    ("antenna violations after", summary["antenna_violations"][-1]),
    ("diodes added", summary["diodes_added"]),
    ("fill cells in the start database", summary["fill_in_start"]),
    ("fill cells in the placed database", summary["fill_in_placed"]),
    ("fill cells removed for routing", summary["fill_removed"]),
    ("fill cells added", fill_added),
    ("fill cells after", fill_after),
]
if fill_before != summary["fill_in_placed"] - summary["fill_removed"]:
    fail(f"fill before refill {fill_before}, expected {summary['fill_in_placed'] - summary['fill_removed']}")
rows += [(f"held wires against {path}", verdict) for path, verdict in held]
width = max(len(label) for label, _ in rows)
text = "\n".join(f"{label:<{width}}  {value}" for label, value in rows) + "\n"
with open(args.out, "w") as handle:
    handle.write(text)
print(text, end="")
