#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import subprocess
import sys
import tomllib

import line_rate_window
from line_rate_window import Failure

SYMBOL_PROBE = """
module window_symbol_probe #(
  parameter int SAMPLES = 48
) (
  input wire               clk,
  input wire               core_reset,
  input wire               stall_l1,
  input wire               smp_valid,
  input wire               smp_fs,
  input wire [7:0]         smp_scale,
  input wire [SAMPLES-1:0] smp_data,
  input wire               frame_start,
  input wire [63:0]        level1_priors,
  input wire [7:0]         level1_scale,
  input wire [63:0]        level2_priors,
  input wire [7:0]         level2_scale,
  input wire [63:0]        level3_priors,
  input wire [7:0]         level3_scale,
  input wire [8:0]         active_d1,
  input wire [8:0]         active_d2,
  input wire               llr1_valid,
  input wire               llr1_fs,
  input wire               llr2_valid,
  input wire               llr2_fs,
  input wire               llr3_valid,
  input wire               llr3_fs
);
  real from_ns;
  real to_ns;
  bit  enabled;

  initial enabled = $value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns);

  always @(posedge clk)
    if (enabled && $realtime > from_ns - 0.0005 && $realtime < to_ns + 0.0005)
      $display("WINDOW %0.3f %b%b%b%b%b %h %h %h %h %h %h %h %h %h %h %b%b%b%b%b%b", $realtime, smp_valid, smp_fs,
               stall_l1, core_reset, frame_start, smp_scale, smp_data, level1_priors, level1_scale, level2_priors,
               level2_scale, level3_priors, level3_scale, active_d1, active_d2, llr1_valid, llr1_fs, llr2_valid,
               llr2_fs, llr3_valid, llr3_fs);
endmodule

bind mld_slice window_symbol_probe #(.SAMPLES(SAMPLES)) u_window_symbol_probe (
  .clk          (clk),
  .core_reset   (core_reset),
  .stall_l1     (stall_l1),
  .smp_valid    (smp_valid),
  .smp_fs       (smp_fs),
  .smp_scale    (smp_scale),
  .smp_data     (smp_data),
  .frame_start  (frame_start),
  .level1_priors(u_bias.active1_priors),
  .level1_scale (level1_scale),
  .level2_priors(u_bias.level2_priors),
  .level2_scale (carry_scale[2]),
  .level3_priors(u_bias.active3_priors),
  .level3_scale (level3_scale),
  .active_d1    (active_d1),
  .active_d2    (active_d2),
  .llr1_valid   (llr1_valid),
  .llr1_fs      (llr1_fs),
  .llr2_valid   (llr2_valid),
  .llr2_fs      (llr2_fs),
  .llr3_valid   (llr3_valid),
  .llr3_fs      (llr3_fs)
);
"""

WINDOW_LINE = re.compile(r"WINDOW (\S+) ([01]{5}) ([0-9a-f]{2}) ([0-9a-f]+) ([0-9a-f]{16}) ([0-9a-f]{2}) "
                         r"([0-9a-f]{16}) ([0-9a-f]{2}) ([0-9a-f]{16}) ([0-9a-f]{2}) ([0-9a-f]{3}) ([0-9a-f]{3}) "
                         r"([01]{6})$")
LEVELS = [("level 1", "u_bias.active1_priors", "level1_scale"),
          ("level 2", "u_bias.level2_priors", "carry_scale[2]"),
          ("level 3", "u_bias.active3_priors", "level3_scale")]
TOLERANCE_NS = 0.0005

Edge = collections.namedtuple("Edge", "time valid fs stall reset frame_start scale data sets delays outputs")


# TABLE
def table_window(table_path, name):
    with open(table_path, "rb") as source:
        tables = tomllib.load(source)
    if name not in tables:
        raise Failure(f"{table_path} has no table [{name}]")
    table = tables[name]
    for key in ("period_ns", "from_ns", "to_ns", "cycles"):
        if not isinstance(table.get(key), (int, float)):
            raise Failure(f"{table_path} [{name}] has no number {key}")
    if table["to_ns"] <= table["from_ns"]:
        raise Failure(f"{table_path} [{name}] ends at {table['to_ns']} ns, before it starts")
    return table


