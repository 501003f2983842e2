#!/usr/bin/env python3
# ============================================================================
# gen_bad_density.py : die that no fill brings into density range
# ============================================================================

import pathlib
import sys

import klayout.db as db

DIE_UM = 200.0

# Metal2 stripes 7 um wide at a 10 um pitch hold 70% before any fill, over the kit's 60%
STRIPE_UM, PITCH_UM = 7.0, 10.0

# A Metal3 routing blockage over all but a 20 um column leaves room for far less than 35%
BLOCKED_UM = (20.0, 0.0, DIE_UM, DIE_UM)

DEF_TEXT = """VERSION 5.8 ;
DESIGN bad_density ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {die} {die} ) ;
BLOCKAGES 1 ;
    - LAYER Metal3 RECT ( {x1} {y1} ) ( {x2} {y2} ) ;
END BLOCKAGES
END DESIGN
"""


def main():
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/fill_bad")
    folder.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bad_density")
    top.shapes(layout.layer(189, 0)).insert(db.DBox(0, 0, DIE_UM, DIE_UM))
    x = 0.0
    while x + STRIPE_UM <= DIE_UM:
        top.shapes(layout.layer(10, 0)).insert(db.DBox(x, 0, x + STRIPE_UM, DIE_UM))
        x += PITCH_UM
    layout.write(str(folder / "bad_density.gds"))

    corners = {name: round(value * 1000) for name, value in zip(("x1", "y1", "x2", "y2"), BLOCKED_UM)}
    (folder / "bad_density.def").write_text(DEF_TEXT.format(die=round(DIE_UM * 1000), **corners))


if __name__ == "__main__":
    main()
