import argparse
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from no_topmetal2 import topmetal2_layers  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--layer-map", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

work = Path(args.work).resolve()
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)


# LAYOUTS
# One strap on TopMetal1 passes, and the same strap on TopMetal2 must fail.
def strap_layout(path, layer_name):
    numbers = {"TopMetal1": None, "TopMetal2": min(topmetal2_layers(args.layer_map))}
    for line in Path(args.layer_map).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "TopMetal1" and fields[1].startswith("NET"):
            numbers["TopMetal1"] = int(fields[-2])
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("strap")
    top.shapes(layout.layer(numbers[layer_name], 0)).insert(kdb.Box(0, 0, 5000, 100000))
    layout.write(str(path))


good = work / "topmetal1_strap.gds"
bad = work / "topmetal2_strap.gds"
broken = work / "not_a_gds.gds"
strap_layout(good, "TopMetal1")
strap_layout(bad, "TopMetal2")
broken.write_text("not a layout\n")


def check(gds):
    run = subprocess.run(["make", "--no-print-directory", "no-topmetal2", f"GDS={gds}",
                          f"LAYER_MAP={args.layer_map}"], capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


failures = 0
for name, gds, should_pass, message in [("TopMetal1 strap", good, True, "PASS"),
                                        ("TopMetal2 strap", bad, False, "shapes on TopMetal2"),
                                        ("unreadable file", broken, False, "cannot read")]:
    code, output = check(gds)
    ok = (code == 0) == should_pass and message in output
    print(f"{'PASS' if ok else 'FAIL'} {name}")
    if not ok:
        print(output)
        failures += 1
print(f"test-no-topmetal2: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
