"""Nets that the extraction leaves in parts, and their routes written again from the driver."""
import argparse
import re
import sys


class Failure(Exception):
    pass


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror.lower()}")


def plain(name):
    return name.replace("\\", "")


# SPEF
SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SPEF_SECTIONS = {"*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*CONN", "*CAP", "*RES", "*INDUC"}
NUMBER = re.compile(r"^-?[0-9.]+([eE][-+]?[0-9]+)?$")


def find(parents, node):
    root = node
    while parents.setdefault(root, root) != root:
        root = parents[root]
    while parents[node] != root:
        parents[node], node = root, parents[node]
    return root


def spef_parts(path):
    """Each D_NET's name, its *CONN pins and the number of parts its *RES section leaves them in."""
    names = {}
    nets = []
    section = ""
    net = None
    with open_input(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            where = f"{path} line {number}"
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key in SPEF_HEADER and net is None:
                continue
            if key in SPEF_SECTIONS:
                if len(words) != 1:
                    raise Failure(f"unparsed line, {where}: {line.strip()}")
                section = key
                if key in {"*CONN", "*CAP", "*RES", "*INDUC"} and net is None:
                    raise Failure(f"{key} outside a *D_NET, {where}")
                continue
            if key == "*D_NET":
                if len(words) != 3 or not NUMBER.match(words[2]) or net is not None:
                    raise Failure(f"unparsed line, {where}: {line.strip()}")
                net = {"name": plain(names.get(words[1], words[1])), "pins": [], "parents": {}}
                section = ""
                continue
            if key == "*END":
                if net is None or len(words) != 1:
                    raise Failure(f"unparsed line, {where}: {line.strip()}")
                roots = {find(net["parents"], pin) for pin in net["pins"]}
                nets.append((net["name"], len(net["pins"]), len(roots)))
                net = None
                section = ""
                continue
            if section == "*NAME_MAP" and net is None and len(words) == 2 and re.match(r"^\*[0-9]+$", key):
                names[key] = words[1]
                continue
            if section in {"*PORTS", "*POWER_NETS", "*GROUND_NETS"} and net is None:
                continue
            if section == "*CONN" and key in {"*I", "*P"} and len(words) >= 3 and words[2] in {"I", "O", "B"}:
                net["pins"].append(words[1])
                continue
            if section == "*CAP" and key.isdigit() and len(words) in (3, 4) and NUMBER.match(words[-1]):
                continue
            if section == "*RES" and key.isdigit() and len(words) == 4 and NUMBER.match(words[3]):
                parents = net["parents"]
                parents[find(parents, words[1])] = find(parents, words[2])
                continue
            raise Failure(f"unparsed line, {where}: {line.strip()}")
    if net is not None:
        raise Failure(f"{path} ends inside the *D_NET of {net['name']}")
    if not nets:
        raise Failure(f"no D_NET in {path}")
    return nets


def command_split(arguments):
    nets = spef_parts(arguments.spef)
    split = [(name, pins, parts) for name, pins, parts in nets if parts > 1]
    for name, pins, parts in split:
        print(f"Split: {name}, {pins} pins in {parts} parts")
    if arguments.list:
        with open(arguments.list, "w") as output:
            output.writelines(f"{name}\n" for name, _, _ in split)
    if arguments.none and split:
        raise Failure(f"{len(split)} of {len(nets)} nets of {arguments.spef} are in parts")
    print(f"Extraction: {len(split)} of {len(nets)} nets in parts ({arguments.spef})")


# LEF
def read_lefs(paths):
    """Routing and cut layers, each via's routing layers, and each macro's size, origin and pin shapes."""
    lef = {"layers": {}, "vias": {}, "macros": {}}
    for path in paths:
        with open_input(path) as text:
            lines = text.read().split("\n")
        block = None
        layer = None
        macro = None
        pin = None
        port_layer = None
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if key == "LAYER" and len(words) >= 2:
                    block, layer = "layer", words[1]
                elif key == "VIA" and len(words) >= 2:
                    block, layer = "via", words[1]
                    lef["vias"][layer] = []
                elif key == "MACRO" and len(words) >= 2:
                    block, macro = "macro", {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
                    lef["macros"][words[1]] = macro
                elif key in {"VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "SPACING", "UNITS"}:
                    block, layer = "skip", words[1] if len(words) > 1 else key
                continue
            if block == "skip":
                if key == "END" and len(words) >= 2 and words[1] in {layer, key, layer.upper()}:
                    block = None
                continue
            if block == "layer":
                if key == "TYPE" and len(words) >= 2:
                    lef["layers"][layer] = words[1].upper()
                elif key == "END" and len(words) >= 2 and words[1] == layer:
                    block = None
                continue
            if block == "via":
                if key == "LAYER" and len(words) >= 2:
                    lef["vias"][layer].append(words[1])
                elif key == "END" and len(words) >= 2 and words[1] == layer:
                    block = None
                continue
            if pin is None:
                if key == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "ORIGIN" and len(words) >= 3:
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif key == "PIN" and len(words) >= 2:
                    pin = {"name": words[1], "direction": "", "shapes": []}
                    macro["pins"][words[1]] = pin
                    port_layer = None
                elif key == "END" and len(words) >= 2 and words[1] in lef["macros"] and lef["macros"][words[1]] is macro:
                    block = None
                continue
            if key == "DIRECTION" and len(words) >= 2:
                pin["direction"] = words[1].upper()
            elif key == "LAYER" and len(words) >= 2:
                port_layer = words[1]
            elif key == "RECT" and port_layer is not None:
                values = [float(word) for word in words[1:] if word != ";" and word.upper() != "MASK"][-4:]
                pin["shapes"].append((port_layer, values))
            elif key == "POLYGON" and port_layer is not None:
                values = [float(word) for word in words[1:] if word != ";"]
                xs, ys = values[0::2], values[1::2]
                pin["shapes"].append((port_layer, [min(xs), min(ys), max(xs), max(ys)]))
            elif key == "END" and len(words) >= 2 and words[1] == pin["name"]:
                pin = None
    if not lef["macros"] or not any(kind == "ROUTING" for kind in lef["layers"].values()):
        raise Failure(f"no layers or no macros in {' '.join(paths)}")
    return lef


def via_layers(lef, def_vias, name):
    layers = def_vias.get(name) or lef["vias"].get(name)
    if not layers:
        raise Failure(f"via {name} is defined in neither the DEF nor the LEF")
    routing = [layer for layer in layers if lef["layers"].get(layer) == "ROUTING"]
    if len(routing) != 2:
        raise Failure(f"via {name} does not join two routing layers")
    return routing


# DEF
def orient_macro(orient, width, height, x, y):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def orient_pin(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "W": (-y, x), "E": (y, -x), "FW": (-y, -x), "FE": (y, x)}[orient]


def statements(lines, start, end):
    """Statements of a DEF section between its lines start and end, as (first, last) line indices."""
    index = start
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise Failure(f"statement at DEF line {first + 1} has no end")
        yield first, index
        index += 1


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.split()[:1] == [name]), None)
    end = next((i for i in range(start or 0, len(lines)) if lines[i].split()[:2] == ["END", name]), None)
    if start is None or end is None:
        raise Failure(f"no {name} section in the DEF")
    return start, end


class Layout:
    def __init__(self, path):
        with open_input(path) as text:
            self.lines = text.read().split("\n")
        self.path = path
        self.units = None
        for line in self.lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
                break
        if self.units is None:
            raise Failure(f"no UNITS line in {path}")
        self.nets = section(self.lines, "NETS")

    def components(self):
        start, end = section(self.lines, "COMPONENTS")
        found = {}
        for first, last in statements(self.lines, start, end):
            words = " ".join(self.lines[first:last + 1]).split()
            for index, word in enumerate(words):
                if word in {"PLACED", "FIXED", "COVER"}:
                    found[words[1]] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
        return found

    def pins(self):
        found = {}
        try:
            start, end = section(self.lines, "PINS")
        except Failure:
            return found
        for first, last in statements(self.lines, start, end):
            words = " ".join(self.lines[first:last + 1]).split()
            pin = {"direction": "", "layer": None, "rect": None, "place": None}
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                    pin["rect"] = [int(words[index + n]) for n in (3, 4, 7, 8)]
                elif word in {"PLACED", "FIXED", "COVER"}:
                    pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            found[words[1]] = pin
        return found

    def def_vias(self):
        found = {}
        try:
            start, end = section(self.lines, "VIAS")
        except Failure:
            return found
        for first, last in statements(self.lines, start, end):
            words = " ".join(self.lines[first:last + 1]).split()
            layers = []
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers = words[index + 1:index + 4]
                elif word in {"RECT", "POLYGON"} and words[index + 1] not in layers:
                    layers.append(words[index + 1])
            found[words[1]] = layers
        return found


def net_parts(lines, first, last):
    """A net statement's header lines and its wiring, each path as the text after ROUTED or NEW."""
    header = []
    paths = []
    for index in range(first, last + 1):
        line = lines[index]
        words = line.split()
        if index == last:
            if not line.rstrip().endswith(";"):
                raise Failure(f"net statement at DEF line {first + 1} has no end")
            line = line.rstrip()[:-1]
            line = line[:-1] if line.endswith(" ") else line
            words = line.split()
        if words[:2] == ["+", "ROUTED"] and not paths:
            paths.append(line.split("+ ROUTED ", 1)[1])
        elif words[:1] == ["NEW"] and paths:
            paths.append(line.split("NEW ", 1)[1])
        elif paths and words:
            raise Failure(f"DEF line {index + 1}: wiring line not handled: {lines[index].strip()}")
        elif not paths:
            header.append(lines[index] if index < last else line)
    return header, paths


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def path_features(text, lef, def_vias, where):
    """The shapes of one path: segments, vias and patches, each in a form that ignores direction."""
    words = tokens(text)
    layer = words[0]
    index = 1
    attributes = []
    while index < len(words) and words[index] in {"TAPER", "TAPERRULE", "STYLE", "SHAPE"}:
        step = 1 if words[index] == "TAPER" else 2
        attributes.extend(words[index:index + step])
        index += step
    features = []
    point = None
    mask = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise Failure(f"{where}: point not parsed in '{text}'")
            x = int(values[0]) if values[0] != "*" else point[0]
            y = int(values[1]) if values[1] != "*" else point[1]
            new = (x, y, values[2] if len(values) == 3 else "")
            if point is not None:
                ends = sorted([point, new])
                features.append(("segment", layer, tuple(attributes), mask, ends[0], ends[1]))
            point = new
            mask = None
            index = close + 1
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            features.append(("rect", layer, mask, point[0] + values[0], point[1] + values[1],
                             point[0] + values[2], point[1] + values[3]))
            mask = None
            index += 7
        elif word == "VIRTUAL":
            features.append(("virtual", layer, int(words[index + 2]), int(words[index + 3])))
            point = (int(words[index + 2]), int(words[index + 3]), "")
            index += 5
        else:
            if point is None:
                raise Failure(f"{where}: via before any point in '{text}'")
            orient = ""
            if index + 1 < len(words) and words[index + 1] in {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}:
                orient = words[index + 1]
            features.append(("via", word, orient, mask, point[0], point[1]))
            mask = None
            bottom, top = via_layers(lef, def_vias, word)
            layer = top if layer == bottom else bottom
            index += 2 if orient else 1
    return features


def driver_shapes(net_words, lef, components, pins, units, where):
    """Layer and rectangles of the one pin that drives the net."""
    drivers = []
    index = 2
    while index < len(net_words) and net_words[index] == "(":
        instance, terminal = net_words[index + 1], net_words[index + 2]
        index += 4
        if instance == "PIN":
            pin = pins.get(terminal)
            if pin and pin["direction"] == "INPUT" and pin["place"] and pin["layer"]:
                x, y, orient = pin["place"]
                corners = [orient_pin(orient, pin["rect"][0], pin["rect"][1]),
                           orient_pin(orient, pin["rect"][2], pin["rect"][3])]
                rect = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                        max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
                drivers.append((f"PIN {terminal}", [(pin["layer"], rect)]))
            continue
        if instance not in components:
            raise Failure(f"{where}: component {instance} is not placed in the DEF")
        master, x, y, orient = components[instance]
        if master not in lef["macros"]:
            raise Failure(f"{where}: master {master} of {instance} is in no LEF")
        macro = lef["macros"][master]
        pin = macro["pins"].get(plain(terminal)) or macro["pins"].get(terminal)
        if pin is None:
            raise Failure(f"{where}: {master} has no pin {terminal}")
        if pin["direction"] != "OUTPUT":
            continue
        width, height = macro["size"]
        shapes = []
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            x1, y1 = x1 + macro["origin"][0], y1 + macro["origin"][1]
            x2, y2 = x2 + macro["origin"][0], y2 + macro["origin"][1]
            corners = [orient_macro(orient, width, height, x1, y1), orient_macro(orient, width, height, x2, y2)]
            shapes.append((layer, tuple(round(value * units) + offset for value, offset in
                                         ((min(c[0] for c in corners), x), (min(c[1] for c in corners), y),
                                          (max(c[0] for c in corners), x), (max(c[1] for c in corners), y)))))
        drivers.append((f"{instance}/{terminal}", shapes))
    if len(drivers) != 1:
        raise Failure(f"{where}: no single driver found ({len(drivers)} output pins)")
    return drivers[0]


def point_text(start, end):
    first = f"( {start[0]} {start[1]}{' ' + start[2] if start[2] else ''} )"
    x = "*" if end[0] == start[0] else str(end[0])
    y = "*" if end[1] == start[1] else str(end[1])
    return f"{first} ( {x} {y}{' ' + end[2] if end[2] else ''} )"


SIMPLE_PATH = re.compile(r"^(\S+) (\( [-0-9]+ [-0-9]+ \)) (\( \S+ \S+ \)|\S+|RECT \( [-0-9 ]+ \) ?)\s*$")


def rewrite_net(name, header, paths, lef, def_vias, components, pins, units):
    """The net's paths in an order in which each starts at the driver or at a point drawn before it."""
    where = f"net {name}"
    net_words = tokens(" ".join(header))
    if "NONDEFAULTRULE" in net_words:
        raise Failure(f"{where}: a non-default rule is not handled")
    pieces = []
    for text in paths:
        match = SIMPLE_PATH.match(text)
        if not match or any(word in text.split() for word in ("TAPER", "TAPERRULE", "MASK", "VIRTUAL", "STYLE")):
            raise Failure(f"{where}: path not handled: {text.strip()}")
        features = path_features(text, lef, def_vias, where)
        layer = match.group(1)
        if features[0][0] == "segment":
            words = tokens(text)
            start = (int(words[2]), int(words[3]), "")
            end = (start[0] if words[6] == "*" else int(words[6]), start[1] if words[7] == "*" else int(words[7]), "")
            pieces.append({"kind": "segment", "layer": layer, "ends": (start, end), "text": text})
        elif features[0][0] == "via":
            bottom, top = via_layers(lef, def_vias, features[0][1])
            point = (features[0][4], features[0][5])
            if layer not in (bottom, top):
                raise Failure(f"{where}: via {features[0][1]} written on {layer}")
            pieces.append({"kind": "via", "nodes": [(bottom, point), (top, point)], "text": text})
        else:
            point = tuple(int(value) for value in tokens(text)[2:4])
            pieces.append({"kind": "rect", "nodes": [(layer, point)], "text": text})

    touching = {}
    for number, piece in enumerate(pieces):
        if piece["kind"] == "segment":
            piece["nodes"] = [(piece["layer"], end[:2]) for end in piece["ends"]]
        for node in piece["nodes"]:
            touching.setdefault(node, []).append(number)
    # A point that lies inside a segment on its layer is joined to that segment, as the router's T-junctions are.
    for number, piece in enumerate(pieces):
        if piece["kind"] != "segment":
            continue
        (x1, y1), (x2, y2) = piece["nodes"][0][1], piece["nodes"][1][1]
        for node in list(touching):
            layer, (x, y) = node
            if layer == piece["layer"] and node not in piece["nodes"] and \
                    min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and \
                    (x1 == x2 == x or y1 == y2 == y):
                touching[node].append(number)
                piece.setdefault("inner", []).append(node)

    driver, shapes = driver_shapes(net_words, lef, components, pins, units, where)
    roots = [node for node in touching if any(node[0] == layer and x1 <= node[1][0] <= x2 and y1 <= node[1][1] <= y2
                                              for layer, (x1, y1, x2, y2) in shapes)]
    if not roots:
        raise Failure(f"{where}: no wire or via lands on the driver {driver}")

    visited = set(roots)
    stack = list(reversed(roots))
    used = set()
    order = []
    while stack:
        node = stack.pop()
        following = []
        for number in touching[node]:
            if number in used:
                continue
            piece = pieces[number]
            if piece["kind"] == "segment" and node not in piece["nodes"]:
                continue
            used.add(number)
            if piece["kind"] == "segment":
                start, end = piece["ends"] if node == piece["nodes"][0] else reversed(piece["ends"])
                order.append((number, point_text(start, end) if node != piece["nodes"][0] else None))
            reached = [other for other in piece["nodes"] + piece.get("inner", []) if other not in visited]
            visited.update(reached)
            following.extend(reached)
        stack.extend(reversed(following))
    missing = [piece["text"].strip() for number, piece in enumerate(pieces) if number not in used]
    if missing:
        raise Failure(f"{where}: {len(missing)} paths not reached from the driver {driver}, the first '{missing[0]}'")

    texts = []
    for number, text in order:
        piece = pieces[number]
        if piece["kind"] == "segment":
            texts.append(f"{piece['layer']} {text}" if text else piece["text"])
    texts.extend(piece["text"] for piece in pieces if piece["kind"] != "segment")
    return texts


def command_rewrite(arguments):
    layout = Layout(arguments.def_file)
    lef = read_lefs(arguments.lef)
    def_vias = layout.def_vias()
    components = layout.components()
    pins = layout.pins()
    wanted = None
    if not arguments.all:
        with open_input(arguments.nets) as names:
            wanted = {line.strip() for line in names if line.strip()}
    lines = layout.lines
    output = []
    done = 0
    changed = 0
    kept = 0
    found = set()
    position = 0
    start, end = layout.nets
    for first, last in statements(lines, start + 1, end):
        name = plain(lines[first].split()[1])
        if wanted is not None and name not in wanted:
            continue
        header, paths = net_parts(lines, first, last)
        found.add(name)
        if not paths:
            if wanted is not None:
                raise Failure(f"net {name} has no wiring in {arguments.def_file}")
            continue
        texts = rewrite_net(name, header, paths, lef, def_vias, components, pins, layout.units)
        output.extend(lines[position:first])
        output.extend(header)
        indent = " " * (len(lines[first + len(header)]) - len(lines[first + len(header)].lstrip()))
        for number, text in enumerate(texts):
            prefix = "+ ROUTED " if number == 0 else "NEW "
            output.append(f"{indent}{prefix}{text}{' ;' if number == len(texts) - 1 else ''}")
        position = last + 1
        done += 1
        if texts != paths:
            changed += 1
        else:
            kept += 1
    output.extend(lines[position:])
    if wanted is not None and wanted - found:
        missing = sorted(wanted - found)
        raise Failure(f"{len(missing)} nets of {arguments.nets} are not in {arguments.def_file}, the first {missing[0]}")
    with open(arguments.out, "w") as result:
        result.write("\n".join(output))
    print(f"Roots: {changed} nets written again from the driver, {kept} already in order ({arguments.out})")


def command_shapes(arguments):
    before = Layout(arguments.before)
    after = Layout(arguments.after)
    lef = read_lefs(arguments.lef)
    if before.lines[:before.nets[0] + 1] != after.lines[:after.nets[0] + 1] or \
            before.lines[before.nets[1]:] != after.lines[after.nets[1]:]:
        raise Failure(f"{arguments.after} differs from {arguments.before} outside its nets")
    def_vias = before.def_vias()
    first_nets = list(statements(before.lines, before.nets[0] + 1, before.nets[1]))
    second_nets = list(statements(after.lines, after.nets[0] + 1, after.nets[1]))
    if len(first_nets) != len(second_nets):
        raise Failure(f"{arguments.after} has {len(second_nets)} nets and {arguments.before} {len(first_nets)}")
    reordered = 0
    for (first, last), (second, end) in zip(first_nets, second_nets):
        old = before.lines[first:last + 1]
        new = after.lines[second:end + 1]
        if old == new:
            continue
        name = plain(old[0].split()[1])
        old_header, old_paths = net_parts(before.lines, first, last)
        new_header, new_paths = net_parts(after.lines, second, end)
        if old_header != new_header:
            raise Failure(f"net {name}: its pins or attributes differ")
        where = f"net {name}"
        old_shapes = sorted(shape for text in old_paths for shape in path_features(text, lef, def_vias, where))
        new_shapes = sorted(shape for text in new_paths for shape in path_features(text, lef, def_vias, where))
        if old_shapes != new_shapes:
            lost = [shape for shape in old_shapes if shape not in new_shapes]
            gained = [shape for shape in new_shapes if shape not in old_shapes]
            raise Failure(f"net {name}: shapes differ, {len(lost)} lost and {len(gained)} gained, "
                          f"first {(lost or gained)[0] if lost or gained else 'count'}")
        reordered += 1
    print(f"Shapes: {len(first_nets)} nets, {reordered} in another order, every shape kept ({arguments.after})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    split = commands.add_parser("split", help="nets of a SPEF whose pins its resistors do not all join")
    split.add_argument("spef")
    split.add_argument("--list", help="file of their names, one a line")
    split.add_argument("--none", action="store_true", help="fail where any net is in parts")
    rewrite = commands.add_parser("rewrite", help="routes of the listed nets written from the driver outward")
    rewrite.add_argument("def_file")
    rewrite.add_argument("--lef", nargs="+", required=True)
    group = rewrite.add_mutually_exclusive_group(required=True)
    group.add_argument("--nets")
    group.add_argument("--all", action="store_true")
    rewrite.add_argument("--out", required=True)
    shapes = commands.add_parser("shapes", help="two DEF files with the same shapes on every net")
    shapes.add_argument("before")
    shapes.add_argument("after")
    shapes.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        {"split": command_split, "rewrite": command_rewrite, "shapes": command_shapes}[arguments.command](arguments)
    except Failure as failure:
        print(f"Roots: FAIL, {failure}")
        sys.exit(1)
    except (ValueError, IndexError, KeyError) as error:
        print(f"Roots: FAIL, input not parsed ({type(error).__name__}: {error})")
        sys.exit(1)


if __name__ == "__main__":
    main()
