#!/usr/bin/env python3

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

CHECKS = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold"))
SIDE = {"setup": "max", "hold": "min"}
SRAM = "fakeram_256x64"
POINT = re.compile(r"^\s.*\s[\^v] (\S+) \((\S+)\)$", re.M)
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$")
TOLERANCE_NS = 0.00006  # the reports round to 0.1 ps
HEADER = ("slack ps", "startpoint", "endpoint", "class")


class Failure(Exception):
    pass


# REPORTS
def named(path, lines, key):
    """Name and note of a Startpoint or Endpoint; the note may stand on the next line."""
    for index, line in enumerate(lines):
        if match := re.fullmatch(rf"{key}: (\S+)(?: \((.+)\))?", line):
            if match[2]:
                return match[1], match[2]
            note = re.fullmatch(r"\s+\((.+)\)", lines[index + 1] if index + 1 < len(lines) else "")
            if note:
                return match[1], note[1]
    raise Failure(f"{path}: a path has no {key} with its note")


def parse_path(path, block, side):
    lines = block.splitlines()
    start, start_note = named(path, lines, "Startpoint")
    end, end_note = named(path, lines, "Endpoint")
    if not any(line.startswith("Path Group: ") for line in lines) or f"Path Type: {side}" not in lines:
        raise Failure(f"{path}: the path to {end} lacks its Path Group or Path Type {side}")
    arrival = block.split("data arrival time")[0]
    points = POINT.findall(arrival)
    starts = [cell for name, cell in points if name == start or name.startswith(start + "/")]
    if "data arrival time" not in block or not starts or not points:
        raise Failure(f"{path}: the path to {end} has no data path from {start}")
    end_pin, end_cell = points[-1]
    if end_pin != end and not end_pin.startswith(end + "/"):
        raise Failure(f"{path}: the data path to {end} ends at {end_pin}")
    slacks = [line for line in lines if "slack" in line]
    if len(slacks) != 1 or not SLACK.match(slacks[0]):
        raise Failure(f"{path}: the slack of the path to {end} cannot be parsed: {slacks}")
    clocks = [re.search(r"clocked by (\S+)", note) for note in (start_note, end_note)]
    return {"start": start, "end": end, "start_cell": starts[0], "end_cell": end_cell,
            "end_pin": end_pin.rpartition("/")[2] if end_cell != "out" else "", "end_note": end_note,
            "clocks": [clock[1] if clock else None for clock in clocks],
            "slack": float(SLACK.match(slacks[0])[1])}


def read_report(path, side):
    head, *blocks = re.split(r"^(?=Startpoint: )", path.read_text(), flags=re.M)
    stray = [line for line in head.splitlines() if line.strip() and not line.startswith("[WARNING")]
    if stray or not blocks:
        raise Failure(f"{path}: no paths" + (f", but {stray[0]!r}" if stray else ""))
    return [parse_path(path, block, side) for block in blocks]


def endpoint_slacks(path, side):
    """Worst slack of every endpoint, an instance or a port, from the timer's table."""
    worst = {}
    with path.open() as table:
        for number, line in enumerate(table, 1):
            if not line.startswith("slack\t"):
                continue
            try:
                _, row_side, _, port, slack, pin, _ = line.rstrip("\n").split("\t")
                value = float(slack)
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}")
            if row_side == side:
                end = pin if port == "1" else pin.rpartition("/")[0]
                worst[end] = min(worst.get(end, value), value)
    if not worst:
        raise Failure(f"{path} has no {side} slack")
    return worst


# PATH CLASSES
def unit(name):
    parts = name.split(".")
    if len(parts) > 2 and (lane := re.fullmatch(r"g_lane\[(\d+)\]", parts[0])) and \
            (level := re.fullmatch(r"u_level(\d)", parts[1])):
        return f"level-{level[1]} lane {lane[1]}"
    return re.split(r"[\[$]", parts[0])[0]


def classify(path):
    units = unit(path["start"]), unit(path["end"])
    between = f"within {units[0]}" if units[0] == units[1] else f"{units[0]} to {units[1]}"
    if path["end_pin"] == "SI":
        kind = f"scan shift, {between}"
    elif path["end_cell"].startswith("ICG") or "clock gating" in path["end_note"]:
        kind = "clock gate enable"
    elif path["start_cell"] == SRAM:
        kind = f"SRAM read, {path['start'].rpartition('.')[0]}"
    elif path["end_cell"] == SRAM:
        kind = f"SRAM write, {path['end'].rpartition('.')[0]}"
    elif path["start_cell"] == "in":
        kind = "port to port" if path["end_cell"] == "out" else "input"
    elif path["end_cell"] == "out":
        kind = "output"
    else:
        kind = between
    first, second = path["clocks"]
    return kind + (f" ({first} to {second})" if first and second and first != second else "")


