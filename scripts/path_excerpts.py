import argparse
import re
import sys
from pathlib import Path

# Path groups that sign-off must report in each mode and check. In shift the reset synchronizers
# pass the pins straight through, so reset recovery falls under the resets' max delay (path delay)
# and there is no asynchronous group. Max delays have no hold check, because their hold is false.
EXPECTED = {
    ("func", "setup"): ("clk_sample", "clk_fabric", "asynchronous", "path delay"),
    ("func", "hold"): ("clk_sample", "clk_fabric", "asynchronous"),
    ("shift", "setup"): ("clk_sample", "clk_fabric", "path delay"),
    ("shift", "hold"): ("clk_sample", "clk_fabric"),
}
LABELS = {
    ("asynchronous", "setup"): "asynchronous (reset recovery)",
    ("asynchronous", "hold"): "asynchronous (reset removal)",
    ("path delay", "setup"): "path delay (set_max_delay on resets and crossings)",
}
ROW = "{:<5} {:<5} {:<12} {:>10}  {}"


def fail(message):
    print(f"path excerpts: FAIL, {message}")
    sys.exit(1)


def read_paths(path):
    if not path.is_file():
        fail(f"{path} is missing")
    paths = []
    block = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Startpoint: "):
            if block is not None:
                fail(f"{path}:{number} starts a path before the last one reached its slack")
            block = [line]
        elif block is not None:
            block.append(line)
            if re.search(r"\bslack \((MET|VIOLATED)\)", line):
                paths.append(parse_path(block, path, number))
                block = None
        elif line.strip() and not re.match(r"^\[(WARNING|INFO) ", line):
            fail(f"{path}:{number} cannot be read: {line!r}")
    if block is not None:
        fail(f"{path} ends inside a path")
    return paths


def parse_path(block, path, number):
    fields = {}
    for line in block:
        found = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.+)$", line)
        if found:
            fields[found.group(1)] = found.group(2).strip()
    slack = re.match(r"^\s*(-?[0-9.]+)\s+slack \(", block[-1])
    if not slack or not {"Startpoint", "Endpoint", "Path Group"} <= set(fields):
        fail(f"the path that ends at {path}:{number} has no startpoint, endpoint, group or slack")
    return {
        "startpoint": fields["Startpoint"].split()[0],
        "endpoint": fields["Endpoint"].split()[0],
        "group": fields["Path Group"],
        "slack": float(slack.group(1)),
        "text": block,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-out", required=True)
    parser.add_argument("--slow-corner", required=True)
    parser.add_argument("--fast-corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    timing = Path(args.signoff_out) / "timing"
    corners = {"setup": args.slow_corner, "hold": args.fast_corner}
    sections = []
    summary = []
    for (mode, check), groups in EXPECTED.items():
        report = timing / mode / corners[check] / f"{check}.rpt"
        paths = read_paths(report)
        found = {path["group"] for path in paths}
        missing = [group for group in groups if group not in found]
        if missing:
            fail(f"{report} has no path in {', '.join(missing)}")
        ordered = list(groups) + sorted(found - set(groups))
        for group in ordered:
            worst = min((path for path in paths if path["group"] == group), key=lambda path: path["slack"])
            label = LABELS.get((group, check), group)
            title = f"{mode} mode, {check} at {corners[check]}, group {label}"
            sections.append("\n".join([title, "=" * len(title), "", *worst["text"], ""]))
            summary.append(ROW.format(mode, check, group, f"{worst['slack']:+.3f}",
                                      f"{worst['startpoint']} -> {worst['endpoint']}"))

    header = [f"Worst path of each group from {timing}, setup at {args.slow_corner} and hold at {args.fast_corner}.",
              "", ROW.format("mode", "check", "group", "slack (ns)", "startpoint -> endpoint"), *summary, "", ""]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(header) + "\n".join(sections))
    print("\n".join(summary))
    print(f"path excerpts: {args.out}, {len(summary)} paths")


if __name__ == "__main__":
    main()
