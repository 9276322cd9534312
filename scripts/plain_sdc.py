#!/usr/bin/env python3
"""Write the block's constraints for one mode without the sign-off helper.

The helper's port budgets against the mean clock arrival become numbers. The helper refers each budget
to the register nearest the mean, whose late arrival counts on the side of setup and its early arrival
on that of hold. Those arrivals, as the final layout gives them at each corner, are added to every input
budget and taken from every output budget. The mode is fixed, the driving cell is left out, and every
comment of the source is kept.
"""

import argparse
import hashlib
import re
import sys

HELPER_LINES = ("source /opt/signoff/sdc.tcl",
                "set core_clock [at_mean_arrival clk]",
                "set ring_clock [at_mean_arrival ring_clk]")
PROPAGATION = ("if {[info exists ::clock_tree_built] && $::clock_tree_built} {\n"
               "    set_propagated_clock [all_clocks]\n"
               "}\n")
BUDGET = re.compile(r"^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(core|ring)_clock (-max|-min) (\S+) (.+)$")
CLOCK_OF = {"core": "clk", "ring": "ring_clk"}


class Failure(Exception):
    pass


def read_arrivals(items):
    """{corner: {clock: (mean, early, late) in ps}} from CORNER=FILE arguments."""
    arrivals = {}
    for item in items:
        corner, _, path = item.partition("=")
        values = {}
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) != 5:
                    raise Failure(f"{path}: unparsed line {line!r}")
                values[words[0]] = tuple(float(word) for word in words[1:4])
        if set(values) != set(CLOCK_OF.values()):
            raise Failure(f"{path} gives {sorted(values)}, not clk and ring_clk")
        arrivals[corner] = values
    return arrivals


GRADE_CHOICE = re.compile(r"^if \{\[info exists ::sdc_grade\]\} \{\n.*?\n\}\n", re.S | re.M)


def plain(text, mode, grade, arrivals, origin, name):
    start = text.find("# MODE\n")
    end = text.find("# CLOCKS\n")
    if start < 0 or end < start:
        raise Failure("the source has no MODE section ahead of its CLOCKS")
    corners = " or ".join(arrivals)
    text = (text[:start] + f"# MODE\n# Written for {mode} mode alone.\nset mode {mode}\n\n" + text[end:])

    text, count = GRADE_CHOICE.subn(f"# Written for speed grade {grade} alone.\nset grade {grade}\n", text)
    if count != 1:
        raise Failure("the source's choice of speed grade is not where it was expected")

    if PROPAGATION not in text:
        raise Failure("the source's clock propagation is not where it was expected")
    text = text.replace(PROPAGATION, "# The layout's clock trees are built.\nset_propagated_clock [all_clocks]\n")

    lines = text.split("\n")
    if not any(re.match(r"\s*set_driving_cell ", line) for line in lines):
        raise Failure("the source has no set_driving_cell to leave out")
    lines = [line for line in lines if not re.match(r"\s*set_driving_cell ", line)]
    index = next((number for number, line in enumerate(lines) if line == "# LOADS AND DRIVERS"), None)
    if index is None:
        raise Failure("the source has no LOADS AND DRIVERS section")
    lines.insert(index + 1, "# No driving cell: the top level brings its own drivers, and the timing views would "
                            "count it into every arc.")

    found = [number for number, line in enumerate(lines) if line.strip() in HELPER_LINES]
    if [lines[number].strip() for number in found] != list(HELPER_LINES):
        raise Failure("the helper's lines are not where they were expected")
    def table(clock, index):
        return " ".join(f"{corner} {values[clock][index]:.1f}" for corner, values in arrivals.items())

    lines[found[0]:found[-1] + 1] = [
        "# The budgets count from the clock arrival at the register nearest the mean arrival, in ps at",
        f"# each corner, as the final layout gives it ({origin}):",
        "# late on the side of setup and early on that of hold, as the sign-off helper's reference pin.",
        "# " + ", ".join(f"{clock} mean {table(clock, 0)}" for clock in CLOCK_OF.values()) + ".",
        f"# Set sdc_corner to {corners} before reading this file.",
        "if {![info exists ::sdc_corner]} {",
        f"    error \"{name}: set sdc_corner to {corners}\"",
        "}",
    ]
    settings = []
    for clock in CLOCK_OF.values():
        settings += [f"set {clock}_early [dict get {{{table(clock, 1)}}} $::sdc_corner]",
                     f"set {clock}_late [dict get {{{table(clock, 2)}}} $::sdc_corner]"]
    settings += ["set core_clock {-clock clk}", "set ring_clock {-clock ring_clk}"]
    lines[found[0] + 8:found[0] + 8] = settings

    for number, line in enumerate(lines):
        if "$core_clock" not in line and "$ring_clock" not in line:
            continue
        match = BUDGET.match(line)
        if match is None:
            raise Failure(f"unparsed use of a clock's budget reference: {line.strip()!r}")
        indent, command, domain, side, value, objects = match.groups()
        if command == "set_input_delay":
            sign, arrival = "+", "late" if side == "-max" else "early"
        else:
            sign, arrival = "-", "early" if side == "-max" else "late"
        lines[number] = (f"{indent}{command} {{*}}${domain}_clock {side} "
                         f"[expr {{{value} {sign} ${CLOCK_OF[domain]}_{arrival}}}] {objects}")

    text = "\n".join(lines)
    for word in ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "-reference_pin"):
        if word in text:
            raise Failure(f"the plain constraints still hold {word}")
    return (f"# Written by scripts/plain_sdc.py from constraints/mld_slice.sdc, for {mode} mode at speed grade"
            f" {grade}.\n" + text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the block's constraints")
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--grade", required=True, choices=("1100", "1250"))
    parser.add_argument("--arrival", action="append", required=True, metavar="CORNER=FILE",
                        help="mean clock arrivals of one corner, as 'clock ps' lines")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, named by its hash")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        arrivals = read_arrivals(args.arrival)
        with open(args.def_file, "rb") as layout:
            digest = hashlib.sha256(layout.read()).hexdigest()[:12]
        with open(args.source) as source:
            text = plain(source.read(), args.mode, args.grade, arrivals,
                         f"DEF sha256 {digest}, hand-off parasitics", args.out.rsplit("/", 1)[-1])
    except (Failure, OSError) as error:
        sys.exit(f"plain_sdc: {error}")
    with open(args.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
