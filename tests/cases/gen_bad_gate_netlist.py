#!/usr/bin/env python3
# ============================================================================
# gen_bad_gate_netlist.py : partition netlist with one clock gate held open
# ============================================================================

import argparse
import re
import sys

# The delay-line enable gate of fetch_ctrl gets its test enable tied high, so
# the cell passes every clock edge while its functional enable is low. The
# gate check of the second testbench must name it.
GATE = r"\u_fetch.u_delay_en_gate.u_icg"


def main():
    parser = argparse.ArgumentParser(description="plant an open clock gate in a partition netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = text.find("sg13g2_slgcp_1 %s " % GATE)
    if start < 0:
        print("no sg13g2_slgcp_1 %s in %s" % (GATE, args.netlist))
        return 1
    end = text.index(";", start)
    cell = text[start:end]
    planted, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b1)", cell)
    if count != 1:
        print("%s has %d SCE connections" % (GATE, count))
        return 1
    with open(args.out, "w") as handle:
        handle.write(text[:start] + planted + text[end:])
    print("tied SCE of %s high in %s" % (GATE, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
