"""Two small GDS files for the per-layer comparison's bad cases: a base, and a revision
given by its name (metal: a new Metal2 wire; moved: a device cell moved; activ: an Activ
shape added to a cell)."""
import sys

import klayout.db as db


def build(path, kind):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("gate")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 400))
    cell.shapes(layout.layer(8, 0)).insert(db.Box(100, 100, 900, 300))
    if kind == "activ":
        cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 500, 200, 700))
    top = layout.create_cell("top")
    shift = 480 if kind == "moved" else 0
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(5000 + shift, 0))))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(9000, 0))))
    top.shapes(layout.layer(10, 0)).insert(db.Box(5000, 0, 9000, 200))
    if kind == "metal":
        top.shapes(layout.layer(10, 0)).insert(db.Box(5000, 600, 9000, 800))
    layout.write(path)


build(sys.argv[1], "base")
build(sys.argv[2], sys.argv[3])
