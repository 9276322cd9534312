#!/usr/bin/env python3

import argparse
import json
import math
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
LIMITS = HERE.parent / "signoff" / "mld_slice.limits.toml"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM = "fakeram_256x64"
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw")
GROUPS = ("flip-flops", "clock buffers and gates", "hold buffers", "SRAMs", "combinational logic",
          "fill, taps and decap")

# CELL RULES
# A cell is classed by its master (fill, SRAM, flip-flop or latch, ICG, logic), and a buffer or inverter by its place
# as well: on the traced clock tree or with a clock tree name it is a clock buffer, named hold* a hold buffer.
FAMILY = re.compile(r"([A-Z0-9_]+?)(?:x[p\d]\w*)?_ASAP7_75t_(?:R|L|SL)")
FILL = re.compile(r"FILLER|TAPCELL|DECAP")
SEQUENTIAL = re.compile(r"DFF|SDF|DHL|DLL")
BUFFERS = re.compile(r"BUF|INV|CKINVDC|HB\d")
LOGIC = re.compile(r"A2O1A1I|A2O1A1O1I|AND\d|AOI?\d+|FA|HA|MAJI?|NAND\d|NOR\d|O2A1O1I|OAI?\d+|OR\d|"
                   r"TIEHI|TIELO|XNOR2|XOR2")
CLOCK_NAMES = re.compile(r"clkbuf|clkload|clk_root|sram_clock_tap")


class Failure(Exception):
    pass


def family(cell):
    match = FAMILY.fullmatch(cell)
    return match[1] if match else None


def read_instances(path):
    rows = []
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != COLUMNS:
            raise Failure(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError(f"{len(fields)} columns")
                internal, switching, leakage, total = (float(field) for field in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError("a value that is not finite")
            except ValueError as error:
                raise Failure(f"{path}:{number}: cannot parse the line ({error}): {line.strip()!r}")
            if not math.isclose(total, internal + switching + leakage, rel_tol=1e-6, abs_tol=1e-12):
                raise Failure(f"{path}:{number}: total_w {total:g} is not the sum of its parts "
                              f"({internal + switching + leakage:g})")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure(f"{path} lists no instances")
    return rows


def clock_tree(netlist):
    """Buffers and inverters met walking back from every register, ICG and SRAM clock pin, through ICGs."""
    text = pathlib.Path(netlist).read_text()
    drivers, sinks = {}, []
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        kind = family(cell)
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)", body))
        if kind and (BUFFERS.fullmatch(kind) or kind == "ICG"):
            output, source = pins.get("Y") or pins.get("GCLK"), pins.get("A") or pins.get("CLK")
            if output and source:
                drivers[output] = (name.lstrip("\\"), source, kind == "ICG")
        if cell == SRAM or (kind and (SEQUENTIAL.match(kind) or kind == "ICG")):
            sinks += [net for pin, net in pins.items() if pin in ("CLK", "clk")]
    if not sinks:
        raise Failure(f"{netlist} holds no clock pin of a register")
    tree = set()
    while sinks:
        net = sinks.pop()
        if net in drivers:
            name, source, gate = drivers.pop(net)
            if not gate:
                tree.add(name)
            sinks.append(source)
    return tree


def classify(name, cell, tree):
    if cell == SRAM:
        return "SRAMs"
    kind = family(cell) or ""
    leaf = name.rpartition(".")[2]
    if FILL.match(kind):
        return "fill, taps and decap"
    if SEQUENTIAL.match(kind):
        return "flip-flops"
    if kind == "ICG":
        return "clock buffers and gates"
    if BUFFERS.fullmatch(kind):
        if name in tree or CLOCK_NAMES.match(leaf):
            return "clock buffers and gates"
        return "hold buffers" if leaf.startswith("hold") else "combinational logic"
    if LOGIC.fullmatch(kind):
        return "combinational logic"
    raise Failure(f"{name}: the cell {cell} fits no group")


def report(args):
    signoff = pathlib.Path(args.signoff)
    rows = read_instances(signoff / "power" / "instances.tsv")
    try:
        figures = json.loads((signoff / "report.json").read_text())["figures"]
        figures = {key: float(figures[key]) for key in FIGURES}
        adder_mw = float(tomllib.loads(pathlib.Path(args.limits).read_text())["power"]["macro_mw"][SRAM])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"report.json or the SRAM power in {args.limits} cannot be read ({error!r})")

    # CLOCK TREE
    tree = clock_tree(args.netlist) if args.netlist else set()
    names = {row[0] for row in rows}
    if tree - names:
        raise Failure(f"the netlist has {len(tree - names)} clock tree cells that instances.tsv lacks, "
                      f"such as {sorted(tree - names)[0]}")
    named = {row[0] for row in rows if CLOCK_NAMES.match(row[0].rpartition(".")[2])}

    # GROUPS
    power = {group: 0.0 for group in GROUPS}
    count = {group: 0 for group in GROUPS}
    for name, cell, *_, total in rows:
        group = classify(name, cell, tree)
        power[group] += total * 1e3
        count[group] += 1
    columns = [sum(row[index] for row in rows) * 1e3 for index in (2, 3, 4, 5)]
    total = sum(power.values())
    if not math.isclose(total, columns[3], rel_tol=1e-9):
        raise Failure(f"the groups sum to {total:.4f} mW and instances.tsv to {columns[3]:.4f} mW")

    # SIGN-OFF FIGURES
    signed = figures["power_mw"]
    adder = count["SRAMs"] * adder_mw
    for key, milliwatts in zip(FIGURES[1:], columns[:3] + [power["SRAMs"] + adder]):
        if abs(figures[key] - milliwatts) > 0.005:
            raise Failure(f"report.json {key} is {figures[key]:.2f} mW, not {milliwatts:.2f} mW")
    if abs(signed - total - adder) > 0.005:
        raise Failure(f"report.json power_mw is {signed:.2f} mW, the instances sum to {total:.2f} mW, and the "
                      f"{signed - total:.2f} mW between them is not {count['SRAMs']} x {adder_mw} mW of SRAM power")
    logic = total - power["SRAMs"]
    sram_internal = sum(row[2] for row in rows if row[1] == SRAM) * 1e3

    lines = [f"workload power by group from {signoff / 'power' / 'instances.tsv'}", "",
             f"{'group':26} {'instances':>9} {'mW':>7}"]
    lines += [f"{group:26} {count[group]:9d} {power[group]:7.2f}" for group in GROUPS]
    lines += [f"{'total':26} {len(rows):9d} {total:7.2f}", "",
              f"The groups sum to {total:.2f} mW, as instances.tsv does (internal {columns[0]:.2f}, "
              f"switching {columns[1]:.2f}, leakage {columns[2]:.2f}).",
              f"report.json gives power_mw = {signed:.2f} mW, {signed - total:.2f} mW above the instances.",
              f"The difference is {count['SRAMs']} x {adder_mw:.2f} mW, the macro_mw of {SRAM}, which sign-off adds "
              f"on top of the SRAMs' own {power['SRAMs']:.2f} mW from their Liberty view "
              f"({sram_internal:.2f} mW internal).",
              f"report.json internal, switching and leakage power equal the columns without it, and "
              f"macro_power_mw = {figures['macro_power_mw']:.2f} mW includes it.",
              f"Logic alone, without the SRAMs and their adder, is {logic:.2f} mW.",
              (f"The netlist traces {len(tree)} clock buffers and inverters, the names give {len(named)}, "
               f"and {len(tree ^ named)} are found by one of them alone." if args.netlist else
               f"The clock buffers are found by their names alone ({len(named)}), as no netlist was given.")]
    print("\n".join(lines))

    if args.out:
        rst = [f".. Generated by scripts/power_groups.py from {signoff}.", "",
               ".. list-table:: Workload power by group", "   :header-rows: 1", "",
               "   * - group", "     - instances", "     - power (mW)"]
        table = [(group, count[group], power[group]) for group in GROUPS] + [
            ("total of the instances", len(rows), total),
            (f"SRAM power added by sign-off ({adder_mw:g} mW each)", count["SRAMs"], adder),
            ("sign-off power_mw", "", signed), ("logic alone", "", logic)]
        for group, number, milliwatts in table:
            rst += [f"   * - {group}", f"     - {number}".rstrip(), f"     - {milliwatts:.2f}"]
        pathlib.Path(args.out).write_text("\n".join(rst) + "\n")


