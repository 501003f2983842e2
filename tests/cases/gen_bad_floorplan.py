#!/usr/bin/env python3
# ============================================================================
# gen_bad_floorplan.py : top floorplan that breaks the floorplan targets
# ============================================================================

# Writes bad_top_floorplan.def, bad_top_setup.tcl, bad_top_chains.rpt and the outline of the partition
# (bad_top_beam.lef) beside this file. The floorplan
# check must fail on each of: a cell and a Metal3 strap in the fuse keep-out, a bank in R90, a video pin on
# the east edge, routing to Metal5 only, and a chain of 640 flops. bad_beam_floorplan.def is the partition's
# outline of release 1.0, whose core was sized for 56% of the synthesized area: the check must fail its
# starting utilization against 53%.

import os

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS = 1000
DIE = (3679680, 2298240)


def write_def(path):
    rows = ["ROW ROW_%d CoreSite 10080 %d %s DO 7624 BY 1 STEP 480 0 ;" % (k, 11340 + 3780 * k, "N" if k % 2 else "FS")
            for k in (0, 601)]
    components = [
        "- keepout_inverter sg13g2_inv_1 + PLACED ( 3400000 2100000 ) N ;",
        "- u_bank0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 210720 1215720 ) E ;",
    ]
    pins = [
        "- vid_valid + NET vid_valid + DIRECTION INPUT + USE SIGNAL\n"
        "  + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 3679530 500000 ) W ;",
    ]
    special = ["- VDD + USE POWER\n  + ROUTED Metal3 2200 + SHAPE STRIPE ( 3100000 2000000 ) ( 3600000 2000000 ) ;"]
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN mbf_top ;\n")
        handle.write("UNITS DISTANCE MICRONS %d ;\nDIEAREA ( 0 0 ) ( %d %d ) ;\n" % (UNITS, DIE[0], DIE[1]))
        handle.write("\n".join(rows) + "\n")
        handle.write("COMPONENTS %d ;\n    %s\nEND COMPONENTS\n" % (len(components), "\n    ".join(components)))
        handle.write("PINS %d ;\n    %s\nEND PINS\n" % (len(pins), "\n    ".join(pins)))
        handle.write("SPECIALNETS %d ;\n    %s\nEND SPECIALNETS\n" % (len(special), "\n    ".join(special)))
        handle.write("END DESIGN\n")


def write_beam_def(path):
    rows = ["ROW ROW_%d CoreSite 10080 %d %s DO 2520 BY 1 STEP 480 0 ;" % (k, 11340 + 3780 * k, "N" if k % 2 else "FS")
            for k in (0, 210)]
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN mbf_beam ;\n")
        handle.write("UNITS DISTANCE MICRONS %d ;\nDIEAREA ( 0 0 ) ( 1229760 820260 ) ;\n" % UNITS)
        handle.write("\n".join(rows) + "\n")
        handle.write("COMPONENTS 0 ;\nEND COMPONENTS\nPINS 0 ;\nEND PINS\nEND DESIGN\n")


def write_settings(path):
    with open(path, "w") as handle:
        handle.write("set routing_layers Metal1-Metal5\n")


def write_chains(path):
    with open(path, "w") as handle:
        handle.write("chain  clock        flops  first .. last\n")
        handle.write("0      clk            640  first_flop .. u_sync.stage1_reg\n")


def write_beam_lef(path):
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nMACRO mbf_beam\n  CLASS BLOCK ;\n  SIZE 1229.76 BY 820.26 ;\nEND mbf_beam\nEND LIBRARY\n")


if __name__ == "__main__":
    write_def(os.path.join(HERE, "bad_top_floorplan.def"))
    write_beam_def(os.path.join(HERE, "bad_beam_floorplan.def"))
    write_settings(os.path.join(HERE, "bad_top_setup.tcl"))
    write_chains(os.path.join(HERE, "bad_top_chains.rpt"))
    write_beam_lef(os.path.join(HERE, "bad_top_beam.lef"))
