#!/usr/bin/env python3
# ============================================================================
# compare_rtl_activity.py : power-window activity of two RTL versions
# ============================================================================

"""Activity of two RTL trees in the windows of the power runs, compared."""

import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_activity as activity  # noqa: E402

ROOT = activity.ROOT
CLOCK_PERIOD_PS = 8695
SRAM_PINS = ("A_MEN", "A_BIST_MEN", "A_BIST_EN", "A_REN", "A_WEN", "A_BIST_REN", "A_BIST_WEN")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default=ROOT, help="tree holding rtl/ and tb/ of the first version")
    parser.add_argument("--new", default=os.path.join(ROOT, "build", "eco", "src"),
                        help="tree holding rtl/ and tb/ of the second version")
    parser.add_argument("--ports-from", default="build/mbf_top/final.v",
                        help="top netlist whose ports the power runs record")
    parser.add_argument("--flops-top", default="build/mbf_top/synth.v",
                        help="synthesized top, for the register bits and their clocks")
    parser.add_argument("--flops-beam", default="build/mbf_beam/synth.v",
                        help="synthesized partition, for the register bits and their clocks")
    parser.add_argument("--out", default="build/rtl_activity")
    parser.add_argument("--runs", nargs="+", default=list(activity.RUNS), choices=list(activity.RUNS))
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs of each build")
    parser.add_argument("--compare-only", action="store_true", help="read the traces of an earlier run")
    parser.add_argument("--reference", default="build/power/power.rpt",
                        help="power report of the first version's final netlists")
    parser.add_argument("--added-cells", type=int, default=35, help="cells that the second version adds to a partition")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def tree_files(tree):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return [os.path.join(tree, path) for path in design["files"]]


def rtl_sram_paths():
    paths = ["dut.g_bank[%d].u_bank.u_sram.u_macro" % bank for bank in range(8)]
    return paths + ["dut.u_beam%d.u_grid.u_sram.u_macro" % beam for beam in range(4)]


def build_tree(label, tree, ports, out, threads):
    folder = os.path.join(out, label)
    os.makedirs(folder, exist_ok=True)
    recorder = os.path.join(folder, "power_record.sv")
    replay = os.path.join(folder, "rtl_replay.sv")
    activity.write_recorder(ports, recorder)
    activity.write_replay(ports, replay, rtl_sram_paths())
    bench = [activity.POWER_DUMP, os.path.join(tree, "tb", "mbf_tb.sv"), activity.CLOCK_GATE_MODEL]
    sources = tree_files(tree)
    recording = activity.build("rtl", bench + [activity.SRAM_FILL, recorder] + activity.SRAM_MODELS + sources,
                               ["--top-module", "power_dump"], folder, threads)
    replay_files = [replay, activity.CLOCK_GATE_MODEL, activity.SRAM_FILL] + activity.SRAM_MODELS + sources
    replaying = activity.build("replay", replay_files, activity.TRACE + ["--top-module", "power_replay"], folder,
                               threads)
    return recording, replaying


def run_tree(label, binaries, ports, name, out):
    """Record one run of one tree, then replay it traced over its window.

    The simulator does not trace the testbench's scope, so the port record is
    replayed on the RTL alone, as the power check replays it on the netlists.
    """
    folder = os.path.join(out, label)
    recording, replaying = binaries
    window = activity.rtl_run(recording, name, folder, [])
    stimulus = os.path.join(folder, "%s.stimulus" % name)
    replayed = os.path.join(folder, "%s.replay" % name)
    activity.shift_data(ports, stimulus, replayed)
    saif = os.path.join(folder, "%s.saif" % name)
    log = os.path.join(folder, "replay_%s.log" % name)
    activity.run([replaying, "+stimulus=%s" % replayed,
                  "+responses=%s" % os.path.join(folder, "%s.replay.responses" % name), "+activity=%s" % saif,
                  "+window_start_ns=%d" % window[0], "+window_end_ns=%d" % window[1]], log, timeout=3600)
    settled = activity.settled_ps(ports, stimulus, window[0] * 1000)
    difference, compared = activity.compare_responses(
        ports, os.path.join(folder, "%s.rtl.responses" % name),
        os.path.join(folder, "%s.replay.responses" % name), settled, window[1] * 1000)
    peak = re.search(r"FIGURE sram_enable_peak (\d+)", open(log).read())

    # Reruns from random starts, as the power check makes them
    starts = [activity.start_run(recording, ports, name, window, seed, folder, [])
              for seed in activity.START_SEEDS]
    return {"window": window, "replay_difference": difference, "changes_compared": compared,
            "sram_enable_peak": int(peak.group(1)) if peak else None, "saif": saif,
            "start_differences": [start for start in starts if start]}