# SELFTEST
def selftest(args):
    source = pathlib.Path(args.signoff)
    original = (source / "power" / "instances.tsv").read_text().splitlines(keepends=True)
    figures = (source / "report.json").read_text()
    logic = next(index for index, line in enumerate(original) if "\tINVx1_" in line)
    sram = next(index for index, line in enumerate(original) if f"\t{SRAM}\t" in line)

    def missing_column(lines, copy):
        lines[logic] = lines[logic].rsplit("\t", 1)[0] + "\n"

    def wrong_total(lines, copy):
        fields = lines[sram].rstrip("\n").split("\t")
        lines[sram] = "\t".join(fields[:5] + [str(float(fields[5]) + 1e-3)]) + "\n"

    def unknown_cell(lines, copy):
        lines[logic] = lines[logic].replace("\tINVx1_", "\tWIDGETx1_", 1)

    def wrong_report(lines, copy):
        copy["figures"]["power_mw"] += 1.0

    cases = [("a line with a missing column", missing_column), ("a line whose total is not its parts", wrong_total),
             ("an unknown cell", unknown_cell), ("a report.json total 1 mW off", wrong_report)]
    passed = []
    with tempfile.TemporaryDirectory() as scratch:
        for index, (label, damage) in enumerate([("the clean copy", None)] + cases):
            folder = pathlib.Path(scratch) / str(index)
            (folder / "power").mkdir(parents=True)
            lines, copy = list(original), json.loads(figures)
            if damage:
                damage(lines, copy)
            (folder / "power" / "instances.tsv").write_text("".join(lines))
            (folder / "report.json").write_text(json.dumps(copy))
            run = subprocess.run([sys.executable, __file__, "--signoff", str(folder), "--limits", args.limits],
                                 capture_output=True, text=True)
            last = (run.stdout.strip().splitlines() or [run.stderr.strip()])[-1]
            if damage is None and run.returncode:
                print(f"selftest: the clean copy failed, {last}")
                return 1
            if damage:
                print(f"selftest: {label}, exit {run.returncode}, {last}")
                if run.returncode != 1:
                    passed.append(label)
            shutil.rmtree(folder)
    if passed:
        print(f"selftest: {len(passed)} damaged inputs passed ({', '.join(passed)})")
        return 1
    print(f"selftest: {len(cases)} damaged inputs failed, as they must")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run by cell group.")
    parser.add_argument("--signoff", required=True, help="the sign-off output folder")
    parser.add_argument("--netlist", help="final netlist, to trace the clock tree")
    parser.add_argument("--limits", default=str(LIMITS), help="limits file with [power] macro_mw")
    parser.add_argument("--out", help="reStructuredText table to write")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args)
        report(args)
    except (Failure, OSError) as error:
        print(f"power_groups: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
