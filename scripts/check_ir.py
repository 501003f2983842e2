#!/usr/bin/env python3
# ============================================================================
# check_ir.py : static IR drop of both levels at the taps
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IR_TCL = os.path.join(ROOT, "scripts", "ir_drop.tcl")
BENCH_SCOPE = "power_replay/dut"
SUPPLY = 1.2
RAILS = ("VDD", "VSS")

# Specification's limit and its shares at full load
SCALE = 1.25
LIMIT = 0.02
SHARES = {"mbf_top": 0.012, "mbf_beam": 0.004}

# Taps of each rail on TopMetal2, west to east
TAPS = {"VDD": {"north": 3, "south": 2}, "VSS": {"north": 2, "south": 3}}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", default="build/mbf_top/final.def")
    parser.add_argument("--beam-def", default="build/mbf_beam/final.def")
    parser.add_argument("--beam-lef", default="build/mbf_beam/mbf_beam.lef")
    parser.add_argument("--beam-lib", default="build/mbf_beam/mbf_beam_typ.lib")
    parser.add_argument("--power", default="build/power/power.json")
    parser.add_argument("--activity", default="build/power/activity.json")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--placement-wires", action="store_true",
                        help="estimate the wires of a placed top (figures are then estimates)")
    return parser.parse_args()


class CheckFailed(Exception):
    pass


# ----------------------------------------------------------------------------
# Supply taps of the top
# ----------------------------------------------------------------------------


def orient_box(box, orient):
    x1, y1, x2, y2 = box
    if orient in ("S", "FN"):
        x1, x2 = -x2, -x1
    if orient in ("S", "FS"):
        y1, y2 = -y2, -y1
    if orient in ("E", "W", "FE", "FW"):
        x1, y1, x2, y2 = -y2, x1, -y1, x2
    return x1, y1, x2, y2


def read_taps(path):
    """Supply pin shapes of the DEF: net to a list of (layer, x1, y1, x2, y2) in um."""
    taps = {}
    units = None
    die = None
    in_pins = False
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text += line
    if units is None or die is None:
        raise CheckFailed("no UNITS or DIEAREA in %s" % path)
    for pin in text.split(";"):
        match = re.search(r"\+\s*NET\s+(\S+)", pin)
        if not match or match.group(1) not in RAILS:
            continue
        net = match.group(1)
        for port in re.split(r"\+\s*PORT", pin):
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not layer or not place:
                continue
            box = orient_box([int(value) for value in layer.groups()[1:]], place.group(3))
            x, y = int(place.group(1)), int(place.group(2))
            taps.setdefault(net, []).append((layer.group(1), (x + box[0]) / units, (y + box[1]) / units,
                                             (x + box[2]) / units, (y + box[3]) / units))
    return taps, [value / units for value in die]


def check_taps(taps, die):
    height = die[3] - die[1]
    for net, wanted in TAPS.items():
        shapes = taps.get(net, [])
        if any(shape[0] != "TopMetal2" for shape in shapes):
            raise CheckFailed("a supply pin of %s is not on TopMetal2" % net)
        north = [shape for shape in shapes if (shape[2] + shape[4]) / 2 > die[1] + 0.9 * height]
        south = [shape for shape in shapes if (shape[2] + shape[4]) / 2 < die[1] + 0.1 * height]
        if len(north) != wanted["north"] or len(south) != wanted["south"] or len(shapes) != 5:
            raise CheckFailed("%s has %d taps (%d north, %d south) on TopMetal2, %d north and %d south expected" % (
                net, len(shapes), len(north), len(south), wanted["north"], wanted["south"]))


def write_sources(taps, folder):
    os.makedirs(folder, exist_ok=True)
    for net in RAILS:
        with open(os.path.join(folder, "%s.vsrc" % net), "w") as handle:
            for _, x1, y1, x2, y2 in taps[net]:
                handle.write("%.3f, %.3f, %.3f, %.3f\n" % ((x1 + x2) / 2, (y1 + y2) / 2, min(x2 - x1, y2 - y1),
                                                          SUPPLY if net == "VDD" else 0.0))


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------


