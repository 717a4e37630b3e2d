"""Write the layouts that the metal-gap deck (signoff/decks/metal_gaps.drc) is held to.

    metal_gaps.py OUT_DIR

OUT_DIR/good.gds holds gaps that meet the kit's M1 to M3 spacing rules (ASAP7 design rule
manual, table 3.12.1); OUT_DIR/bad.gds holds the same and, each in a row of its own, gaps under
18 nm at short edges and between long ones. tests/cases/metal_gaps/expected.txt lists the
markers that bad.gds must give, rule by rule; good.gds must give none. The GDS files are written
here at test time and are not committed.
"""
import os
import sys

import klayout.db as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
WIDTH = 0.018


def horizontal(cell, layer, x0, x1, y):
    cell.shapes(layer).insert(db.DBox(x0, y, x1, y + WIDTH))


def tip_to_side(cell, layer, x, gap):
    """A long horizontal wire, and above it a vertical wire whose 18 nm end faces its side."""
    horizontal(cell, layer, x, x + 1.0, 0.0)
    cell.shapes(layer).insert(db.DBox(x + 0.5, WIDTH + gap, x + 0.5 + WIDTH, WIDTH + gap + 0.5))


def sides(cell, layer, x, gap):
    """Two long parallel wires, gap apart."""
    horizontal(cell, layer, x, x + 2.0, 0.0)
    horizontal(cell, layer, x, x + 2.0, WIDTH + gap)


def tips(cell, layer, x, gap):
    """Two wires on one track, their 18 nm ends gap apart."""
    horizontal(cell, layer, x, x + 0.5, 0.0)
    horizontal(cell, layer, x + 0.5 + gap, x + 1.0 + gap, 0.0)


def legal(cell, layer):
    sides(cell, layer, 0.0, 0.018)        # M1.S.1: 18 nm
    tip_to_side(cell, layer, 3.0, 0.025)  # M1.S.2: 25 nm
    tips(cell, layer, 5.0, 0.031)         # M1.S.4: 31 nm


# rows of bad.gds: (layer, drawing, gap in um)
BROKEN = [
    ("M1", sides, 0.014),        # long sides 14 nm apart
    ("M2", tip_to_side, 0.012),  # a wire's end 12 nm from a side
    ("M2", tips, 0.010),         # two wire ends 10 nm apart
    ("M3", sides, 0.017),        # long sides 17 nm apart
    ("M3", tip_to_side, 0.015),  # a wire's end 15 nm from a side
]


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name in ("good", "bad"):
        layout = db.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell("gaps")
        layers = {metal: layout.layer(*number) for metal, number in LAYERS.items()}
        rows = [(metal, legal, None) for metal in LAYERS]
        if name == "bad":
            rows += BROKEN
        for at, (metal, drawing, gap) in enumerate(rows):
            part = layout.create_cell("row%d" % at)
            if gap is None:
                drawing(part, layers[metal])
            else:
                drawing(part, layers[metal], 0.0, gap)
            top.insert(db.DCellInstArray(part.cell_index(), db.DTrans(0.0, 2.0 * at)))
        layout.write(os.path.join(out, name + ".gds"))


if __name__ == "__main__":
    main()
