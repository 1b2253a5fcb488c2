#!/usr/bin/env python3
# ===========================================================================
# bad_gate.py : gates on large Metal2 plates for the strict antenna check
# ===========================================================================
# Generates bad_gate.gds (top cell bad_gate) into the folder given. Four
# NMOS gates of 0.5 x 0.13 um, each joined from its poly through Cont,
# Metal1 and Via1 to a Metal2 plate:
#
#   floating   plate of 400 um2, no diffusion on the net at any level
#   late       plate of 100 um2, whose driver's drain joins only through
#              Via2 and Metal3
#   marginal   plate sized for a ratio of about 210, no diffusion
#   protected  plate of 400 um2, whose driver's drain joins on Metal1
#
# The stock deck fails floating and marginal only, since it takes the late
# net's drain as a diode and judges that net against the with-diode limit.
# The strict check must fail floating and late, leave marginal to the
# allowance for ratios up to 220, and pass protected, whose drain is joined
# on a lower level than its plate.
#
# Every transistor is an NMOS, so neither pSD nor an nSD block is drawn:
# the deck takes Activ outside GatPoly and pSD as n+ diffusion.

import sys
from pathlib import Path

import klayout.db as db

# ---------------------------------------------------------------------------
# Layers of the kit's antenna deck
# ---------------------------------------------------------------------------

ACTIV   = (1, 0)
GATPOLY = (5, 0)
CONT    = (6, 0)
METAL1  = (8, 0)
METAL2  = (10, 0)
VIA1    = (19, 0)
VIA2    = (29, 0)
METAL3  = (30, 0)

GATE_WIDTH  = 0.5
GATE_LENGTH = 0.13


class Drawing:
    def __init__(self, top):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell(top)
        self.layers = {}

    def box(self, layer, left, bottom, right, top):
        if layer not in self.layers:
            self.layers[layer] = self.layout.layer(*layer)
        self.cell.shapes(self.layers[layer]).insert(db.DBox(left, bottom, right, top))

    def square(self, layer, x, y, size):
        self.box(layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)

    def transistor(self, x, y):
        """NMOS with its gate centred at (x, y); returns its poly contact's y."""
        self.box(ACTIV, x - 0.5, y - GATE_WIDTH / 2, x + 0.5, y + GATE_WIDTH / 2)
        self.box(GATPOLY, x - GATE_LENGTH / 2, y - GATE_WIDTH / 2 - 0.18,
                 x + GATE_LENGTH / 2, y + GATE_WIDTH / 2 + 0.5)
        pad_y = y + GATE_WIDTH / 2 + 0.5
        self.square(GATPOLY, x, pad_y, 0.36)
        return pad_y

    def stack_to_metal2(self, x, y):
        self.square(CONT, x, y, 0.16)
        self.square(METAL1, x, y, 0.5)
        self.square(VIA1, x, y, 0.19)
        self.square(METAL2, x, y, 0.5)


def plate_gate(drawing, x, plate_area):
    """Gate at x whose poly reaches a square Metal2 plate above it."""
    pad_y = drawing.transistor(x, 0.0)
    drawing.stack_to_metal2(x, pad_y)
    side = plate_area ** 0.5
    drawing.box(METAL2, x - side / 2, pad_y, x + side / 2, pad_y + side)
    return pad_y, side


def main():
    if len(sys.argv) != 2:
        print("usage: bad_gate.py OUT_DIR")
        return 2
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    drawing = Drawing("bad_gate")
    gate_area = GATE_WIDTH * GATE_LENGTH

    # Floating plate
    plate_gate(drawing, 0.0, 400.0)

    # Late driver
    # The driver's drain reaches the plate only from Metal3, so the gate's
    # net up to Metal2 has no diffusion.
    x = 40.0
    pad_y, side = plate_gate(drawing, x, 100.0)
    driver_x, driver_y = x + 12.0, 0.0
    drawing.transistor(driver_x, driver_y)
    drain_x = driver_x + 0.3
    drawing.stack_to_metal2(drain_x, driver_y)
    drawing.square(VIA2, drain_x, driver_y, 0.19)
    joint_y = pad_y + side / 2
    drawing.box(METAL3, drain_x - 0.25, driver_y - 0.25, drain_x + 0.25, joint_y + 0.25)
    drawing.box(METAL3, x, joint_y - 0.25, drain_x + 0.25, joint_y + 0.25)
    drawing.square(VIA2, x, joint_y, 0.19)

    # Marginal plate
    # The Metal1 pad (0.25 um2) and the Metal2 pad's part outside the plate
    # (0.125 um2) are taken off, so that the cumulative ratio lands near 210.
    x = 80.0
    target = 210.0 * gate_area - 0.25 - 0.125
    plate_gate(drawing, x, target)

    # Protected plate
    x = 120.0
    pad_y, side = plate_gate(drawing, x, 400.0)
    driver_x = x + 6.0
    drawing.transistor(driver_x, 0.0)
    drain_x = driver_x + 0.3
    drawing.square(CONT, drain_x, 0.0, 0.16)
    drawing.box(METAL1, drain_x - 0.25, -0.25, drain_x + 0.25, pad_y + 0.25)
    drawing.box(METAL1, x, pad_y - 0.25, drain_x + 0.25, pad_y + 0.25)

    path = out_dir / "bad_gate.gds"
    drawing.layout.write(str(path))
    print(f"wrote {path}, gate area {gate_area:.4f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
