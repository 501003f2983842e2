#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : setup, hold, recovery and removal timed flat
# ============================================================================

import argparse
import json
import os
import sys

from timing_sessions import (CORNERS, MODES, PARTITIONS, CheckError, default_netlist, default_spef, spef_in,
                             read_tsv, require, run_session)

HERE = os.path.dirname(os.path.abspath(__file__))
KINDS = ["setup", "hold", "recovery", "removal"]


def region(pin, instances):
    first = pin.split("/", 1)[0]
    return first if "/" in pin and first in instances else "top"


def check_name(side, group):
    if group == "asynchronous":
        return "recovery" if side == "max" else "removal"
    return "setup" if side == "max" else "hold"


def read_checks(path):
    """The paths of one JSON report, each with its group, side, slack in ns and ends."""
    if not os.path.isfile(path):
        raise CheckError("missing report " + path)
    with open(path) as handle:
        try:
            checks = json.load(handle)["checks"]
        except (ValueError, KeyError, TypeError):
            raise CheckError("cannot parse " + path)
    paths = []
    for check in checks:
        try:
            paths.append({"group": check["path_group"], "side": check["path_type"], "slack": check["slack"] * 1e9,
                          "start": check["startpoint"], "end": check["endpoint"]})
        except (KeyError, TypeError):
            raise CheckError("cannot parse a path of " + path)
    return sorted(paths, key=lambda item: item["slack"])


def read_summary(folder):
    """The session's summary: worst slack and violations per check, groups, levels and annotation."""
    summary = {}
    groups = []
    unannotated = []
    for number, row in enumerate(read_tsv(os.path.join(folder, "summary.tsv")), 1):
        key = row[0]
        if key in KINDS and len(row) == 3:
            summary[key] = row[1:]
        elif key == "group" and len(row) == 4 and row[1] in KINDS:
            groups.append((row[1], row[2], float(row[3])))
        elif key == "unparsed":
            raise CheckError("%s: a line of the %s report cannot be parsed: %s" % (folder, row[1], row[-1]))
        elif key == "unannotated" and len(row) == 2:
            unannotated.append(row[1])
        elif key in ("unannotated_loaded", "boundary_pins") and len(row) == 2:
            summary[key] = [int(row[1])]
        elif key == "level_ends" and len(row) == 3:
            summary["level_ends " + row[1]] = [int(row[2])]
        else:
            raise CheckError("%s: line %d of summary.tsv cannot be parsed: %s" % (folder, number, "\t".join(row)))
    for kind in KINDS + ["unannotated_loaded"]:
        if kind not in summary:
            raise CheckError("%s: no %s line in summary.tsv" % (folder, kind))
    return summary, groups, unannotated


def group_problems(groups, worst_paths):
    """Groups of the check summary without a worst path of the same slack, and paths of no such group."""
    problems = []
    for side, kinds in (("max", ("setup", "recovery")), ("min", ("hold", "removal"))):
        expected = {name: slack for kind, name, slack in groups if kind in kinds}
        reported = {}
        for item in worst_paths[side]:
            reported.setdefault(item["group"], item)
        for name, slack in sorted(expected.items()):
            item = reported.get(name)
            # Paths carry four significant digits, the summary four decimals.
            if item is None:
                problems.append("%s group %s has no worst path" % (side, name))
            elif abs(item["slack"] - slack) > 0.0006 + 0.0005 * abs(slack):
                problems.append("%s group %s worst path %.4f ns against %.4f ns" % (side, name, item["slack"], slack))
        for name in sorted(set(reported) - set(expected)):
            problems.append("%s group %s is not in the check summary" % (side, name))
    return problems


def crossing_paths(path, instances):
    if not os.path.isfile(path):
        raise CheckError("missing report " + path)
    with open(path) as handle:
        checks = json.load(handle)["checks"]
    paths = []
    seen = set()
    for check in checks:
        if (check["startpoint"], check["endpoint"]) in seen:
            continue
        seen.add((check["startpoint"], check["endpoint"]))
        start = check["startpoint"]
        end = check["endpoint"]
        paths.append({"slack": check["slack"] * 1e9, "start": start, "end": end, "group": check.get("path_group", ""),
                      "way": "%s -> %s" % (region(start, instances), region(end, instances))})
    return sorted(paths, key=lambda item: item["slack"])


