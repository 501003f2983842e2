#!/usr/bin/env python3
# ============================================================================
# gen_bad_port_netlist.py : top netlist with one output port inverted
# ============================================================================

import argparse
import re
import sys

# The buffer that drives the port becomes an inverter of the same input, so
# the netlists differ from the RTL at that port alone. The power replay must
# report the port.


def main():
    parser = argparse.ArgumentParser(description="invert one output port of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="vid_ready")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"sg13g2_buf_\d+\s+(\S+)\s*\(\s*\.A\(([^)]+)\),\s*\.X\(%s\)\);" % re.escape(args.port))
    found = pattern.findall(text)
    if len(found) != 1:
        print("%d buffers drive %s in %s, expected 1" % (len(found), args.port, args.netlist))
        return 1
    name, source = found[0]
    text = pattern.sub("sg13g2_inv_1 %s (.A(%s),\n    .Y(%s));" % (name, source, args.port), text)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("%s now inverts %s onto %s in %s" % (name, source, args.port, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