def analyze(level, def_path, spef, saif, scope, sources, powers, out, views):
    log = os.path.join(out, "%s.ir.log" % level)
    environment = dict(os.environ, IR_LEVEL=level, IR_DEF=def_path, IR_SPEF=spef, IR_SAIF=saif,
                       IR_BEAM_LEF=views[0], IR_BEAM_LIB=views[1],
                       IR_SCOPE=scope, IR_OUT=out, IR_SOURCES=sources,
                       IR_POWERS=" ".join("%s %.9f" % item for item in powers))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-threads", "3", "-exit", IR_TCL],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    if result.returncode != 0:
        raise CheckFailed("IR drop of %s: openroad exited %d, see %s" % (level, result.returncode, log))

    drops = {}
    total = {}
    net = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"RAIL (\w+)", line)
            if match:
                net = match.group(1)
            match = re.match(r"Worstcase IR drop:\s*(\S+)\s*V", line)
            if match and net:
                drops[net] = float(match.group(1))
            match = re.match(r"Total power\s*:\s*(\S+)\s*W", line)
            if match and net:
                total[net] = float(match.group(1))
            if "[ERROR" in line:
                raise CheckFailed("IR drop of %s: %s" % (level, line.strip()))
    for rail in RAILS:
        if rail not in drops:
            raise CheckFailed("IR drop of %s: no result for %s, see %s" % (level, rail, log))
    return drops, total


def main():
    args = parse_args()
    try:
        if not os.path.isfile(args.top_def):
            raise CheckFailed("%s is missing" % args.top_def)
        taps, die = read_taps(args.top_def)
        check_taps(taps, die)

        spefs = {level: os.path.join(os.path.dirname(args.power), "%s.spef" % level)
                 for level in ("mbf_top", "mbf_beam")}
        if args.placement_wires:
            spefs["mbf_top"] = "placement"
        views = (args.beam_lef, args.beam_lib)
        wires = [spef for spef in spefs.values() if spef != "placement"]
        for path in [args.beam_def, args.beam_lef, args.beam_lib, args.power, args.activity] + wires:
            if not os.path.isfile(path):
                raise CheckFailed("%s is missing" % path)
        with open(args.power) as handle:
            power = json.load(handle)["workload"]
        with open(args.activity) as handle:
            saif = json.load(handle)["runs"]["workload"]["saif"]

        sources = os.path.join(args.out, "taps")
        write_sources(taps, sources)

        # The partition drawing the most current stands for all four.
        beams = power["beams"]
        worst_beam = max(beams, key=lambda name: beams[name]["total"])
        beam_drops, beam_power = analyze("mbf_beam", args.beam_def, spefs["mbf_beam"], saif,
                                         "%s/%s" % (BENCH_SCOPE, worst_beam), "", [], args.out, views)
        top_drops, top_power = analyze("mbf_top", args.top_def, spefs["mbf_top"], saif, BENCH_SCOPE, sources,
                                       [(name, beams[name]["total"]) for name in sorted(beams)], args.out, views)
    except CheckFailed as failure:
        print("FAIL  IR drop: %s" % failure)
        return 1

    lines = ["layouts %s %s" % (args.top_def, args.beam_def)]
    if args.placement_wires:
        lines.append("ESTIMATE: the top's wires are estimated from its placement, not extracted")
    lines += ["full load from the workload run, %s standing for every partition" % worst_beam,
              "taps %s" % ", ".join("%s %d" % (net, len(taps[net])) for net in RAILS), "",
              "%-5s %-9s %10s %10s %8s %8s %10s" % ("rail", "level", "power mW", "drop mV", "drop", "share",
                                                   "x1.25")]
    verdicts = []
    for rail in RAILS:
        for level, drops, powers in (("mbf_top", top_drops, top_power), ("mbf_beam", beam_drops, beam_power)):
            share = drops[rail] / SUPPLY
            lines.append("%-5s %-9s %10.3f %10.3f %7.2f%% %7.1f%% %9.2f%%" % (
                rail, level, 1e3 * powers.get(rail, 0.0), 1e3 * drops[rail], 100 * share, 100 * SHARES[level],
                100 * SCALE * share))
        both = (top_drops[rail] + beam_drops[rail]) / SUPPLY
        lines.append("%-5s %-9s %10s %10.3f %7.2f%% %7.1f%% %9.2f%%" % (
            rail, "both", "", 1e3 * (top_drops[rail] + beam_drops[rail]), 100 * both,
            100 * LIMIT / SCALE, 100 * SCALE * both))
        verdicts.append(("PASS" if SCALE * both <= LIMIT else "FAIL",
                         "IR drop %s: %.2f%% at 1.25 x full load (top %.2f%%, partition %.2f%%), limit %.0f%%" % (
                             rail, 100 * SCALE * both, 100 * SCALE * top_drops[rail] / SUPPLY,
                             100 * SCALE * beam_drops[rail] / SUPPLY, 100 * LIMIT)))

    with open(os.path.join(args.out, "ir.rpt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "ir.json"), "w") as handle:
        json.dump({"worst_beam": worst_beam, "top": top_drops, "beam": beam_drops}, handle, indent=2)
    print("\n".join(lines))
    for verdict, text in verdicts:
        print("%s  %s" % (verdict, text))
    return 0 if all(verdict == "PASS" for verdict, _ in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
