#!/usr/bin/env python3
# ============================================================================
# power_activity.py : switching activity of the power runs
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from itertools import zip_longest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]
POWER_DUMP = os.path.join(ROOT, "tests", "power", "power_dump.sv")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tests", "power", "sg13g2_slgcp_1.v")
SRAM_FILL = os.path.join(ROOT, "tests", "power", "sram_fill.sv")
CLOCKS = ("clk", "pclk", "tck")
RESETS = ("rst_n", "presetn", "test_rst_n")

SIMULATOR = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-INITIALDLY", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "+define+FUNCTIONAL",
             "--x-assign", "unique", "--x-initial", "unique"]
TRACE = ["--trace-saif", "--trace-underscore"]

# Runs of the testbench: plusargs, the emitter enables that the run must
# leave in EMIT_EN, and the figures that bound its window, the bench's own
# first. The bench ignores a plusarg that it does not know, so the enables
# show that a pattern was run.
RUNS = {
    "workload":        (["+test=workload"], 0xFFF, [("load_start_ns", "load_end_ns")]),
    "partial":         (["+test=partial"], 0x666, [("partial_start_ns", "partial_end_ns"),
                                                   ("first_position_ns", "last_sample_ns")]),
    "partial_beams23": (["+test=partial", "+pattern=beams23"], 0x03F, [("partial_start_ns", "partial_end_ns"),
                                                                       ("first_position_ns", "last_sample_ns")]),
    "idle":            (["+test=idle"], 0xFFF, [("idle_start_ns", "idle_end_ns")]),
    "bist":            (["+test=bist"], 0xFFF, [("bist_start_ns", "bist_end_ns")]),
}
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Seeds of the RTL reruns from random register and memory starts, whose port
# records must equal the recorded run's from its last reset on
START_SEEDS = (1, 2)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/mbf_top/final.v")
    parser.add_argument("--beam", default="build/mbf_beam/final.v")
    parser.add_argument("--design", default="design.json",
                        help="design description whose RTL and testbench the RTL runs build")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--build-dir", help="folder of the simulator builds, --out unless given")
    parser.add_argument("--gate-build-dir", help="folder of the netlists' build, --build-dir unless given")
    parser.add_argument("--runs", nargs="+", default=list(RUNS), choices=list(RUNS))
    parser.add_argument("--stimulus-for", action="append", default=[], metavar="RUN=FILE",
                        help="replay FILE in place of the RTL run's own port record")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each gate-level run")
    parser.add_argument("--rtl-plusarg", action="append", default=[], metavar="PLUSARG",
                        help="add PLUSARG to every RTL run, such as +sram_fill=off")
    parser.add_argument("--start-check-only", action="store_true",
                        help="stop after the RTL runs from random starts")
    parser.add_argument("--keep-going", action="store_true",
                        help="go on past a run that fails, keep the activity of runs whose ports differ "
                             "from the RTL, marked, and fail at the end")
    return parser.parse_args()


class RunFailed(Exception):
    pass


def run(command, log, timeout=None, cwd=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise RunFailed("%s timed out after %d s, see %s" % (command[0], timeout, log))
    if result.returncode != 0:
        raise RunFailed("%s exited %d, see %s" % (os.path.basename(command[0]), result.returncode, log))
    return time.time() - start


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def figures(log):
    found = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\w+) (-?\d+)", line)
            if match:
                found[match.group(1)] = int(match.group(2))
    return found


def errors(log):
    with open(log) as handle:
        return [line.rstrip() for line in handle if line.startswith("ERROR") or "%Error" in line]


# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------


def stamp_of(command, files):
    digest = hashlib.md5(" ".join(command).encode())
    for path in files:
        status = os.stat(path)
        digest.update(("%s %d %d" % (path, status.st_size, int(status.st_mtime))).encode())
    return digest.hexdigest()


