"""The registers that sign-off's RTL check left to random cycles (its points.txt) against the committed list."""
import sys

committed_path, points_path = sys.argv[1:3]


def fail(text):
    print(f"random points: FAIL, {text}")
    sys.exit(1)


try:
    committed_lines = open(committed_path).read().splitlines()
    points_lines = open(points_path).read().splitlines()
except OSError as error:
    fail(f"cannot read {error.filename}")

committed = [line.split("#")[0].strip() for line in committed_lines]
committed = [name for name in committed if name]
if not committed:
    fail(f"no registers in {committed_path}")

# Each line of sign-off's list is 'undecided registers NAME'
listed = []
for number, line in enumerate(points_lines, 1):
    if not line.strip():
        continue
    words = line.split()
    if len(words) != 3 or words[:2] != ["undecided", "registers"]:
        fail(f"unparsed line {number} of {points_path}: {line.strip()}")
    listed.append(words[2])
if not listed:
    fail(f"no registers in {points_path}")

missing = sorted(set(committed) - set(listed))
extra = sorted(set(listed) - set(committed))
for name in missing:
    print(f"random points: {name} is in {committed_path}, not in sign-off's list")
for name in extra:
    print(f"random points: {name} is in sign-off's list, not in {committed_path}")
if missing or extra:
    fail(f"{points_path} differs from {committed_path} ({len(missing)} missing, {len(extra)} new)")
print(f"random points: the {len(listed)} registers of {points_path} are those of {committed_path}")