# ----------------------------------------------------------------------------
# Traces
# ----------------------------------------------------------------------------


def read_saif(path):
    """Nets of a SAIF file as {path: (T1, TC)}, paths joined with '/' below the replay."""
    nets = {}
    scopes = []
    depth = 0
    net_line = re.compile(r"\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                scopes.append((depth, stripped.split()[-1].replace("\\", "")))
            else:
                match = net_line.match(line)
                if match and scopes:
                    name = "/".join(scope for _, scope in scopes[1:]) + "/" + match.group(1).replace("\\", "")
                    nets[name.lstrip("/")] = (int(match.group(2)), int(match.group(3)))
            depth += line.count("(") - line.count(")")
            while scopes and depth <= scopes[-1][0]:
                scopes.pop()
    return nets


def rising(nets, name):
    level = nets.get(name)
    return None if level is None else (level[1] + 1) // 2


def read_cells(netlist):
    """Clock gates and flops of a synthesized netlist.

    Gates as {name: (gate net, clock net, gated clock net)}, flops as
    {name: (Q net, clock net)}.
    """
    with open(netlist) as handle:
        text = handle.read()
    gates = {}
    flops = {}
    cell = re.compile(r"^\s+(sg13g2_\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in cell.finditer(text):
        kind, name = match.group(1), match.group(2).lstrip("\\")
        pins = {key: value.strip().lstrip("\\") for key, value in pin.findall(match.group(3))}
        if "slgcp" in kind or "lgcp" in kind:
            gates[name] = (pins.get("GATE"), pins.get("CLK"), pins.get("GCLK"))
        elif "CLK" in pins and "Q" in pins:
            flops[name] = (pins["Q"], pins["CLK"])
    return gates, flops


def flop_map(netlist, prefix):
    """Register bits of a netlist with the RTL clock that reaches each.

    Every flop is followed up its clock through inferred gates to the first
    clk_gate of the RTL or to a port. Returns [(Q net path, clock path,
    inferred gate or None)] with paths as in the trace.
    """
    gates, flops = read_cells(netlist)
    driver = {gclk: name for name, (_, _, gclk) in gates.items()}
    bits = []
    for _, (q, clock) in flops.items():
        inferred = None
        while clock in driver and not driver[clock].endswith(".u_icg"):
            inferred = inferred or driver[clock]
            clock = gates[driver[clock]][1]
        if clock in driver:
            source = driver[clock][:-len(".u_icg")].replace(".", "/") + "/gclk"
        else:
            source = clock.replace(".", "/")
        bits.append((prefix + q.replace(".", "/"), prefix + source, inferred))
    return bits


def measure(nets, bits, window_ps):
    """Counts of one trace, by block of the design."""
    blocks = {}

    def block_of(path):
        match = re.match(r"dut/(u_beam\d)/", path)
        return match.group(1) if match else "mbf_top"

    def entry(block):
        return blocks.setdefault(block, {"gates": 0, "gate_opens": 0, "bits": 0, "bits_traced": 0,
                                         "register_edges": 0, "register_toggles": 0})

    for name in nets:
        if name.endswith("/gclk") and name[:-5] + "/test_en" in nets:
            counts = entry(block_of(name))
            counts["gates"] += 1
            counts["gate_opens"] += rising(nets, name)
    missing = []
    for q, clock, _ in bits:
        counts = entry(block_of(q))
        counts["bits"] += 1
        if q not in nets or clock not in nets:
            missing.append((q, clock))
            continue
        counts["bits_traced"] += 1
        counts["register_edges"] += rising(nets, clock)
        counts["register_toggles"] += nets[q][1]
    sram = {}
    for name, (high, toggles) in nets.items():
        match = re.match(r"(.*u_sram/u_macro)/(\w+)$", name)
        if match and match.group(2) in SRAM_PINS:
            sram.setdefault(match.group(1), {})[match.group(2)] = {
                "toggles": toggles, "high_cycles": round(high / CLOCK_PERIOD_PS, 1)}
    return {"blocks": blocks, "missing": missing, "sram": sram, "window_ps": window_ps}


def differences(base, new, bits):
    """Nets whose toggles or high time differ, sorted by kind."""
    registers = {q for q, _, _ in bits}
    found = {"gates": [], "registers": [], "sram": [], "ports": [], "other": [], "added": [], "removed": []}
    for name in sorted(set(base) | set(new)):
        if base.get(name) == new.get(name):
            continue
        row = (name, base.get(name), new.get(name))
        if name not in base:
            found["added"].append(row)
        elif name not in new:
            found["removed"].append(row)
        elif name.endswith("/gclk"):
            found["gates"].append(row)
        elif name in registers:
            found["registers"].append(row)
        elif "u_macro/" in name:
            found["sram"].append(row)
        elif "/" not in name:
            found["ports"].append(row)
        else:
            found["other"].append(row)
    return found


def same_file(first, second):
    with open(first) as one, open(second) as two:
        for number, (left, right) in enumerate(zip(one, two)):
            if left != right:
                return "line %d: %s | %s" % (number + 1, left.strip(), right.strip())
        rest_one = one.read()
        rest_two = two.read()
    if rest_one or rest_two:
        return "lengths differ"
    return None


# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

# Partition nets that reach the release terms of the second version, and the
# held updates' controls, which synthesis may merge with those terms
RELEASE_INPUTS = (["u_pos/line_skipped", "u_fetch/busy"] + ["u_fetch/holds_any[%d]" % e for e in range(3)]
                  + ["g_emitter[%d]/u_stage/held[%d]" % (e, j) for e in range(3) for j in range(4)])
HELD_CONTROLS = ["g_emitter[%d]/u_stage/%s" % (e, net) for e in range(3) for net in ("alloc_go", "clear_go", "flush")]
VOLTAGE = 1.2


def and2_figures():
    """Energy in J of one output transition of sg13g2_and2_1 driving three inputs, and its leakage in W."""
    with open(activity.CELL_LIB) as handle:
        text = handle.read()
    start = re.search(r'cell\s*\("?sg13g2_and2_1"?\)', text).start()
    body = text[start:text.index("\n  cell", start + 10)]
    leakage = float(re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", body).group(1)) * 1e-12
    capacitance = float(re.search(r'pin\s*\("?A"?\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.eE+-]+)', body, re.S).group(1))
    output = body[re.search(r'pin\s*\("?X"?\)', body).start():]
    middles = []
    for table in re.findall(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\);", output, re.S):
        numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", table)]
        middles.append(numbers[len(numbers) // 2])
    internal = sum(middles) / len(middles) * 1e-12
    switching = 0.5 * 3 * capacitance * 1e-12 * VOLTAGE ** 2
    return internal + switching, leakage


def reference_cells(path):
    """Standard-cell power in W of each run of a power report."""
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 7 and fields[0] in activity.RUNS and fields[-1].endswith("%"):
                found[fields[0]] = float(fields[2]) * 1e-3
    return found


def estimate(summary, trees_saif, cells, reference):
    """Power that the second version adds in each run, from its traces.

    direct: every added cell output switches once for each change of a net
    that the release terms read. bound: every added cell switches at the rate
    of the busiest of those nets and of the held updates' controls. Both add
    the cells' leakage. Neither holds a difference in the activity of the
    first version's nets, so a run with one is marked.
    """
    energy, leakage = and2_figures()
    rows = {}
    for name, run in summary["runs"].items():
        nets = trees_saif[name]
        seconds = run["new"]["window_ps"] * 1e-12
        direct = 0.0
        bound = 0.0
        for beam in range(4):
            prefix = "dut/u_beam%d/" % beam
            inputs = [nets.get(prefix + net, (0, 0))[1] for net in RELEASE_INPUTS]
            controls = [nets.get(prefix + net, (0, 0))[1] for net in HELD_CONTROLS]
            direct += sum(inputs) * energy / seconds
            bound += cells * max(inputs + controls) * energy / seconds
        still = 4 * cells * leakage
        moved = sum(len(found) for kind, found in run["differences"].items() if kind != "added")
        rows[name] = {"direct_w": direct + still, "bound_w": bound + still, "leakage_w": still,
                      "reference_w": reference.get(name), "nets_differing": moved}
    return {"energy_j": energy, "leakage_w": leakage, "cells": cells, "runs": rows}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    args = parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    ports = activity.top_ports(args.ports_from)
    trees = {"base": os.path.abspath(args.base), "new": os.path.abspath(args.new)}

    results = {}
    if not args.compare_only:
        with ThreadPoolExecutor(max_workers=2) as pool:
            built = {label: pool.submit(build_tree, label, tree, ports, out, args.threads)
                     for label, tree in trees.items()}
            binaries = {label: job.result() for label, job in built.items()}
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {(label, name): pool.submit(run_tree, label, binaries[label], ports, name, out)
                    for name in args.runs for label in trees}
            for key, job in jobs.items():
                results["%s %s" % key] = job.result()
        with open(os.path.join(out, "runs.json"), "w") as handle:
            json.dump(results, handle, indent=2)
    else:
        with open(os.path.join(out, "runs.json")) as handle:
            results = json.load(handle)

    bits = flop_map(args.flops_top, "dut/")
    beam_bits = flop_map(args.flops_beam, "")
    for beam in range(4):
        bits += [("dut/u_beam%d/%s" % (beam, q), "dut/u_beam%d/%s" % (beam, clock), inferred)
                 for q, clock, inferred in beam_bits]

    summary = {"trees": trees, "runs": {}}
    new_traces = {}
    failed = []
    for name in args.runs:
        run = {}
        traces = {}
        for label in trees:
            result = results["%s %s" % (label, name)]
            if result["replay_difference"]:
                failed.append("%s %s: replay differs from its recorded run, %s" % (
                    label, name, result["replay_difference"]))
            for start in result.get("start_differences", []):
                failed.append("%s %s: %s" % (label, name, start))
            traces[label] = read_saif(result["saif"])
            window_ps = (result["window"][1] - result["window"][0]) * 1000
            run[label] = dict(measure(traces[label], bits, window_ps), window=result["window"],
                              sram_enable_peak=result["sram_enable_peak"],
                              changes_compared=result["changes_compared"])
        folders = {label: os.path.join(out, label) for label in trees}
        run["port_record"] = {
            kind: same_file(os.path.join(folders["base"], "%s.%s" % (name, kind)),
                            os.path.join(folders["new"], "%s.%s" % (name, kind)))
            for kind in ("stimulus", "rtl.responses")}
        run["differences"] = differences(traces["base"], traces["new"], bits)
        summary["runs"][name] = run
        new_traces[name] = traces["new"]

    reference = reference_cells(args.reference) if os.path.isfile(args.reference) else {}
    if not reference:
        failed.append("no reference power in %s" % args.reference)
    summary["estimate"] = estimate(summary, new_traces, args.added_cells, reference)

    with open(os.path.join(out, "compare.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    report(summary, os.path.join(out, "compare.txt"))
    print(open(os.path.join(out, "compare.txt")).read())
    for line in failed:
        print("FAIL  %s" % line)
    return 1 if failed else 0


def report(summary, path):
    lines = []
    for name, run in summary["runs"].items():
        lines.append("run %s, window %d to %d ns (base), %d to %d ns (new)" % (
            name, run["base"]["window"][0], run["base"]["window"][1], run["new"]["window"][0],
            run["new"]["window"][1]))
        lines.append("  %-8s %6s %12s %12s %8s %14s %14s %14s %14s" % (
            "block", "gates", "opens base", "opens new", "bits", "edges base", "edges new",
            "toggles base", "toggles new"))
        for block in sorted(run["base"]["blocks"]):
            base = run["base"]["blocks"][block]
            new = run["new"]["blocks"].get(block, {})
            lines.append("  %-8s %6d %12d %12d %8d %14d %14d %14d %14d" % (
                block, base["gates"], base["gate_opens"], new.get("gate_opens", 0), base["bits_traced"],
                base["register_edges"], new.get("register_edges", 0), base["register_toggles"],
                new.get("register_toggles", 0)))
        missing = len(run["base"]["missing"])
        if missing:
            lines.append("  register bits not found in the trace: %d, first %s" % (
                missing, run["base"]["missing"][0][0]))
        enables = {label: sum(pins.get("A_MEN", {}).get("toggles", 0) + pins.get("A_BIST_MEN", {}).get("toggles", 0)
                              for pins in run[label]["sram"].values()) for label in ("base", "new")}
        lines.append("  SRAM enable toggles base %d new %d, enable peak base %s new %s" % (
            enables["base"], enables["new"], run["base"]["sram_enable_peak"], run["new"]["sram_enable_peak"]))
        lines.append("  port record: stimulus %s, responses %s" % (
            run["port_record"]["stimulus"] or "same", run["port_record"]["rtl.responses"] or "same"))
        for kind, rows in run["differences"].items():
            if kind == "added":
                moving = [row for row in rows if row[2][1]]
                lines.append("  nets of the second version alone: %d, %d of them changing" % (len(rows), len(moving)))
                rows = moving
            else:
                lines.append("  nets that differ, %s: %d" % (kind, len(rows)))
            for row in rows[:40]:
                lines.append("    %-56s %-22s %s" % (row[0], row[1], row[2]))
        lines.append("")

    figures = summary.get("estimate")
    if figures:
        lines.append("added power: %d cells a partition, %.1f fJ an output change, %.3f nW leakage a cell" % (
            figures["cells"], figures["energy_j"] * 1e15, figures["leakage_w"] * 1e9))
        rows = figures["runs"]
        full = rows.get("workload", {}).get("reference_w")
        lines.append("  %-16s %12s %10s %10s %12s %10s %10s" % (
            "run", "release mW", "direct uW", "bound uW", "bound mW", "share", "bound"))
        for name, row in rows.items():
            if row["reference_w"] is None or not full:
                continue
            new_full = full + rows["workload"]["bound_w"]
            lines.append("  %-16s %12.3f %10.3f %10.3f %12.3f %9.2f%% %9.2f%%" % (
                name, row["reference_w"] * 1e3, row["direct_w"] * 1e6, row["bound_w"] * 1e6,
                (row["reference_w"] + row["bound_w"]) * 1e3, 100 * row["reference_w"] / full,
                100 * (row["reference_w"] + row["bound_w"]) / new_full))
            if row["nets_differing"]:
                lines.append("    %d nets of the first version differ in this run, which the estimate leaves out" % (
                    row["nets_differing"]))
        if full and "partial" in rows and rows["partial"]["reference_w"]:
            worst = (rows["partial"]["reference_w"] + rows["partial"]["bound_w"]) / full
            lines.append("  partial with its bound over full load without one: %.3f%%, %.3f points below 65%%" % (
                100 * worst, 65 - 100 * worst))
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
