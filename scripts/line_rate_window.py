#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import subprocess
import sys

PROBE = """\
`timescale 1ns/1ps
module line_rate_probe (
  input wire clk,
  input wire llr1_valid,
  input wire llr2_valid,
  input wire llr3_valid
);
  always @(posedge clk) $display("PROBE edge %0.3f", $realtime);
  always @(llr1_valid or llr2_valid or llr3_valid)
    $display("PROBE valid %0.3f %b%b%b", $realtime, llr1_valid, llr2_valid, llr3_valid);
endmodule

bind mld_slice line_rate_probe u_line_rate_probe (.*);
"""

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
                   "--x-assign", "unique", "-j", "4"]
PROBE_LINE = re.compile(r"PROBE (edge (\S+)|valid (\S+) ([01xz]{3}))$")


class Failure(Exception):
    pass


# BUILD
def build(design_path, cell_models, workdir, verilator, probe_text=PROBE):
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    probe = workdir / "line_rate_probe.sv"
    probe.write_text(probe_text)
    models = [str(path) for path in cell_models]
    sources = design["files"] + bench["files"]
    include = [f"-I{folder}" for folder in sorted({str(pathlib.Path(name).parent) for name in sources})]
    command = [verilator, *VERILATOR_FLAGS, "--Mdir", str(workdir / "obj"), "--top-module", bench["top"],
               "-o", "bench", *include, *models, *sources, str(probe)]
    log = workdir / "build.log"
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status:
        raise Failure(f"the bench did not build (exit {status}), see {log}")
    return workdir / "obj" / "bench"


# RUN
def run(binary, plusargs, period_ns, log):
    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}"]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=600).returncode
    lines = log.read_text().splitlines()
    if status or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise Failure(f"{' '.join(command)} did not pass (exit {status}), see {log}")

    edges, changes, end_ns = [], [], None
    for number, line in enumerate(lines, 1):
        if line.startswith("FIGURE workload_end_ns "):
            end_ns = float(line.split()[2])
        elif line.startswith("PROBE"):
            match = PROBE_LINE.match(line)
            if not match:
                raise Failure(f"{log}:{number}: unparsed line: {line!r}")
            if match.group(2):
                edges.append(float(match.group(2)))
            else:
                changes.append((float(match.group(3)), match.group(4) == "111"))
    if end_ns is None or not edges or not changes:
        raise Failure(f"{log} has no workload_end_ns figure, clock edges or valid changes")
    return edges, changes, end_ns


# WINDOW
# Changes within one instant settle to the last one, so a valid that drops and rises again at the same time
# counts as high throughout.
def spans_all_high(changes, end_ns):
    settled = {}
    for time, high in changes:
        settled[time] = high
    spans, start = [], None
    for time in sorted(settled):
        if settled[time] and start is None:
            start = time
        elif not settled[time] and start is not None:
            spans.append((start, time))
            start = None
    if start is not None:
        spans.append((start, end_ns))
    return spans


def window(edges, changes, end_ns, margin):
    spans = spans_all_high(changes, end_ns)
    if not spans:
        raise Failure("the three valids are never high together")
    start, stop = max(spans, key=lambda span: span[1] - span[0])
    inside = [edge for edge in edges if start <= edge <= stop]
    if len(inside) < 2 * margin + 2:
        raise Failure(f"the widest span, {start} to {stop} ns, has only {len(inside)} clock edges")
    return start, stop, inside[margin], inside[-1 - margin], len(inside) - 1 - 2 * margin


def period_of(edges, from_ns, to_ns):
    steps = {round(later - earlier, 3) for earlier, later in zip(edges, edges[1:]) if from_ns <= earlier < to_ns}
    if len(steps) != 1:
        raise Failure(f"the clock period is not constant in the window: {sorted(steps)}")
    return steps.pop()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=pathlib.Path, required=True)
    parser.add_argument("--cell-models", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--plusargs", default="+test=workload500")
    parser.add_argument("--config", action="append", required=True, metavar="NAME=PERIOD_NS")
    parser.add_argument("--margin-cycles", type=int, default=4)
    parser.add_argument("--workdir", type=pathlib.Path, required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        args.workdir.mkdir(parents=True, exist_ok=True)
        binary = build(args.design, args.cell_models, args.workdir, args.verilator)
        lines = ["# Written by scripts/line_rate_window.py (make line-rate-window). Each window is the widest span of",
                 f"# the RTL's {args.plusargs.lstrip('+')} run in which llr1_valid, llr2_valid and llr3_valid are all "
                 f"high, less {args.margin_cycles} cycles",
                 "# at each end, from clock edge to clock edge."]
        for entry in args.config:
            name, period_ns = entry.split("=")
            log = args.workdir / f"{name}.log"
            edges, changes, end_ns = run(binary, args.plusargs, period_ns, log)
            start, stop, from_ns, to_ns, cycles = window(edges, changes, end_ns, args.margin_cycles)
            measured = period_of(edges, from_ns, to_ns)
            if abs(measured - float(period_ns)) > 0.0005:
                raise Failure(f"{name}: the clock ran at {measured} ns, not {period_ns} ns")
            print(f"{name}: clk {measured} ns, all valids high from {start:.3f} to {stop:.3f} ns, "
                  f"window {from_ns:.3f} to {to_ns:.3f} ns ({cycles} cycles), workload end {end_ns:.3f} ns")
            lines += ["", f"[{name}]", f"period_ns = {measured}", f"from_ns = {from_ns:.3f}", f"to_ns = {to_ns:.3f}",
                      f"cycles = {cycles}", f"all_high_from_ns = {start:.3f}", f"all_high_to_ns = {stop:.3f}",
                      f"workload_end_ns = {end_ns:.3f}"]
        args.out.write_text("\n".join(lines) + "\n")
    except (Failure, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"line rate window: FAIL: {error}")
        return 1
    print(f"line rate window: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