def build(name, files, options, out, jobs):
    folder = os.path.join(out, "obj_" + name)
    listing = os.path.join(out, name + ".f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = SIMULATOR + options + ["-j", str(jobs), "-Mdir", folder, "-f", listing]
    stamp = os.path.join(folder, "build.stamp")
    signature = stamp_of(command, files)
    binary = os.path.join(folder, "V" + options[options.index("--top-module") + 1])
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == signature:
        print("build %s: up to date" % name)
        return binary
    seconds = run(command, os.path.join(out, name + "_build.log"))
    with open(stamp, "w") as handle:
        handle.write(signature)
    print("build %s: %.0f s" % (name, seconds))
    return binary


def cell_models(out):
    path = os.path.join(out, "cells.v")
    script = os.path.join(out, "cells.ys")
    with open(script, "w") as handle:
        handle.write("read_liberty -ignore_miss_func %s\nwrite_verilog -noattr %s\n" % (CELL_LIB, path))
    run(["yosys", "-q", script], os.path.join(out, "cells.log"))
    return path


# ----------------------------------------------------------------------------
# Port recorder and replay
# ----------------------------------------------------------------------------

# The testbench's own variables cannot be traced by the simulator, and
# whatever it instantiates is then left out of the trace too. So the RTL
# run records every change at the top's ports, and the netlists run alone
# under a replay of that record, with the responses compared.


def top_ports(netlist):
    """Ports of mbf_top as (direction, name, width), from the netlist."""
    with open(netlist) as handle:
        text = handle.read()
    start = text.index("module mbf_top ")
    ports = []
    for line in text[text.index(";", start) + 1:].split("\n"):
        match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);", line)
        if match:
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            ports.append((match.group(1), match.group(4), width))
        elif line.strip().startswith(("wire", "sg13g2", "RM_", "mbf_beam", "assign")):
            break
    if not ports:
        raise RunFailed("no ports of mbf_top in %s" % netlist)
    return ports


# Time stamps in picoseconds. The simulator evaluates $realtime inside an
# expression in whole time units (1 ns here), so it is copied into a real
# first, or every change is cut to the nanosecond.
STAMP_FUNCTION = """  function automatic longint stamp_ps();
    real now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction"""


def logger(ports, prefix, handle):
    lines = []
    for index, (direction, name, _) in enumerate(ports):
        wanted = direction == "input" if handle == "stimulus" else (direction == "output" and
                                                                   not name.startswith("scan_"))
        if wanted:
            lines.append("  always @(%s%s) if (%s != 0) $fwrite(%s, \"%%0d %d %%h\\n\", stamp_ps(), %s%s);" % (
                prefix, name, handle, handle, index, prefix, name))
    return "\n".join(lines)


def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as handle:
        handle.write(text)


def shift_data(ports, source, target):
    """Stimulus with every change but the clocks' 1 ps late.

    The testbench changes its data in the time step of a clock edge, after
    the design has sampled it. Replayed in that same step, the change could
    reach the flops before the edge, so it is moved just past it.
    """
    clocks = {str(index) for index, (_, name, _) in enumerate(ports) if name in CLOCKS}
    events = []
    edges = set()
    with open(source) as handle:
        for order, line in enumerate(handle):
            when, index, value = line.split()
            if index in clocks:
                edges.add(int(when))
            events.append((int(when) + (0 if index in clocks else 1), order, index, value))
    events.sort()

    # A change moved onto another clock's edge would meet that edge in the
    # wrong order, so such a record is refused.
    for when, _, index, _ in events:
        if index not in clocks and when in edges:
            raise RunFailed("input %s changes 1 ps after a clock edge at %d ps, on another clock's edge" % (
                ports[int(index)][1], when - 1))
    with open(target, "w") as handle:
        for when, _, index, value in events:
            handle.write("%d %s %s\n" % (when, index, value))


