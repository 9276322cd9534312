#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys
import tomllib


class Failure(Exception):
    pass


# WINDOWS
def table_window(table_path, name):
    with open(table_path, "rb") as source:
        tables = tomllib.load(source)
    if name not in tables:
        raise Failure(f"{table_path} has no table [{name}]")
    table = tables[name]
    for key in ("from_ns", "to_ns", "period_ns"):
        if not isinstance(table.get(key), (int, float)):
            raise Failure(f"{table_path} [{name}] has no number {key}")
    return table["from_ns"], table["to_ns"], table["period_ns"]


def config_window(config_path):
    with open(config_path, "rb") as source:
        power = tomllib.load(source).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        raise Failure(f"{config_path} has no [power] from_ns and to_ns")
    for key in ("from_ns", "to_ns"):
        if not isinstance(power[key], (int, float)):
            raise Failure(f"{config_path} [power] {key} is {power[key]!r}, not a time in ns")
    return power["from_ns"], power["to_ns"]


# The table gives each time to the ps, so any difference of a ps or more is a different window.
def check(table_path, config_path, name=None):
    name = name or config_path.stem
    from_ns, to_ns, period_ns = table_window(table_path, name)
    found = config_window(config_path)
    for key, wanted, given in (("from_ns", from_ns, found[0]), ("to_ns", to_ns, found[1])):
        if abs(wanted - given) >= 0.0005:
            raise Failure(f"{config_path} [power] {key} = {given}, its table [{name}] gives {wanted}")
    return (f"{config_path}: window {found[0]} to {found[1]} ns as table [{name}] of {table_path}, "
            f"{(to_ns - from_ns) / period_ns:.0f} cycles of {period_ns} ns")


# SELF-TEST
# Copies of each configuration with the window's end a cycle late, with the workload's end as its end and
# without the window must each fail.
def edit_power(text, change):
    start = text.index("\n[power]\n")
    end = text.find("\n[", start + 1)
    end = len(text) if end < 0 else end
    changed = change(text[start:end])
    if changed == text[start:end]:
        raise Failure("the damage changed nothing")
    return text[:start] + changed + text[end:]


def selftest(table_path, configs, workdir):
    workdir.mkdir(parents=True, exist_ok=True)
    for config_path in configs:
        print(f"selftest: {check(table_path, config_path)}")
        period_ns = table_window(table_path, config_path.stem)[2]
        damages = (
            ("late_end", "to_ns",
             lambda text: re.sub(r"(?m)^to_ns = (\S+)$",
                                 lambda match: f"to_ns = {float(match.group(1)) + period_ns:.3f}", text)),
            ("workload_end", "to_ns", lambda text: re.sub(r"(?m)^to_ns = .*$", 'to_ns = "workload_end_ns"', text)),
            ("no_window", "no [power] from_ns",
             lambda text: re.sub(r"(?m)^(from|to)_ns = .*\n", "", text)),
        )
        for label, reason, change in damages:
            copy = workdir / f"{config_path.stem}_{label}.toml"
            copy.write_text(edit_power(config_path.read_text(), change))
            try:
                check(table_path, copy, config_path.stem)
            except Failure as error:
                if reason not in str(error):
                    raise Failure(f"{copy} failed for another reason: {error}")
                print(f"selftest: {copy.name} fails ({error}), as it must")
                continue
            raise Failure(f"{copy} passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=pathlib.Path, required=True)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--workdir", type=pathlib.Path)
    parser.add_argument("configs", type=pathlib.Path, nargs="+")
    args = parser.parse_args()

    try:
        if args.selftest:
            if not args.workdir:
                raise Failure("--selftest needs --workdir")
            selftest(args.table, args.configs, args.workdir)
            print("line rate window check selftest: PASS")
            return 0
        for config_path in args.configs:
            print(check(args.table, config_path))
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"line rate window check: FAIL: {error}")
        return 1
    print("line rate window check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
