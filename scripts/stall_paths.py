#!/usr/bin/env python3
"""Worst slack of the stall path in sign-off's timing tables: port to copies, and from the copies."""

import argparse
import pathlib
import shutil
import sys
import tempfile

# The requirement's stall path: setup at SS and hold at SS and FF, in functional mode.
CHECKS = [("SS", "max"), ("SS", "min"), ("FF", "min")]
COPY = "u_ctrl.stall_copy_"


class Failure(Exception):
    pass


def read(table):
    worst = {}
    with open(table) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise Failure(f"{table}:{number}: a slack line of {len(fields)} fields")
            _, delay, _, _, slack, endpoint, startpoint = fields
            if startpoint == "stall":
                group = "port to copies"
                if not endpoint.startswith(COPY):
                    raise Failure(f"{table}:{number}: the stall port reaches {endpoint}, not a copy")
            elif startpoint.startswith(COPY):
                group = "from the copies"
            else:
                continue
            try:
                value = float(slack) * 1000
            except ValueError:
                raise Failure(f"{table}:{number}: slack {slack!r} cannot be read")
            key = (delay, group)
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, endpoint)
    return worst


def report(signoff):
    lines = []
    for corner, delay in CHECKS:
        worst = read(signoff / "timing" / "func" / corner / "sta.tsv")
        for group in ("port to copies", "from the copies"):
            if (delay, group) not in worst:
                raise Failure(f"func/{corner}: no {delay} path {group}")
            slack, endpoint = worst[(delay, group)]
            check = "setup" if delay == "max" else "hold"
            lines.append(f"func/{corner}  {check:5}  {group:15}  {slack:+7.1f} ps  {endpoint}")
            if slack < 0:
                raise Failure(f"func/{corner}: {check} {group} fails by {-slack:.1f} ps")
    return lines


def selftest(signoff):
    report(signoff)
    damages = [
        ("the port's paths left out", lambda line: None if line.endswith("\tstall\n") else line),
        ("a negative slack", lambda line: line.replace("\t0.0", "\t-0.0", 1) if "\tstall\n" in line else line),
        ("a slack that cannot be read", lambda line: line.replace("\t0.", "\tO.", 1) if "\tstall\n" in line else line),
    ]
    failed = 0
    for name, damage in damages:
        with tempfile.TemporaryDirectory() as folder:
            copy = pathlib.Path(folder)
            for corner in ("SS", "FF"):
                target = copy / "timing" / "func" / corner
                target.mkdir(parents=True)
                with open(signoff / "timing" / "func" / corner / "sta.tsv") as source, \
                        open(target / "sta.tsv", "w") as out:
                    out.writelines(line for line in map(damage, source) if line is not None)
            try:
                report(copy)
                print(f"selftest: {name}: passed, but must fail")
            except Failure as failure:
                print(f"selftest: {name}: fails as it must ({failure})")
                failed += 1
    print(f"selftest: {failed} of {len(damages)} damaged tables failed")
    return failed == len(damages)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if args.selftest:
            sys.exit(0 if selftest(args.signoff) else 1)
        lines = report(args.signoff)
    except (Failure, OSError) as failure:
        sys.exit(f"stall paths: {failure}")
    print("\n".join(lines))
    if args.out:
        pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