def write_recorder(ports, path):
    prefix = "power_dump.bench.dut."
    initial = "\n".join("    $fwrite(stimulus, \"0 %d %%h\\n\", %s%s);" % (index, prefix, name)
                        for index, (direction, name, _) in enumerate(ports) if direction == "input")
    write_if_changed(path, """// ============================================================================
// power_record.sv : port recorder of the RTL run, generated
// ============================================================================

`timescale 1ns/1ps

module power_record;

  integer stimulus  = 0;
  integer responses = 0;
  string  file;

%s

  initial begin
    if ($value$plusargs("stimulus=%%s", file)) stimulus = $fopen(file, "w");
    if ($value$plusargs("responses=%%s", file)) responses = $fopen(file, "w");
    if (stimulus != 0) begin
%s
    end
  end

%s
%s

  final begin
    if (stimulus != 0) $fclose(stimulus);
    if (responses != 0) $fclose(responses);
  end

endmodule
""" % (STAMP_FUNCTION, initial, logger(ports, prefix, "stimulus"), logger(ports, prefix, "responses")))


def sram_paths(top_netlist, beam_netlist):
    """Hierarchical names of the twelve SRAMs below the replay's dut."""
    def instances(netlist, cell):
        pattern = re.compile(r"^\s*%s\s+(\\\S+|\S+)" % cell)
        with open(netlist) as handle:
            return [match.group(1) for match in map(pattern.match, handle) if match]
    def reference(name):
        return name + " " if name.startswith("\\") else name
    paths = ["dut." + reference(name) for name in instances(top_netlist, SRAM)]
    for beam in instances(top_netlist, "mbf_beam"):
        paths += ["dut.%s.%s" % (reference(beam), reference(name)) for name in instances(beam_netlist, SRAM)]
    if len(paths) != 12:
        raise RunFailed("%d SRAMs found in the netlists, 12 expected" % len(paths))
    return paths


def enable_counter(paths):
    """Largest number of SRAMs enabled in one clk cycle of the window.

    Enables are read on the falling edge, half a cycle after the registers
    that drive them and half a cycle before the SRAMs take them.
    """
    terms = "\n".join("      active += %s.A_BIST_EN ? %s.A_BIST_MEN : %s.A_MEN;" % (path, path, path)
                      for path in paths)
    return """  integer sram_peak = 0;
  bit     window_on = 1'b0;

  always @(negedge clk) begin
    if (window_on) begin
      int active;
      active = 0;
%s
      if (active > sram_peak) sram_peak = active;
    end
  end""" % terms


def write_replay(ports, path, paths):
    declarations = []
    connections = []
    cases = []
    for index, (direction, name, width) in enumerate(ports):
        kind = "logic" if direction == "input" else "wire "
        bits = "[%d:0] " % (width - 1) if width > 1 else ""
        declarations.append("  %s %s%s;" % (kind, bits, name))
        connections.append("    .%s(%s)" % (name, name))
        if direction == "input":
            # Clocks change at once and data after the edge, as the testbench drives them.
            operator = "=" if name in CLOCKS else "<="
            cases.append("        %d: %s %s value[%d:0];" % (index, name, operator, width - 1))
    write_if_changed(path, """// ============================================================================
// power_replay.sv : replay of the recorded port traffic, generated
// ============================================================================

`timescale 1ns/1ps

module power_replay;

%s

  mbf_top dut (
%s
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  integer      stimulus;
  integer      responses = 0;
  string       file;
  longint      when;
  longint      now = 0;
  integer      index;
  logic [63:0] value;

  initial begin
    if (!$value$plusargs("stimulus=%%s", file)) $fatal(1, "no +stimulus");
    stimulus = $fopen(file, "r");
    if (stimulus == 0) $fatal(1, "cannot read %%s", file);
    if ($value$plusargs("responses=%%s", file)) responses = $fopen(file, "w");
    while ($fscanf(stimulus, "%%d %%d %%h\\n", when, index, value) == 3) begin
      if (when > now) begin
        #((when - now) / 1000.0);
        now = when;
      end
      case (index)
%s
        default: $fatal(1, "unknown port %%0d", index);
      endcase
    end
    $display("REPLAY end of stimulus at %%0d ps", now);
  end

  // ==========================================================================
  // Activity window
  // ==========================================================================

  string  activity_file;
  longint window_start_ns;
  longint window_end_ns;

  // The testbench prints its window in whole nanoseconds, cut short, so the
  // run stops 1 ns after the printed end.
  initial begin
    if ($value$plusargs("activity=%%s", activity_file) &&
        $value$plusargs("window_start_ns=%%d", window_start_ns) &&
        $value$plusargs("window_end_ns=%%d", window_end_ns)) begin
      #(window_start_ns * 1ns);
      $dumpfile(activity_file);
      $dumpvars(0, dut);
      $display("WINDOW open %%0d", longint'($time));
      window_on = 1'b1;
      #((window_end_ns - window_start_ns + 1) * 1ns);
      $display("WINDOW close %%0d", longint'($time));
      $display("FIGURE sram_enable_peak %%0d", sram_peak);
      if (responses != 0) $fclose(responses);
      $finish;
    end
  end

%s

%s

endmodule
""" % ("\n".join(declarations) + "\n\n" + enable_counter(paths), ",\n".join(connections), "\n".join(cases),
       STAMP_FUNCTION, logger(ports, "", "responses")))


