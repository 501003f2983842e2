#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design held to floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LOW_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TARGETS = {
    "mbf_beam": {
        "aspect": (1.40, 1.60),
        "utilization": (0.48, 0.62),
        "synthesized_utilization": (0.52, 0.54),
        "routing_layers": "Metal1-TopMetal1",
        "sides": [
            (r"^(xb_|pos_|cfg_|row_floor|bist_|scan_|test_mode|clk$|rst_n$|pin_rst_n$)", "south"),
            (r"^smp_", "north"),
        ],
        "macros": {SRAM: ["N"]},
        "sram_edge": "north",
        "chains": {"count": 8, "max": 600},
    },
    "mbf_top": {
        "aspect": (1.50, 1.70),
        "utilization": (0.0, 0.70),
        "routing_layers": "Metal1-TopMetal2",
        "sides": [
            (r"^(vid_|apb_|jtag_|scan_|test_mode|clk$|pclk$|tck$|rst_n$|presetn$|test_rst_n$)", "west"),
            (r"^pos\d", "east"),
            (r"^emit[01]_", "north"),
            (r"^emit[23]_", "south"),
        ],
        "macros": {SRAM: ["N", "FS"], "mbf_beam": ["N", "FS"]},
        "keepout": (5.0 / 6.0, 3.0 / 4.0),
        "beam_channel_max": 30.0,
        "chains": {"count": 40, "max": 600, "clocks": {7: "pclk"}},
    },
}

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist_cells(path):
    """Count of each cell master instantiated in a flat synthesized netlist."""
    counts = {}
    with open(path) as handle:
        text = handle.read()
    for master in re.findall(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?\\?[\w\[\].$]+\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        counts[master] = counts.get(master, 0) + 1
    if not counts:
        raise ValueError("no cells in %s" % path)
    return counts


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in re.split(r";\s*\n", match.group(1)) if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", text, re.M):
        x, y, count, step = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    design["rows"] = rows

    components = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        if placed:
            components.append((words[1], words[2], float(placed.group(2)) / units,
                               float(placed.group(3)) / units, placed.group(4)))
        else:
            components.append((words[1], words[2], None, None, None))
    design["components"] = components

    pins = []
    for item in statements(text, "PINS"):
        name = item.split()[1]
        if "USE POWER" in item or "USE GROUND" in item:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \)", item)
        if placed:
            pins.append((name, float(placed.group(2)) / units, float(placed.group(3)) / units))
        else:
            pins.append((name, None, None))
    design["pins"] = pins

    vias = {}
    for item in statements(text, "VIAS"):
        name = item.split()[1]
        layers = set(re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", item)[0]) if "+ LAYERS" in item else set(
            re.findall(r"\+ RECT (\S+)", item))
        vias[name] = layers
    design["vias"] = vias

    shapes = []
    for section in ("SPECIALNETS", "NETS"):
        for item in statements(text, section):
            for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", item)[1:]:
                words = piece.split()
                if not words:
                    continue
                layer = words[0]
                points = []
                via = None
                for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)(?:\s+(\w[\w\[\]]*))?", piece):
                    x, y, tail = match.groups()
                    x = points[-1][0] if x == "*" else float(x) / units
                    y = points[-1][1] if y == "*" else float(y) / units
                    points.append((x, y))
                    if tail and tail not in ("NEW", "ROUTED") and not tail.startswith("+"):
                        via = tail
                shapes.append((layer, points, via))
    design["shapes"] = shapes
    return design


def read_setting(path, name):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "set" and words[1] == name:
                return words[2]
    return None