# RUN
def parse_edges(log):
    edges = []
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if not line.startswith("WINDOW"):
            continue
        match = WINDOW_LINE.match(line)
        if not match:
            raise Failure(f"{log}:{number}: unparsed line: {line!r}")
        fields = match.groups()
        flags = [bit == "1" for bit in fields[1]]
        outputs = [bit == "1" for bit in fields[12]]
        sets = ((fields[4], fields[5]), (fields[6], fields[7]), (fields[8], fields[9]))
        edges.append(Edge(float(fields[0]), *flags, fields[2], fields[3], sets,
                          (int(fields[10], 16), int(fields[11], 16)), outputs))
    return edges


def nearest(edges, time):
    return min(edges, key=lambda edge: abs(edge - time))


def measure(binary, plusargs, table, name, margin, workdir):
    from_ns, to_ns, period_ns = table["from_ns"], table["to_ns"], table["period_ns"]
    log = workdir / f"{name}.log"
    window_args = f"{plusargs} +window_from_ns={from_ns:.3f} +window_to_ns={to_ns:.3f}"
    clock_edges, changes, end_ns = line_rate_window.run(binary, window_args, period_ns, log)

    # window against the run
    first = clock_edges[0]
    if from_ns < first - TOLERANCE_NS or to_ns > end_ns + TOLERANCE_NS:
        raise Failure(f"[{name}] {from_ns:.3f} to {to_ns:.3f} ns is outside the run, whose clock runs from "
                      f"{first:.3f} ns and whose workload ends at {end_ns:.3f} ns")
    for time in (from_ns, to_ns):
        if abs(nearest(clock_edges, time) - time) > TOLERANCE_NS:
            raise Failure(f"[{name}] {time:.3f} ns is not a clk edge of the run")
    inside = [edge for edge in clock_edges if from_ns - TOLERANCE_NS < edge < to_ns + TOLERANCE_NS]
    if len(inside) - 1 != table["cycles"]:
        raise Failure(f"[{name}] the run has {len(inside) - 1} cycles from {from_ns:.3f} to {to_ns:.3f} ns, "
                      f"the table {table['cycles']}")
    period = line_rate_window.period_of(clock_edges, from_ns, to_ns)
    if abs(period - period_ns) > TOLERANCE_NS:
        raise Failure(f"[{name}] clk ran at {period} ns in the window, the table gives {period_ns} ns")

    edges = parse_edges(log)
    if not edges:
        raise Failure(f"{log} has no WINDOW lines")
    if len(edges) != len(inside) or any(abs(edge.time - time) > TOLERANCE_NS for edge, time in zip(edges, inside)):
        raise Failure(f"{log}: the probe printed {len(edges)} edges, the window has {len(inside)}")

    own = line_rate_window.window(clock_edges, changes, end_ns, margin)
    return edges, own, end_ns


# SUMMARY
# A sample is taken at the edge where it is accepted, so the samples come from the edges from from_ns up to
# to_ns. The sets and outputs are read at an edge before it updates them, so those held in the window's
# cycles come from the edges after from_ns up to and including to_ns.
def summarize(edges):
    taken_edges, held_edges = edges[:-1], edges[1:]
    summary = {"samples": [], "frame_starts": 0, "stalled": 0}
    for edge in taken_edges:
        accepted = edge.valid and not edge.stall and not edge.reset
        if accepted:
            summary["samples"].append((edge.fs, edge.scale, edge.data))
        if accepted and edge.fs and not edge.frame_start:
            summary["frame_starts"] += 1
        if edge.stall:
            summary["stalled"] += 1

    summary["sets"] = []
    for level in range(3):
        held = [edge.sets[level] for edge in held_edges]
        counts = collections.Counter(held)
        spans = collections.Counter(entry for index, entry in enumerate(held) if index == 0 or held[index - 1] != entry)
        summary["sets"].append([(entry, counts[entry], spans[entry]) for entry in dict.fromkeys(held)])
    summary["delays"] = collections.Counter(edge.delays for edge in held_edges)
    summary["output_frame_starts"] = [sum(edge.outputs[2 * level] and edge.outputs[2 * level + 1]
                                          for edge in held_edges) for level in range(3)]
    summary["all_valid"] = sum(edge.outputs[0] and edge.outputs[2] and edge.outputs[4] for edge in held_edges)
    return summary