def settled_ps(ports, stimulus, before_ps):
    """Time of the last change at a reset port before the window, after which the netlists are known.

    A reset inside the window (the test reset of the BIST run) leaves the
    state known, so only the changes ahead of the window count.
    """
    resets = {str(index) for index, (_, name, _) in enumerate(ports) if name in RESETS}
    last = None
    with open(stimulus) as handle:
        for line in handle:
            when, index, _ = line.split()
            if index in resets and int(when) < before_ps:
                last = int(when)
    if last is None:
        raise RunFailed("no reset in %s" % stimulus)
    return last


def compare_responses(ports, rtl, gate, start_ps, end_ps):
    """First difference of the two response records from start_ps to end_ps, and the changes compared.

    A netlist without delays can glitch within a time step, so each port's
    last value in a step is compared, and only where it changed. Data ports
    are compared only while their valid or ready is high, because data
    registers without a reset start at random values in the netlists.
    """
    names = {str(index): name for index, (_, name, _) in enumerate(ports)}
    qualifier = {}
    for index, name in names.items():
        match = re.match(r"emit(\d)_data$", name)
        if match:
            qualifier[index] = "emit%s_valid" % match.group(1)
        elif name == "apb_prdata":
            qualifier[index] = "apb_pready"
    by_name = {name: index for index, name in names.items()}

    # Qualifiers are followed from time 0, so one already high at the start counts.
    def changes(path):
        steps = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and int(fields[0]) <= end_ps:
                    steps.setdefault(int(fields[0]), {})[fields[1]] = fields[2]
        value = {}
        for when in sorted(steps):
            changed = {index: level for index, level in steps[when].items() if value.get(index) != level}
            value.update(changed)
            if when <= start_ps:
                continue
            for index in sorted(set(changed) | set(qualifier)):
                if index in qualifier:
                    gate_index = by_name.get(qualifier[index])
                    if value.get(gate_index) == "1" and (index in changed or gate_index in changed):
                        yield when, index, value.get(index)
                elif index in changed:
                    yield when, index, changed[index]

    def described(change):
        return "none" if change is None else "%d ps %s %s" % (change[0], names[change[1]], change[2])

    count = 0
    for expected, found in zip_longest(changes(rtl), changes(gate)):
        if expected != found:
            return "change %d, RTL %s, netlists %s" % (count, described(expected), described(found)), count
        count += 1
    if count == 0:
        return "no change at the ports from %d to %d ps" % (start_ps, end_ps), count
    return None, count