def main():
    parser = argparse.ArgumentParser(description="Time a level flat with its partitions in every mode and corner.")
    parser.add_argument("--level", default="mbf_top", choices=sorted(PARTITIONS))
    parser.add_argument("--netlist",
                        help="final netlist of the level (build/signoff/LEVEL/layout/final.v, else build/LEVEL/final.v)")
    parser.add_argument("--spef-dir", help="folder of the level's CORNER.spef (build/signoff/LEVEL/parasitics)")
    parser.add_argument("--partition-netlist", help="final netlist of the partition (as for the level)")
    parser.add_argument("--partition-spef-dir", help="folder of the partition's CORNER.spef")
    parser.add_argument("--no-parasitics", action="append", default=[], metavar="LEVEL",
                        help="time LEVEL on its netlist alone, while it has no parasitics; the check then fails")
    parser.add_argument("--sdc-dir", help="folder of the level's MODE.sdc (constraints/LEVEL)")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--timer", default=os.environ.get("TIMER"), help="timer command (the place-and-route tool; TIMER)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--paths", type=int, default=10, help="crossing paths printed per session and side")
    parser.add_argument("--level-paths", type=int, default=5, help="worst paths kept per level, mode, corner and check")
    parser.add_argument("--out", help="work folder (build/timing/flat_LEVEL)")
    args = parser.parse_args()

    level = args.level
    partitions = PARTITIONS[level]
    masters = sorted({master for _, master in partitions})
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    out = args.out or os.path.join("build", "timing", "flat_" + level)
    sdc_dir = args.sdc_dir or os.path.join("constraints", level)
    netlist = args.netlist or default_netlist(level)
    partition_netlists = {master: args.partition_netlist or default_netlist(master) for master in masters}

    def spef(owner, folder, corner):
        if owner in args.no_parasitics:
            return ""
        if folder:
            return spef_in(folder, corner)
        return default_spef(owner, corner)

    levels = [level, ""]
    if partitions:
        levels += [masters[0], " ".join(instance for instance, _ in partitions)]

    results = []
    crossings = []
    worst_groups = []
    level_paths = []
    notes = []
    try:
        for corner in corners:
            if corner not in CORNERS:
                raise CheckError("unknown corner " + corner)
        for mode in modes:
            if mode not in MODES:
                raise CheckError("unknown mode " + mode)

        # Every input is checked before the first session starts.
        needed = [netlist, os.path.join(HERE, "flat_timing.tcl")] + list(partition_netlists.values())
        for corner in corners:
            needed += CORNERS[corner][1]
            needed += [path for path in [spef(level, args.spef_dir, corner)] if path]
            needed += [path for path in [spef(master, args.partition_spef_dir, corner) for master in masters] if path]
        needed += [os.path.join(sdc_dir, mode + ".sdc") for mode in modes]
        require(needed)
        for name in [netlist] + list(partition_netlists.values()):
            print("netlist     %s" % name)
        for corner in corners:
            for owner, folder in [(level, args.spef_dir)] + [(master, args.partition_spef_dir) for master in masters]:
                print("parasitics  %s" % (spef(owner, folder, corner) or owner + " " + corner + ": none"))

        for mode in modes:
            for corner in corners:
                folder = os.path.join(out, "%s_%s" % (mode, corner))
                pairs = []
                for instance, master in partitions:
                    pairs += [instance, spef(master, args.partition_spef_dir, corner)]
                settings = {
                    "top": level,
                    "libraries": CORNERS[corner][1],
                    "netlists": list(partition_netlists.values()) + [netlist],
                    "top_spef": spef(level, args.spef_dir, corner),
                    "partitions": pairs,
                    "sdc": os.path.join(sdc_dir, mode + ".sdc"),
                    "out": folder,
                    "path_count": args.paths,
                    "levels": levels,
                    "level_paths": args.level_paths,
                }
                log = run_session(args.timer, os.path.join(HERE, "flat_timing.tcl"), folder, settings,
                                  args.threads, args.timeout)
                summary, groups, unannotated_names = read_summary(folder)
                for kind in KINDS:
                    worst, count = summary[kind]
                    worst = float(worst) if worst else None
                    results.append((mode, corner, kind, worst, int(count)))
                unannotated = summary["unannotated_loaded"][0]
                results.append((mode, corner, "annotation", None, unannotated))
                if unannotated:
                    notes.append("%s %s: %d loaded nets without parasitics, such as %s"
                                 % (mode, corner, unannotated, " ".join(unannotated_names[:3])))

                # Worst path of every group, which must agree with the check summary
                worst_paths = {side: read_checks(os.path.join(folder, "groups_%s.json" % side))
                               for side in ("max", "min")}
                problems = group_problems(groups, worst_paths)
                results.append((mode, corner, "groups", None, len(problems)))
                notes += ["%s %s: %s" % (mode, corner, problem) for problem in problems]
                for side in ("max", "min"):
                    seen = set()
                    for item in worst_paths[side]:
                        if item["group"] not in seen:
                            seen.add(item["group"])
                            worst_groups.append((mode, corner, item))

                # Worst paths ending in each level
                for name in levels[0::2]:
                    if "level_ends " + name not in summary:
                        raise CheckError("%s: no level_ends line of %s in summary.tsv" % (folder, name))
                    for side in ("max", "min"):
                        for item in read_checks(os.path.join(folder, "level_%s_%s.json" % (name, side))):
                            level_paths.append((name, mode, corner, item))
                for line in log.splitlines():
                    if "STA-3192" in line:
                        notes.append("%s %s: %s" % (mode, corner, line.split("] ", 1)[-1]))
                instances = [instance for instance, _ in partitions]
                for side in ("max", "min"):
                    for item in crossing_paths(os.path.join(folder, "crossing_%s.json" % side), instances):
                        crossings.append((mode, corner, side, item))
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL  check could not run: %s" % error)
        return 1

    # Results
    failed = 0
    print("%-4s  %-6s %-6s %-10s %10s %6s" % ("", "mode", "corner", "check", "worst ns", "fails"))
    for mode, corner, kind, worst, count in results:
        bad = count > 0 or (worst is not None and worst < 0)
        failed += bad
        shown = "%10.3f" % worst if worst is not None else "%10s" % "none"
        if kind in ("annotation", "groups"):
            shown = "%10s" % "-"
        print("%-4s  %-6s %-6s %-10s %s %6d" % ("FAIL" if bad else "PASS", mode, corner, kind, shown, count))

    for name in args.no_parasitics:
        failed += 1
        print("FAIL  %s timed without parasitics" % name)

    # Worst path of every group
    print("\nWorst path of each group (full paths in %s/MODE_CORNER/groups_*.rpt)" % out)
    print("%-6s %-6s %-8s %-12s %9s  %s" % ("mode", "corner", "check", "group", "slack", "startpoint -> endpoint"))
    for mode, corner, item in worst_groups:
        print("%-6s %-6s %-8s %-12s %9.3f  %s -> %s" % (mode, corner, check_name(item["side"], item["group"]),
                                                      item["group"], item["slack"], item["start"], item["end"]))

    # Worst setup and hold paths ending in each level
    print("\nWorst %d setup and hold paths ending in each level (full paths in %s/MODE_CORNER/level_*.rpt)"
          % (args.level_paths, out))
    print("%-9s %-6s %-6s %-8s %-12s %9s  %s" % ("level", "mode", "corner", "check", "group", "slack",
                                                "startpoint -> endpoint"))
    for name in levels[0::2]:
        for mode in modes:
            for corner in corners:
                for check in ("setup", "hold"):
                    chosen = []
                    ends = set()
                    for entry in level_paths:
                        item = entry[3]
                        if entry[:3] != (name, mode, corner) or check_name(item["side"], item["group"]) != check:
                            continue
                        if item["end"] not in ends:
                            ends.add(item["end"])
                            chosen.append(item)
                    chosen = sorted(chosen, key=lambda item: item["slack"])[:args.level_paths]
                    if not chosen:
                        print("%-9s %-6s %-6s %-8s %-12s %9s" % (name, mode, corner, check, "-", "none"))
                    for item in chosen:
                        print("%-9s %-6s %-6s %-8s %-12s %9.3f  %s -> %s" % (name, mode, corner, check, item["group"],
                                                                           item["slack"], item["start"], item["end"]))

    # Worst paths across a partition boundary
    if partitions:
        print("\nWorst paths across a partition boundary (full paths in %s/MODE_CORNER/crossing_*.rpt)" % out)
        print("%-6s %-6s %-8s %9s  %-16s %s" % ("mode", "corner", "check", "slack", "direction",
                                                 "startpoint -> endpoint"))
        for mode, corner, side, item in sorted(crossings, key=lambda entry: entry[3]["slack"])[:args.paths]:
            print("%-6s %-6s %-8s %9.3f  %-16s %s -> %s" % (mode, corner, check_name(side, item["group"]),
                                                          item["slack"], item["way"], item["start"], item["end"]))
        worst = {}
        for mode, corner, side, item in crossings:
            key = (check_name(side, item["group"]), item["way"])
            if key not in worst or item["slack"] < worst[key][0]:
                worst[key] = (item["slack"], mode, corner)
        for (name, way), (slack, mode, corner) in sorted(worst.items()):
            print("worst crossing %-8s %-16s %9.3f ns (%s %s)" % (name, way, slack, mode, corner))

    for note in notes:
        print("note: " + note)
    total = len(results) + len(args.no_parasitics)
    print("%s flat: %d of %d items failed" % (level, failed, total) if failed
          else "%s flat: all %d items passed" % (level, total))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