# COMPARISON
# The shift is the position in the second sequence less that in the first, taken from the pairs of
# equal samples, so a long run of equal samples stands out over chance matches.
def best_shift(first, second):
    positions = collections.defaultdict(list)
    for index, sample in enumerate(second):
        positions[sample].append(index)
    shifts = collections.Counter()
    for index, sample in enumerate(first):
        for other in positions.get(sample, ()):
            shifts[other - index] += 1
    if not shifts:
        return 0, 0, 0
    shift, matches = max(shifts.items(), key=lambda item: (item[1], -abs(item[0])))
    overlap = min(len(first), len(second) - shift) - max(0, -shift)
    return shift, matches, overlap


def compare_samples(first, second):
    common = min(len(first), len(second))
    differ = sum(first[index] != second[index] for index in range(common)) + abs(len(first) - len(second))
    data_differ = sum(first[index][2] != second[index][2] for index in range(common))
    shared = sum((collections.Counter(first) & collections.Counter(second)).values())
    shift, matches, overlap = best_shift(first, second)
    if differ == 0:
        verdict = "equal"
    elif shift != 0 and matches == overlap and 2 * overlap >= common:
        verdict = f"equal up to a shift of {shift} samples"
    else:
        verdict = f"different in {differ} of {max(len(first), len(second))} samples"
    return verdict, differ, data_differ, shared, shift, matches, overlap


def compare_sets(first, second):
    if first == second:
        return "same sets for the same cycles"
    if [entry[0] for entry in first] == [entry[0] for entry in second]:
        return "same sets in the same order, for different cycles"
    priors = ({entry[0][0] for entry in first}, {entry[0][0] for entry in second})
    scales = ({entry[0][1] for entry in first}, {entry[0][1] for entry in second})
    parts = ["priors " + ("the same" if priors[0] == priors[1] else "different"),
             "scales " + ("the same" if scales[0] == scales[1] else "different")]
    shared = {entry[0] for entry in first} & {entry[0] for entry in second}
    parts.append(f"{len(shared)} sets in both, {len(first) - len(shared)} only in the first and "
                 f"{len(second) - len(shared)} only in the second")
    return "different: " + ", ".join(parts)


