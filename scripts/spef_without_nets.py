"""Copy of a SPEF file without the nets of a list, one name a line, as the layout names them.

Both sides are compared without their escapes, since the layout keeps the backslashes
of a bracketed name that the extraction writes in its own way."""
import sys

spef_path, nets_path, output_path = sys.argv[1:4]


def fail(text):
    print(f"spef: FAIL, {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


wanted = {plain(line.strip()) for line in open(nets_path) if line.strip()}
codes = {}
dropped = set()
skipping = False
seen_net = False
with open(spef_path) as spef, open(output_path, "w") as output:
    section = ""
    for line in spef:
        words = line.split()
        if words and words[0].startswith("*") and not words[0][1:].isdigit():
            section = words[0]
        if section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
            if plain(words[1]) in wanted:
                codes[words[0]] = plain(words[1])
        elif words and words[0] == "*D_NET":
            if len(words) != 3:
                fail(f"unparsed net line in {spef_path}: {line.strip()}")
            seen_net = True
            name = codes.get(words[1], plain(words[1]))
            skipping = name in wanted
            if skipping:
                dropped.add(name)
        if not skipping:
            output.write(line)
        if skipping and words and words[0] == "*END":
            skipping = False

if not seen_net:
    fail(f"no nets in {spef_path}")
missing = sorted(wanted - dropped)
if missing:
    fail(f"{len(missing)} nets of {nets_path} are not in {spef_path}, the first {missing[0]}")
print(f"spef: {len(dropped)} nets of {nets_path} left out of {output_path}")
