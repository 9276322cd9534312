#!/usr/bin/env python3
"""Registers that a patched netlist adds, drops or changes against the netlist it patches."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def read(path):
    drivers = {}
    cells = {}
    with open(path) as source:
        text = source.read()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            elif master.startswith("fakeram") and pin.startswith("rd_out"):
                for bit in net.strip("{} ").split(","):
                    drivers[bit.strip()] = name
    if not cells:
        sys.exit(f"compare: no cells in {path}")
    return cells, drivers


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def is_register(master):
    return master.startswith(("DFF", "SDF"))


# The support of a register is the set of registers, macros and ports that its D input reads.
def support(cells, drivers, net, seen=None):
    seen = set() if seen is None else seen
    leaves = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            leaves.add("port " + net if not net.startswith(("_", "net")) else "undriven " + net)
            continue
        name = drivers[net]
        master, pins = cells[name]
        if is_register(master) or master.startswith("fakeram"):
            leaves.add(register_name(name))
            continue
        stack.extend(value for pin, value in pins.items() if pin not in OUTPUTS)
    return leaves


def clock_of(cells, drivers, net):
    while net in drivers:
        name = drivers[net]
        master, pins = cells[name]
        if master.startswith("ICG"):
            return register_name(name)
        net = pins.get("A", pins.get("CLK"))
        if net is None:
            return name
    return net


def registers(cells, drivers):
    table = {}
    for name, (master, pins) in cells.items():
        if not is_register(master):
            continue
        table[register_name(name)] = (support(cells, drivers, pins["D"]), clock_of(cells, drivers, pins["CLK"]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = registers(*read(args.before))
    after = registers(*read(args.after))
    lines = [f"registers: {len(before)} before, {len(after)} after"]
    for name in sorted(set(after) - set(before)):
        leaves, clock = after[name]
        lines.append(f"added    {name}  clock {clock}  reads {', '.join(sorted(leaves))}")
    for name in sorted(set(before) - set(after)):
        lines.append(f"removed  {name}")
    for name in sorted(set(before) & set(after)):
        old_leaves, old_clock = before[name]
        new_leaves, new_clock = after[name]
        if old_clock != new_clock:
            lines.append(f"clock    {name}  {old_clock} -> {new_clock}")
        if old_leaves != new_leaves:
            gained = ", ".join(sorted(new_leaves - old_leaves)) or "none"
            lost = ", ".join(sorted(old_leaves - new_leaves)) or "none"
            lines.append(f"reads    {name}  gains {gained}; loses {lost}")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