# REPORT
def report(names, tables, results, plusargs, table_path):
    lines = [f"Line-rate windows of the {plusargs.lstrip('+')} run, from {table_path}", ""]
    header = ("config", "clk_ns", "from_ns", "to_ns", "cycles", "samples", "stalled", "frame_starts",
              "llr_fs_1/2/3", "all_valid_cycles")
    rows = [header]
    for name in names:
        table, (edges, own, end_ns), summary = tables[name], *results[name]
        rows.append((name, f"{table['period_ns']}", f"{table['from_ns']:.3f}", f"{table['to_ns']:.3f}",
                     f"{table['cycles']}", f"{len(summary['samples'])}", f"{summary['stalled']}",
                     f"{summary['frame_starts']}", "/".join(str(count) for count in summary["output_frame_starts"]),
                     f"{summary['all_valid']}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]

    lines += ["", "Samples are counted at the edges from from_ns up to to_ns, and sets and outputs over the cycles",
              "between from_ns and to_ns.", "", "RUN WINDOWS"]
    for name in names:
        table, (edges, own, end_ns) = tables[name], results[name][0]
        start, stop, from_ns, to_ns, cycles = own
        agrees = abs(from_ns - table["from_ns"]) < TOLERANCE_NS and abs(to_ns - table["to_ns"]) < TOLERANCE_NS
        lines.append(f"{name}: this run's window is {from_ns:.3f} to {to_ns:.3f} ns ({cycles} cycles), "
                     f"{'the same as' if agrees else 'not the same as'} the table's")

    first, second = (results[name][1] for name in names)
    verdict, differ, data_differ, shared, shift, matches, overlap = compare_samples(first["samples"],
                                                                                    second["samples"])
    lines += ["", "SAMPLES", f"{names[0]} against {names[1]}: {verdict}",
              f"samples that differ at the same position: {differ} (sample data alone: {data_differ})",
              f"samples of {names[0]} found anywhere in {names[1]}: {shared} of {len(first['samples'])}",
              f"best single shift: {shift} samples, {matches} equal and {overlap - matches} different of {overlap} "
              "overlapping",
              f"(at a shift s, sample i of {names[0]} is compared with sample i + s of {names[1]})"]
    for name in names:
        sample = results[name][1]["samples"][:1]
        if sample:
            fs, scale, data = sample[0]
            lines.append(f"{name} first sample: smp_fs {int(fs)} smp_scale 0x{scale} smp_data 0x{data}")

    set_verdicts = []
    lines += ["", "PARAMETER SETS"]
    for level, (label, priors_name, scale_name) in enumerate(LEVELS):
        lines.append(f"{label} ({priors_name}, {scale_name}):")
        for name in names:
            for (priors, scale), count, spans in results[name][1]["sets"][level]:
                lines.append(f"  {name}: priors 0x{priors} scale 0x{scale} for {count} cycles"
                             + (f" in {spans} spans" if spans > 1 else ""))
        verdict = compare_sets(*(results[name][1]["sets"][level] for name in names))
        set_verdicts.append(verdict)
        lines.append(f"  {names[0]} against {names[1]}: {verdict}")
    lines.append("stage delays (active_d1, active_d2):")
    for name in names:
        for (delay1, delay2), count in sorted(results[name][1]["delays"].items()):
            lines.append(f"  {name}: {delay1} and {delay2} for {count} cycles")

    frame_starts = [results[name][1]["frame_starts"] for name in names]
    lines += ["", "FRAME STARTS",
              "taken at the port: " + ", ".join(f"{name} {count}" for name, count in zip(names, frame_starts))]

    same = [verdict == "equal", *(verdict.startswith("same sets for") for verdict in set_verdicts),
            frame_starts[0] == frame_starts[1]]
    differences = [label for label, equal in zip(["samples", "level-1 sets", "level-2 sets", "level-3 sets",
                                                  "frame starts"], same) if not equal]
    result = "same" if not differences else "different in " + ", ".join(differences)
    lines += ["", f"RESULT: {result}"]
    return lines, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=pathlib.Path, required=True)
    parser.add_argument("--cell-models", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--bench-binary", type=pathlib.Path, help="a bench built with this probe, not rebuilt")
    parser.add_argument("--plusargs", default="+test=workload500")
    parser.add_argument("--table", type=pathlib.Path, required=True)
    parser.add_argument("--config", action="append", required=True, metavar="NAME")
    parser.add_argument("--margin-cycles", type=int, default=4)
    parser.add_argument("--workdir", type=pathlib.Path, required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        if len(args.config) != 2:
            raise Failure(f"two configurations are compared, not {len(args.config)}")
        tables = {name: table_window(args.table, name) for name in args.config}
        args.workdir.mkdir(parents=True, exist_ok=True)
        binary = args.bench_binary
        if binary is None:
            binary = line_rate_window.build(args.design, args.cell_models, args.workdir, args.verilator,
                                            line_rate_window.PROBE + SYMBOL_PROBE)
        if not binary.is_file():
            raise Failure(f"no bench at {binary}")

        results = {}
        for name in args.config:
            measured = measure(binary, args.plusargs, tables[name], name, args.margin_cycles, args.workdir)
            results[name] = (measured, summarize(measured[0]))
        lines, result = report(args.config, tables, results, args.plusargs, args.table)
        args.out.write_text("\n".join(lines) + "\n")
    except (Failure, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"window symbols: FAIL: {error}")
        return 1
    print("\n".join(lines))
    print(f"window symbols: {result}, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
