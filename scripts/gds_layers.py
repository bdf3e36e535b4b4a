"""Per-layer comparison of two GDS files: which layers differ between a base and its revision."""
import argparse
import hashlib
import sys

import klayout.db as db


def cell_layers(layout, cell):
    """Hash of a cell's own shapes on each layer, (layer, datatype) -> digest."""
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            result[(info.layer, info.datatype)] = hashlib.sha256("\n".join(shapes).encode()).hexdigest()
    return result


def cell_layer_sets(layout):
    """Layers that each cell holds, its children included."""
    result = {}
    for cell in layout.each_cell():
        layers = set()
        for index in layout.layer_indexes():
            if not cell.bbox(index).empty():
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
        result[cell.cell_index()] = layers
    return result


def instances(cell, layout, allowed):
    """Placed cells of the top that hold a layer outside the allowed ones (devices), and the
    count of those that hold only allowed layers (vias), by layer."""
    layer_sets = cell_layer_sets(layout)
    devices = []
    vias = {}
    for inst in cell.each_inst():
        layers = layer_sets[inst.cell_index]
        if layers <= allowed:
            for key in layers:
                vias[key] = vias.get(key, 0) + 1
        else:
            devices.append(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.cplx_trans}")
    devices.sort()
    return hashlib.sha256("\n".join(devices).encode()).hexdigest(), len(devices), vias


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layers: {path} has {len(tops)} top cells, not 1")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--allowed", nargs="*", default=[], help="layer/datatype pairs that may differ, e.g. 8/0")
    arguments = parser.parse_args()
    base, base_top = read(arguments.base)
    revision, revision_top = read(arguments.revision)
    if base_top.name != revision_top.name:
        sys.exit(f"gds_layers: top cells {base_top.name} and {revision_top.name} differ")

    differing = {}

    # Cells other than the top: every layer of a changed cell differs
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
    revision_cells = {cell.name: cell for cell in revision.each_cell() if cell.cell_index() != revision_top.cell_index()}
    for name in sorted(set(base_cells) | set(revision_cells)):
        if name not in base_cells or name not in revision_cells:
            sys.exit(f"gds_layers: cell {name} is in only one of the files")
        left = cell_layers(base, base_cells[name])
        right = cell_layers(revision, revision_cells[name])
        for key in set(left) | set(right):
            if left.get(key) != right.get(key):
                differing.setdefault(key, []).append(f"cell {name}")

    # Placed cells of the top: devices must be equal, vias may differ on their layers
    allowed = {tuple(int(part) for part in item.split("/")) for item in arguments.allowed}
    base_placed, base_count, base_vias = instances(base_top, base, allowed)
    revision_placed, revision_count, revision_vias = instances(revision_top, revision, allowed)
    if base_placed != revision_placed:
        print(f"GDS layers: FAIL the placed cells with device layers differ ({base_count} against {revision_count})")
        sys.exit(1)
    for key in set(base_vias) | set(revision_vias):
        if base_vias.get(key, 0) != revision_vias.get(key, 0):
            differing.setdefault(key, []).append(f"{revision_vias.get(key, 0) - base_vias.get(key, 0):+d} placed vias")

    # The top's own shapes
    left = cell_layers(base, base_top)
    right = cell_layers(revision, revision_top)
    counts = {}
    for key in sorted(set(left) | set(right)):
        if left.get(key) != right.get(key):
            differing.setdefault(key, []).append("top")
    for index in revision.layer_indexes():
        info = revision.get_info(index)
        counts[(info.layer, info.datatype)] = revision_top.shapes(index).size()

    print(f"GDS layers: {base_count} placed cells with device layers equal in both files")
    status = 0
    for key in sorted(differing):
        where = ", ".join(differing[key][:3])
        verdict = "differs" if key in allowed else "FAIL differs, not a metal or via layer"
        if key not in allowed:
            status = 1
        print(f"GDS layers: {key[0]}/{key[1]} {verdict} ({where}; {counts.get(key, 0)} top shapes in the revision)")
    if not differing:
        print("GDS layers: no layer differs")
    sum_same = len(set(left) | set(right)) - len([k for k in differing if "top" in differing[k]])
    print(f"GDS layers: {len(differing)} layers differ, {sum_same} of the top's layers are equal")
    sys.exit(status)


if __name__ == "__main__":
    main()