# OUTPUT
def worst_paths(signoff, mode, corner, check, count):
    folder = signoff / "timing" / mode / corner
    side = SIDE[check]
    distinct = {}
    for path in sorted(read_report(folder / f"{check}.rpt", side), key=lambda path: path["slack"]):
        distinct.setdefault(path["end"], path)
    paths = list(distinct.values())[:count]

    # The report lists a few paths per group only. The paths are kept while the timer's table ranks no other
    # endpoint between them.
    table = endpoint_slacks(folder / "sta.tsv", side)
    for index, (path, slack) in enumerate(zip(paths, sorted(table.values()))):
        if abs(table.get(path["end"], float("inf")) - path["slack"]) > TOLERANCE_NS:
            raise Failure(f"{folder}: the report gives {path['end']} {path['slack']:.4f} ns, and sta.tsv "
                          f"{table.get(path['end'])}")
        if path["slack"] - slack > TOLERANCE_NS:
            return paths[:index]
    return paths


def report(args):
    signoff = pathlib.Path(args.signoff)
    sections, rst = [], [f".. Generated by scripts/worst_paths.py from {signoff}."]
    for mode, corner, check in CHECKS:
        paths = worst_paths(signoff, mode, corner, check, args.count)
        title = f"{check} at {mode}/{corner}, the {args.count} worst endpoints"
        rows = [(f"{path['slack'] * 1e3:.1f}", path["start"], path["end"], classify(path)) for path in paths]
        widths = [max(len(row[column]) for row in [HEADER] + rows) for column in range(4)]
        lines = [title, ""] + [f"{row[0]:>{widths[0]}}  {row[1]:{widths[1]}}  {row[2]:{widths[2]}}  {row[3]}"
                               for row in [HEADER] + rows]
        if len(paths) < args.count:
            lines.append(f"The report holds only {len(paths)} of the {args.count} worst endpoints of this check.")
        scan = sum(path["end_pin"] == "SI" for path in paths)
        if mode == "func" and scan:
            lines.append(f"{scan} of these end at a scan input (SI), which the timer checks in every mode.")
        sections.append("\n".join(lines))
        rst += ["", f".. list-table:: {title[0].upper()}{title[1:]}", "   :header-rows: 1", "",
                "   * - slack (ps)", "     - startpoint", "     - endpoint", "     - class"]
        for row in rows:
            rst += [f"   * - {row[0]}", f"     - ``{row[1]}``", f"     - ``{row[2]}``", f"     - {row[3]}"]
        if len(paths) < args.count:
            rst += ["", f"The report holds only {len(paths)} of the {args.count} worst endpoints of {check} "
                    f"at {mode}/{corner}."]
    print("\n\n".join(sections))
    if args.out:
        pathlib.Path(args.out).write_text("\n".join(rst) + "\n")


# SELFTEST
def selftest(args):
    source = pathlib.Path(args.signoff) / "timing"
    setup = (source / "func" / "SS" / "setup.rpt").read_text()
    hold = (source / "shift" / "FF" / "hold.rpt").read_text()
    first = next(line for line in hold.splitlines() if SLACK.match(line))
    cases = [("a setup report without its paths", "func/SS/setup.rpt", setup.split("Startpoint:")[0]),
             ("a hold slack line that cannot be parsed", "shift/FF/hold.rpt",
              hold.replace(first, first.replace(".", ",", 1), 1)),
             ("a setup report that is missing", "func/SS/setup.rpt", None)]
    passed = []
    with tempfile.TemporaryDirectory() as scratch:
        for index, (label, name, text) in enumerate([("the clean copy", "func/SS/setup.rpt", setup)] + cases):
            folder = pathlib.Path(scratch) / str(index)
            for mode, corner, check in CHECKS:
                (folder / "timing" / mode / corner).mkdir(parents=True, exist_ok=True)
                for copied in (f"{check}.rpt", "sta.tsv"):
                    shutil.copy(source / mode / corner / copied, folder / "timing" / mode / corner / copied)
            damaged = folder / "timing" / name
            if text is None:
                damaged.unlink()
            else:
                damaged.write_text(text)
            run = subprocess.run([sys.executable, __file__, "--signoff", str(folder)], capture_output=True, text=True)
            last = (run.stdout.strip().splitlines() or [run.stderr.strip()])[-1]
            if index == 0 and run.returncode:
                print(f"selftest: the clean copy failed, {last}")
                return 1
            if index:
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
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run.")
    parser.add_argument("--signoff", required=True, help="the sign-off output folder")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out", help="reStructuredText tables to write")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if args.selftest:
            return selftest(args)
        report(args)
    except (Failure, OSError) as error:
        print(f"worst_paths: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