def without_fill(netlist, out):
    """Copy of a netlist without fill and decap cells, which have no signal pins."""
    path = os.path.join(out, os.path.basename(os.path.dirname(os.path.abspath(netlist))) + "_sim.v")
    pattern = re.compile(r"\s*sg13g2_(fill|decap)_\d+\s")
    fresh = path + ".new"
    with open(netlist) as source, open(fresh, "w") as target:
        skipping = False
        for line in source:
            if not skipping and pattern.match(line):
                skipping = True
            if not skipping:
                target.write(line)
            elif line.rstrip().endswith(";"):
                skipping = False
    if os.path.exists(path) and digest(path) == digest(fresh):
        os.remove(fresh)
    else:
        os.replace(fresh, path)
    return path


def design_sources(path):
    """RTL files and testbench files of a design description."""
    with open(os.path.join(ROOT, path)) as handle:
        design = json.load(handle)
    return ([os.path.join(ROOT, name) for name in design["files"]],
            [os.path.join(ROOT, name) for name in design["bench"]["files"]])


# ----------------------------------------------------------------------------
# Activity file
# ----------------------------------------------------------------------------


def set_duration(path, open_ns, close_ns):
    """Give the SAIF the window's length as its duration.

    The simulator counts toggles and high time from the opening of the file,
    but writes the whole run's time as DURATION, so it is set to the window.
    """
    duration = None
    fixed = path + ".tmp"
    with open(path) as source, open(fixed, "w") as target:
        timescale = None
        for number, line in enumerate(source):
            if number < 40 and line.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+1\s*(\w+)\)", line)
                timescale = {"ps": 1000, "ns": 1, "fs": 1000000}.get(match.group(1)) if match else None
            if number < 40 and line.startswith("(DURATION") and duration is None:
                if timescale is None:
                    raise RunFailed("unreadable TIMESCALE in %s" % path)
                duration = (close_ns - open_ns) * timescale
                line = "(DURATION %d)\n" % duration
            target.write(line)
    if duration is None:
        raise RunFailed("no DURATION in %s" % path)
    os.replace(fixed, path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def rtl_run(binary, name, out, extra):
    """Window of one RTL run, with its port records written into out."""
    log = os.path.join(out, "rtl_%s.log" % name)
    plusargs, enables, bounds = RUNS[name]
    seconds = run([binary] + plusargs + extra + ["+stimulus=%s" % os.path.join(out, "%s.stimulus" % name),
                  "+responses=%s" % os.path.join(out, "%s.rtl.responses" % name)], log, timeout=1800)
    found = figures(log)
    if "BENCH PASS" not in open(log).read():
        raise RunFailed("RTL run %s did not pass, see %s" % (name, log))
    if found.get("emit_en") != enables:
        raise RunFailed("RTL run %s left EMIT_EN at %s, not %03X, so the bench did not run its pattern, see %s" % (
            name, "%03X" % found["emit_en"] if "emit_en" in found else "no figure", enables, log))
    window = next(((first, last) for first, last in bounds if first in found and last in found), None)
    if window is None or found[window[1]] <= found[window[0]]:
        raise RunFailed("RTL run %s gave no window (%s), see %s" % (
            name, " or ".join("%s, %s" % pair for pair in bounds), log))
    print("rtl %-15s window %d to %d ns from %s and %s (%.0f s)" % (
        name, found[window[0]], found[window[1]], window[0], window[1], seconds))
    return found[window[0]], found[window[1]]


def start_run(binary, ports, name, window, seed, out, extra):
    """First difference between the recorded RTL run and its rerun from a random start, or None.

    The recorded run starts from zeros. Registers and memories of the rerun
    start at the simulator's random values, and the SRAM fill then sets the
    memories as it does in every run. From the last reset on, the ports must
    change exactly as before, or the replay would hold the netlists to a
    record that depends on the start.
    """
    log = os.path.join(out, "rtl_%s_start%d.log" % (name, seed))
    responses = os.path.join(out, "%s.start%d.responses" % (name, seed))
    run([binary] + RUNS[name][0] + extra + ["+verilator+rand+reset+2", "+verilator+seed+%d" % seed,
                                          "+responses=%s" % responses], log, timeout=1800)
    if "BENCH PASS" not in open(log).read():
        raise RunFailed("RTL run %s from random start %d did not pass, see %s" % (name, seed, log))
    settled = settled_ps(ports, os.path.join(out, "%s.stimulus" % name), window[0] * 1000)
    difference, compared = compare_responses(ports, os.path.join(out, "%s.rtl.responses" % name), responses,
                                             settled, window[1] * 1000)
    if difference:
        return "RTL run %s from random start %d differs from its run from zeros at the ports, %s" % (
            name, seed, difference.replace("netlists", "random start"))
    print("start %-15s seed %d, %d changes at the ports as from zeros from %d ps" % (name, seed, compared, settled))
    return None


def replay_run(binary, ports, name, stimulus, window, out, timeout):
    """Gate-level run of one record, traced over its window."""
    saif = os.path.join(out, "%s.saif" % name)
    if os.path.exists(saif):
        os.remove(saif)
    replayed = os.path.join(out, "%s.replay" % name)
    shift_data(ports, stimulus, replayed)
    return run([binary, "+verilator+rand+reset+2", "+stimulus=%s" % replayed,
                "+responses=%s" % os.path.join(out, "%s.gate.responses" % name), "+activity=%s" % saif,
                "+window_start_ns=%d" % window[0], "+window_end_ns=%d" % window[1]],
               os.path.join(out, "gate_%s.log" % name), timeout=timeout)


def judge_replay(ports, name, stimulus, window, seconds, out):
    """Figures of one gate-level run, and its first difference from the RTL or None."""
    start, end = window
    saif = os.path.join(out, "%s.saif" % name)
    log = os.path.join(out, "gate_%s.log" % name)
    text = open(log).read()
    opened = re.search(r"WINDOW open (\d+)", text)
    closed = re.search(r"WINDOW close (\d+)", text)
    if not opened or not closed or not os.path.exists(saif):
        raise RunFailed("gate-level run %s wrote no window, see %s" % (name, log))
    faults = errors(log)
    if faults:
        raise RunFailed("gate-level run %s reported %d errors, first: %s" % (name, len(faults), faults[0]))

    # From the last reset change on, the netlists' state is known, so the
    # ports are compared from there rather than from the window's opening.
    settled = settled_ps(ports, stimulus, start * 1000)
    difference, compared = compare_responses(ports, os.path.join(out, "%s.rtl.responses" % name),
                                             os.path.join(out, "%s.gate.responses" % name), settled, end * 1000)
    set_duration(saif, int(opened.group(1)), int(closed.group(1)))
    peak = re.search(r"FIGURE sram_enable_peak (\d+)", text)
    if not peak:
        raise RunFailed("gate-level run %s gave no SRAM enable count, see %s" % (name, log))
    figure = {"saif": saif, "start_ns": start, "end_ns": end, "compared_from_ps": settled,
              "changes_compared": compared, "seconds": round(seconds), "log": log,
              "sram_enable_peak": int(peak.group(1))}
    print("gate %-15s window %d to %d ns, %.0f s, %s, %s" % (
        name, start, end, seconds, "ports differ" if difference else
        "%d changes at the ports as in the RTL from %d ps" % (compared, settled), saif))
    return figure, difference


def main():
    args = parse_args()
    try:
        rtl_files, bench_files = design_sources(args.design)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL  activity: cannot read %s: %s" % (args.design, error))
        return 1
    inputs = [args.top, args.beam, CELL_LIB, SRAM_FILL, POWER_DUMP, CLOCK_GATE_MODEL] + SRAM_MODELS
    for path in inputs + rtl_files + bench_files:
        if not os.path.isfile(path):
            print("FAIL  activity: %s is missing" % path)
            return 1
    builds = args.build_dir or args.out
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(builds, exist_ok=True)
    summary = {"top": args.top, "beam": args.beam, "runs": {},
               "md5": {path: digest(path) for path in (args.top, args.beam)}}
    failed = {}

    def failing(name, failure):
        if not args.keep_going:
            raise failure
        print("FAIL  activity: %s" % failure)
        failed[name] = str(failure)

    try:
        stimuli = {name: os.path.join(args.out, "%s.stimulus" % name) for name in args.runs}
        for item in args.stimulus_for:
            name, _, path = item.partition("=")
            if name not in stimuli or not os.path.isfile(path):
                raise RunFailed("--stimulus-for %s names no run of --runs or no file" % item)
            stimuli[name] = path

        ports = top_ports(args.top)
        recorder = os.path.join(builds, "power_record.sv")
        replay = os.path.join(builds, "power_replay.sv")
        write_recorder(ports, recorder)
        write_replay(ports, replay, sram_paths(args.top, args.beam))

        # Windows and port records from the RTL, with the testbench's checks
        sources = [POWER_DUMP] + bench_files + [CLOCK_GATE_MODEL, SRAM_FILL, recorder] + SRAM_MODELS + rtl_files
        rtl = build("rtl", sources, ["--top-module", "power_dump"], builds, args.jobs)
        windows = {}
        for name in args.runs:
            try:
                windows[name] = rtl_run(rtl, name, args.out, args.rtl_plusarg)
            except RunFailed as failure:
                failing(name, failure)

        # The same runs from random starts
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            reruns = {(name, seed): pool.submit(start_run, rtl, ports, name, windows[name], seed, args.out,
                                                args.rtl_plusarg)
                      for name in windows for seed in START_SEEDS}
        for (name, seed), rerun in reruns.items():
            try:
                difference = rerun.result()
            except RunFailed as failure:
                failing(name, failure)
                continue
            if difference:
                failing(name, RunFailed(difference))
                windows.pop(name, None)
        if args.start_check_only:
            if failed:
                print("FAIL  activity: %d of %d runs differ from a random start" % (len(failed), len(args.runs)))
                return 1
            print("PASS  activity: %d runs alike from %d random starts" % (len(args.runs), len(START_SEEDS)))
            return 0

        # Activity of the final netlists under the replay, runs side by side
        gate_builds = args.gate_build_dir or builds
        os.makedirs(gate_builds, exist_ok=True)
        cells = cell_models(gate_builds)
        netlists = [without_fill(args.top, gate_builds), without_fill(args.beam, gate_builds)]
        gate = build("gate", [replay, CLOCK_GATE_MODEL, SRAM_FILL, cells] + SRAM_MODELS + netlists,
                     TRACE + ["--top-module", "power_replay"], gate_builds, args.jobs)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            durations = {name: pool.submit(replay_run, gate, ports, name, stimuli[name], windows[name],
                                           args.out, args.timeout) for name in windows}
        for name in windows:
            try:
                figure, difference = judge_replay(ports, name, stimuli[name], windows[name],
                                                  durations[name].result(), args.out)
            except RunFailed as failure:
                failing(name, failure)
                continue
            summary["runs"][name] = figure
            if difference:
                failing(name, RunFailed("gate-level run %s differs from the RTL at the ports, %s" % (
                    name, difference)))
                summary.setdefault("differences", {})[name] = difference
                failed.pop(name)
    except (RunFailed, ValueError) as failure:
        print("FAIL  activity: %s" % failure)
        return 1

    if failed:
        summary["failed"] = failed
    with open(os.path.join(args.out, "activity.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    if failed or summary.get("differences"):
        print("FAIL  activity: %d of %d runs failed and %d differ from the RTL at the ports" % (
            len(failed), len(args.runs), len(summary.get("differences", {}))))
        return 1
    print("PASS  activity: %d gate-level runs of %s and %s" % (len(args.runs), args.top, args.beam))
    return 0


if __name__ == "__main__":
    sys.exit(main())
