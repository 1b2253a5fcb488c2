#!/usr/bin/env python3
# ===========================================================================
# gds_cases.py : small GDS pairs for the layer compare
# ===========================================================================

import sys
from pathlib import Path

import klayout.db as db

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

TOP     = "gds_case"
SITE    = 480
ROW     = 3780
CELLS   = ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_buf_2", "sg13g2_dfrbp_1")
GAP     = 3 * SITE
STRAP_Y = 3 * ROW + 1500

METAL1      = (8, 0)
METAL2      = (10, 0)
METAL2_PIN  = (10, 2)
METAL2_TEXT = (10, 25)
VIA1        = (19, 0)

# Metal1 with a datatype that the kit's layer file does not name.
UNNAMED = (8, 99)

WIRE_WIDTH = 200
VIA_SIZE   = 190
PAD_SIZE   = 290


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.Box(left, bottom, right, top))


def via_cell(layout):
    cell = layout.create_cell("via1_cut")
    half = VIA_SIZE // 2
    pad = PAD_SIZE // 2
    box(cell, layout, VIA1, -half, -half, half, half)
    box(cell, layout, METAL1, -pad, -pad, pad, pad)
    box(cell, layout, METAL2, -pad, -pad, pad, pad)
    return cell


def wire(top, layout, via, x):
    """Metal2 wire down from the Metal1 strap, joined by one Via1 cut."""
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, STRAP_Y)))
    box(top, layout, METAL2, x - WIRE_WIDTH // 2, STRAP_Y - 4000, x + WIRE_WIDTH // 2, STRAP_Y + PAD_SIZE // 2)


def build(library, variant):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP + "_renamed" if variant == "renamed" else TOP)

    # Cells
    # Two rows with gaps of three sites, so that a cell moved by one site
    # overlaps no other.
    masters = {}
    widths = {}
    for name in CELLS:
        source = library.cell(name)
        if source is None:
            raise SystemExit(f"gds_cases.py: {name} is not in the cell library")
        target = layout.create_cell(name)
        target.copy_tree(source)
        masters[name] = target
        widths[name] = source.bbox().width()
        if variant == "abstract":
            target.clear_shapes()
    placements = []
    for row in range(2):
        x = 0
        for name in CELLS:
            placements.append((name, x, 2 * row * ROW))
            x += widths[name] + GAP
            x -= x % SITE
    if variant == "same":
        placements.reverse()
    for index, (name, x, y) in enumerate(placements):
        if variant == "moved" and index == 1:
            x += SITE
        top.insert(db.CellInstArray(masters[name].cell_index(), db.Trans(x, y)))

    # Wires
    # Each via's Metal1 pad lies inside the strap, so that a wire added
    # changes Metal2 and Via1 alone.
    strap_right = max(x for _, x, _ in placements) + 14000
    box(top, layout, METAL1, 0, STRAP_Y - 250, strap_right, STRAP_Y + 250)
    via = via_cell(layout)
    for x in (2000, 6000, 10000):
        wire(top, layout, via, x)
    if variant == "wired":
        wire(top, layout, via, 14000)

    # Pin
    box(top, layout, METAL2_PIN, 2000 - WIRE_WIDTH // 2, STRAP_Y - 4000, 2000 + WIRE_WIDTH // 2, STRAP_Y - 3600)
    label = "data_out" if variant == "relabelled" else "data_in"
    top.shapes(layout.layer(*METAL2_TEXT)).insert(db.Text(label, db.Trans(2000, STRAP_Y - 3800)))

    if variant == "unnamed":
        box(top, layout, UNNAMED, 0, -2000, 1000, -1000)
    return layout


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        print("usage: gds_cases.py CELL_GDS OUT_DIR")
        return 2
    library = db.Layout()
    library.read(sys.argv[1])
    out_dir = Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)

    for variant in ("old", "same", "moved", "wired", "relabelled", "unnamed", "renamed", "abstract"):
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.gds2_libname = "GDS_CASE_SAME" if variant == "same" else "GDS_CASE"
        build(library, variant).write(str(out_dir / f"{variant}.gds"), options)

    # Truncated file
    whole = (out_dir / "old.gds").read_bytes()
    (out_dir / "truncated.gds").write_bytes(whole[:len(whole) // 2])
    print(f"gds_cases.py: cases written to {out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
