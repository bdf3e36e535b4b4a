"""Registers of a list made outputs point_N of the reference and the netlist, for eqcheck."""
import re
import sys

points_file, reference, netlist, table = sys.argv[1:5]


def fail(text):
    print(f"equivalence: FAIL, {text}")
    sys.exit(1)


names = [line.split("#")[0].strip() for line in open(points_file)]
names = [name for name in names if name]
if not names:
    fail(f"no registers in {points_file}")


def declared(text, name, bus):
    width = r"\[\d+:\d+\]\s*" if bus else ""
    return re.search(r"\bwire\s+" + width + re.escape("\\" + name) + r" ;", text)


# Drivers
# The reference keeps each register as a word, so a bit is selected from it. The netlist
# has one net for each register bit, named after the flop.
reference_text = open(reference).read()
netlist_text = open(netlist).read()
reference_drivers = []
netlist_drivers = []
for name in names:
    word = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if declared(reference_text, name, False):
        reference_drivers.append(f"\\{name} ")
    elif word and declared(reference_text, word.group(1), True):
        reference_drivers.append(f"\\{word.group(1)} [{word.group(2)}]")
    else:
        fail(f"no register {name} in the reference")
    if not declared(netlist_text, name, False):
        fail(f"no register {name} in the netlist")
    netlist_drivers.append(f"\\{name} ")


# Ports
# The outputs are declared after the port list, and driven before endmodule, since the
# tool refuses a name used before its declaration.
def add_outputs(path, text, drivers):
    header = re.search(r"\bmodule\s+sussex_dmc\s*\(", text)
    if not header:
        fail(f"no module sussex_dmc in {path}")
    ports = "".join(f"point_{index}, " for index in range(len(drivers)))
    text = text[: header.end()] + ports + text[header.end() :]
    header_end = text.index(";", header.end()) + 1
    module_end = text.index("endmodule", header_end)
    outputs = "".join(f"\n  output point_{index};" for index in range(len(drivers)))
    assigns = "".join(f"  assign point_{index} = {driver};\n" for index, driver in enumerate(drivers))
    text = text[:header_end] + outputs + text[header_end:module_end] + assigns + text[module_end:]
    with open(path, "w") as output:
        output.write(text)


add_outputs(reference, reference_text, reference_drivers)
add_outputs(netlist, netlist_text, netlist_drivers)
with open(table, "w") as output:
    for index, name in enumerate(names):
        output.write(f"point_{index} {name}\n")
print(f"equivalence: {len(names)} registers of {points_file} made outputs of both designs")