def read_chains(path):
    chains = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            words = line.split()
            if len(words) >= 6:
                chains.append({"port": int(words[0]), "clock": words[1], "flops": int(words[2]),
                               "first": words[3], "last": words[5]})
    return chains

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def side_of(x, y, die, tolerance=1.0):
    if x is None:
        return "unplaced"
    if x <= die[0] + tolerance:
        return "west"
    if x >= die[2] - tolerance:
        return "east"
    if y <= die[1] + tolerance:
        return "south"
    if y >= die[3] - tolerance:
        return "north"
    return "inside"


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def run_checks(level, design, sizes, setting_layers, chains, start=None, notes=None, synthesized=None):
    target = TARGETS[level]
    results = []
    notes = [] if notes is None else notes

    def record(name, passed, detail):
        results.append((name, passed, detail))

    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    low, high = target["aspect"]
    record("aspect", low <= aspect <= high, "%.3f (%.2f to %.2f)" % (aspect, low, high))

    # Utilization of cells and macros over the core. The target holds at the start of the layout, so a
    # later stage is judged on the starting database and its own figure is only noted.
    def utilization_of(layout):
        if not layout["rows"]:
            return None, []
        rows = layout["rows"]
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 3.78)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        missing = sorted({c[1] for c in layout["components"] if c[1] not in sizes})
        area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in layout["components"]
                   if c[1] in sizes and not c[1].startswith("sg13g2_fill"))
        return area / core_area, missing

    utilization, missing = utilization_of(start or design)
    if utilization is None:
        record("utilization", False, "no rows")
    else:
        low, high = target["utilization"]
        record("utilization" + (" at start" if start else ""), low <= utilization <= high and not missing,
               "%.3f (%.2f to %.2f)%s" % (utilization, low, high,
                                          ", no size for " + " ".join(missing[:5]) if missing else ""))
    if start:
        now, _ = utilization_of(design)
        notes.append("utilization of this stage %s" % ("%.3f" % now if now is not None else "unknown, no rows"))

    # Starting utilization as the outline is derived: the synthesized cells and SRAM, before scan and
    # repair, over the core
    if "synthesized_utilization" in target:
        layout = start or design
        missing = sorted(m for m in (synthesized or {}) if m not in sizes)
        if not synthesized or missing or not layout["rows"]:
            record("synthesized utilization", False,
                   "no synthesized netlist" if not synthesized else
                   "no rows" if not layout["rows"] else "no size for " + " ".join(missing[:5]))
        else:
            rows = layout["rows"]
            core_area = ((max(r[0] + r[2] for r in rows) - min(r[0] for r in rows))
                         * (max(r[1] for r in rows) + 3.78 - min(r[1] for r in rows)))
            area = sum(count * sizes[m][0] * sizes[m][1] for m, count in synthesized.items())
            low, high = target["synthesized_utilization"]
            share = area / core_area
            record("synthesized utilization", low <= share <= high,
                   "%.3f (%.2f to %.2f), %.0f um2 over a core of %.0f um2" % (share, low, high, area, core_area))

    # Macro orientation and place
    macros = [c for c in design["components"] if c[1] in target["macros"]]
    expected = sum(1 for _ in macros)
    wrong = []
    for name, master, x, y, orient in macros:
        if orient not in target["macros"][master]:
            wrong.append("%s %s" % (name, orient))
    record("macro orientation", expected > 0 and not wrong,
           "%d macros%s" % (expected, "; wrong: " + ", ".join(wrong) if wrong else ""))

    if "sram_edge" in target:
        srams = [c for c in macros if c[1] == SRAM]
        ok = len(srams) == 1 and srams[0][3] is not None and \
            abs(srams[0][3] + sizes[SRAM][1] - max(r[1] for r in design["rows"]) - 3.78) < 1.0
        record("grid SRAM on the north edge", ok, srams[0][0] if srams else "no SRAM")

    if level == "mbf_top":
        beams = sorted([c for c in macros if c[1] == "mbf_beam"], key=lambda c: (c[3], c[2]))
        north = [c for c in beams if c[4] == "N"]
        south = [c for c in beams if c[4] == "FS"]
        ok = len(north) == 2 and len(south) == 2
        gaps = []
        for pair in (north, south):
            pair = sorted(pair, key=lambda c: c[2])
            if len(pair) == 2:
                gaps.append(pair[1][2] - (pair[0][2] + sizes["mbf_beam"][0]))
        ok = ok and all(0 <= gap <= target["beam_channel_max"] for gap in gaps)
        record("partition pairs and channels", ok,
               "north %d, south %d, channels %s um" % (len(north), len(south), ", ".join("%.2f" % g for g in gaps)))

        # Keep-out free of cells and of Metal1 to Metal5
        fraction_x, fraction_y = target["keepout"]
        fence = (die[0] + width * fraction_x, die[1] + height * fraction_y, die[2], die[3])
        inside = []
        for name, master, x, y, orient in design["components"]:
            if x is None or master not in sizes:
                continue
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            if overlaps((x, y, x + w, y + h), fence):
                inside.append(name)
        record("keep-out free of cells", not inside,
               "%d cells%s" % (len(inside), ": " + " ".join(inside[:5]) if inside else ""))

        metal = []
        for layer, points, via in design["shapes"]:
            layers = design["vias"].get(via, {via}) if via else {layer}
            if not layers & LOW_LAYERS and layer not in LOW_LAYERS:
                continue
            for x, y in points:
                if fence[0] < x < fence[2] and fence[1] < y < fence[3]:
                    if via or layer in LOW_LAYERS:
                        metal.append("%s at %.1f %.1f" % (via or layer, x, y))
                        break
            if len(points) == 2 and layer in LOW_LAYERS and not via:
                (x1, y1), (x2, y2) = points
                if overlaps((min(x1, x2), min(y1, y2), max(x1, x2) + 0.01, max(y1, y2) + 0.01), fence):
                    metal.append("%s from %.1f %.1f" % (layer, x1, y1))
        metal = sorted(set(metal))
        record("keep-out free of Metal1 to Metal5", not metal,
               "%d shapes%s" % (len(metal), ": " + "; ".join(metal[:3]) if metal else ""))

    # Pin sides
    wrong = []
    for name, x, y in design["pins"]:
        base = re.sub(r"\\?\[.*$", "", name)
        for pattern, side in target["sides"]:
            if re.search(pattern, base):
                actual = side_of(x, y, die)
                if actual != side:
                    wrong.append("%s on %s" % (name, actual))
                break
        else:
            wrong.append("%s has no side" % name)
    record("pin sides", design["pins"] and not wrong,
           "%d pins%s" % (len(design["pins"]), "; " + ", ".join(wrong[:6]) if wrong else ""))

    # Routing layers of the flow
    record("routing layers", setting_layers == target["routing_layers"],
           "%s (%s)" % (setting_layers, target["routing_layers"]))

    # Scan chains
    if chains is not None:
        spec = target["chains"]
        problems = []
        if len(chains) != spec["count"]:
            problems.append("%d chains, not %d" % (len(chains), spec["count"]))
        for chain in chains:
            if chain["flops"] > spec["max"]:
                problems.append("chain %d holds %d" % (chain["port"], chain["flops"]))
            if re.search(r"stage1|\.pin1\b", chain["last"]) and chain["clock"] != "partition":
                problems.append("chain %d ends on %s" % (chain["port"], chain["last"]))
            wanted = spec.get("clocks", {}).get(chain["port"])
            if wanted and chain["clock"] != wanted:
                problems.append("chain %d on %s, not %s" % (chain["port"], chain["clock"], wanted))
        longest = max((c["flops"] for c in chains), default=0)
        record("scan chains", not problems,
               "%d chains, longest %d%s" % (len(chains), longest, "; " + ", ".join(problems[:5]) if problems else ""))
    return results


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--stage", default="place")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings")
    parser.add_argument("--chains")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--start-def", help="starting database, on which utilization is judged")
    parser.add_argument("--synth", help="synthesized netlist, for the starting utilization")
    args = parser.parse_args()

    build = os.path.join("build", args.level)
    def_file = args.def_file or os.path.join(build, args.stage + ".def")
    settings = args.settings or os.path.join("flow", args.level, "setup.tcl")
    chains_file = args.chains or os.path.join(build, "scan_chains.rpt")
    lefs = KIT_LEFS + args.lef
    if args.level == "mbf_top" and not args.lef:
        lefs.append(os.path.join("build", "mbf_beam", "mbf_beam.lef"))

    try:
        sizes = read_lef_sizes(lefs)
        design = read_def(def_file)
        layers = read_setting(settings, "routing_layers")
        chains = read_chains(chains_file) if os.path.exists(chains_file) and args.stage != "floorplan" else None
        if chains is None and args.stage not in ("floorplan", "pdn"):
            raise FileNotFoundError("no scan chain report %s" % chains_file)
        start = read_def(args.start_def) if args.start_def else None
        synth_file = args.synth or os.path.join(build, "synth.v")
        synthesized = read_netlist_cells(synth_file) if "synthesized_utilization" in TARGETS[args.level] else None
        notes = []
        results = run_checks(args.level, design, sizes, layers, chains, start, notes, synthesized)
    except (OSError, ValueError, AttributeError, IndexError, KeyError, StopIteration) as error:
        print("FAIL  check could not run: %s" % error)
        return 1

    failed = 0
    for name, passed, detail in results:
        print("%-4s  %-32s %s" % ("PASS" if passed else "FAIL", name, detail))
        failed += not passed
    for note in notes:
        print("        note: %s" % note)
    print("%s: %d of %d checks failed" % (args.level, failed, len(results)) if failed
          else "%s: all %d checks passed" % (args.level, len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
