import json
import sys

# The 128 MHz grade's design file differs from the 115.2 MHz grade's only in the sample clock's
# period and target and in the flow's functional SDC.
base_path, grade_path = sys.argv[1], sys.argv[2]
with open(base_path) as handle:
    base = json.load(handle)
with open(grade_path) as handle:
    grade = json.load(handle)

differences = []
for key in sorted(set(base) | set(grade)):
    if key in ("clocks", "flow"):
        continue
    if base.get(key) != grade.get(key):
        differences.append(f"{key} differs")
base_clocks = {clock["port"]: clock for clock in base.get("clocks", [])}
grade_clocks = {clock["port"]: clock for clock in grade.get("clocks", [])}
if set(base_clocks) != set(grade_clocks):
    differences.append("the clock ports differ")
for port in sorted(set(base_clocks) & set(grade_clocks)):
    if port != "clk_sample" and base_clocks[port] != grade_clocks[port]:
        differences.append(f"clock {port} differs")
base_flow = dict(base.get("flow", {}), sdc=None)
grade_flow = dict(grade.get("flow", {}), sdc=None)
if base_flow != grade_flow:
    differences.append("flow settings other than the SDC differ")

for difference in differences:
    print(f"miss: {difference} between {base_path} and {grade_path}")
if differences:
    print(f"compare designs: FAIL, {len(differences)} differences beyond the sample clock and the functional SDC")
    sys.exit(1)
period = grade_clocks["clk_sample"]["period_ns"]
print(f"compare designs: PASS, {grade_path} differs from {base_path} only in clk_sample ({period} ns) and the flow's SDC")
