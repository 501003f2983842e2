#!/usr/bin/env python3
# ============================================================================
# gen_bad_four_state.py : top netlist with resets cut from control registers
# ============================================================================

import argparse
import os
import re

# Registers whose reset pin is tied inactive, and the output each leaves unknown
DEFECTS = [
    (r"\\u_tap\.state\[\d+\]\$\S*", 4, "jtag_tdo"),
    (r"\\u_apb\.error\$\S*", 1, "apb_pslverr"),
]


def main():
    parser = argparse.ArgumentParser(description="Top netlist with resets cut from control registers")
    parser.add_argument("--netlist", default="build/mbf_top/synth.v")
    parser.add_argument("--out", default="build/checks/bad")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    for name, count, output in DEFECTS:
        flop = re.compile(r"(sg13g2_\w+\s+" + name + r"\s*\([^;]*?\.RESET_B\()\s*(?:\\\S+\s*|[^()]*?)\s*(\))")
        text, found = flop.subn(lambda match: match.group(1) + "1'b1" + match.group(2), text)
        if found != count:
            raise SystemExit("%s: %d registers match %s, expected %d" % (args.netlist, found, name, count))
        print("%s: reset tied inactive on %d of its registers" % (output, found))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "bad_top_synth.v"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
