"""Judges an eqcheck report: a pass needs every compare point compared and proved."""
import json
import re
import sys

report_file, reference, status, table = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4:]
faults = []

try:
    report = json.load(open(report_file))
except (OSError, ValueError) as error:
    print(f"equivalence: FAIL, no report ({error})")
    sys.exit(1)

points = {}
if table:
    for line in open(table[0]):
        port, name = line.split()
        points[port] = name


def field(*keys):
    value = report
    for key in keys:
        if not isinstance(value, (dict, list)) or (isinstance(value, dict) and key not in value):
            faults.append(f"the report has no {'.'.join(str(key) for key in keys)}")
            return None
        value = value[key]
    return value


# Verdict
verdict = field("verdict")
if status != 0 or verdict != "EQUIVALENT" or field("end") != "pass":
    faults.append(f"verdict {verdict} (exit {status}): {report.get('why', '')}")
if field("budget") is not None:
    faults.append(f"budget ran out: {report.get('budget')}")

# Compare points
# Every point that either design collects must be common to both, every point of the
# reference compared, and none left open, broken or skipped. The candidate counts its
# points bit by bit, so only the reference's count meets the number compared.
comparable = field("comparison", "compare_points_comparable")
compared = field("comparison", "compare_points_compared")
for design in field("designs") or []:
    role = design.get("role", "?")
    counts = design.get("compare_points", {})
    for key in ("collected", "common", "one_sided", "agreed_open", "open", "broken", "cell_mismatch", "skipped"):
        if key not in counts:
            faults.append(f"the report has no {key} points for the {role}")
    if counts.get("collected") != counts.get("common"):
        faults.append(f"{counts.get('collected')} points of the {role}, {counts.get('common')} common to both")
    if role == "golden" and counts.get("collected") != compared:
        faults.append(f"{counts.get('collected')} points of the reference, {compared} compared")
    for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch"):
        if counts.get(key):
            faults.append(f"{counts[key]} points of the {role} {key.replace('_', ' ')}")
    for reason, count in counts.get("skipped", {}).items():
        if count:
            faults.append(f"{count} points of the {role} skipped ({reason.replace('_', ' ')})")
if not compared or compared != comparable:
    faults.append(f"{compared} of {comparable} compare points compared")
differences = field("comparison", "differences_found")
if differences:
    faults.append(f"{differences} differences from the RTL")

# Listed registers
# Each is an output of both designs, so it is proved when every output bit of the
# reference is among the points compared.
output_bits = 0
text = open(reference).read()
module = text[: text.index("endmodule")]
for width in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?[^;]+;", module, re.M):
    output_bits += abs(int(width[0]) - int(width[1])) + 1 if width[0] else 1
outputs_compared = field("counted", "outputs_compared")
if outputs_compared != output_bits:
    faults.append(f"{outputs_compared} of the reference's {output_bits} output bits compared")
listed = set()
for item in report.get("comparison", {}).get("differences", []):
    listed.update((item.get("golden"), item.get("candidate")))
for port, name in points.items():
    if not re.search(rf"\b{port}\b", module):
        faults.append(f"{name}: no output {port} in the reference")
    elif port in listed:
        faults.append(f"{name}: differs from the RTL")

if faults:
    for fault in faults:
        print(f"equivalence: {fault}")
    print(f"equivalence: FAIL, {len(faults)} faults")
    sys.exit(1)
for port, name in points.items():
    print(f"equivalence: {name} proved ({port})")
box_pins = field("counted", "box_pins_compared")
seconds = field("resources", "wall_s")
among = f", the {len(points)} listed registers among them" if points else ""
print(f"equivalence: PASS, {compared} of {comparable} compare points proved ({outputs_compared} outputs,"
      f" {box_pins} macro pins){among}, in {seconds:.0f} s")
