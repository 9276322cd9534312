#!/usr/bin/env python3

import argparse
import math
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import power_groups  # noqa: E402

NET_LINE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
HEADER = re.compile(r'//.*|\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE)\b.*')
ESTIMATE_GROUPS = ("flip-flops", "clock buffers and gates", "combinational logic", "hold buffers", "SRAMs",
                   "fill, taps and decap")


class Failure(Exception):
    pass


# SAIF
# The simulator writes one net a line, so a line parser is enough; any other line is an error.
def read_saif(path):
    duration, timescale = None, None
    nets, stack, in_net = {}, [], False
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            if not text:
                continue
            match = NET_LINE.match(text)
            if match and in_net:
                name, low, high, toggles = match.groups()
                nets[(tuple(stack), name)] = (int(high), int(toggles))
            elif text.startswith("(INSTANCE "):
                stack.append(text[len("(INSTANCE "):])
            elif text == "(NET":
                in_net = True
            elif text == ")" and in_net:
                in_net = False
            elif text == ")" and stack:
                stack.pop()
            elif text.startswith("(DURATION "):
                duration = int(text[len("(DURATION "):-1])
            elif text.startswith("(TIMESCALE "):
                timescale = text[len("(TIMESCALE "):-1]
            elif HEADER.fullmatch(text) or text == ")":
                pass
            else:
                raise Failure(f"{path}:{number}: unparsed line: {text[:100]!r}")
    if duration is None or stack:
        raise Failure(f"{path} has no DURATION or ends inside an instance")
    return duration, timescale, nets


def write_saif(path, duration, timescale, scope, nets, levels):
    """Nets below the scope, written under the instances of levels."""
    tree = {}
    for (instances, name), (high, toggles) in nets.items():
        if instances[:len(scope)] != scope:
            continue
        node = tree
        for instance in instances[len(scope):]:
            node = node.setdefault(instance, {})
        node.setdefault(None, []).append((name, high, toggles))
    if not tree:
        raise Failure(f"no net below {'/'.join(scope)}")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "power_estimate.py")',
             "(DIVIDER / )", f"(TIMESCALE {timescale})", f"(DURATION {duration})"]
    for depth, instance in enumerate(levels):
        lines.append(" " * depth + f"(INSTANCE {instance}")

    def emit(node, depth):
        indent = " " * depth
        if None in node:
            lines.append(indent + "(NET")
            for name, high, toggles in node[None]:
                lines.append(f"{indent} ({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) "
                             f"(TC {toggles}))")
            lines.append(indent + ")")
        for instance, child in node.items():
            if instance is not None:
                lines.append(indent + f"(INSTANCE {instance}")
                emit(child, depth + 1)
                lines.append(indent + ")")

    emit(tree, len(levels))
    lines += [" " * depth + ")" for depth in reversed(range(len(levels)))] + [")"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# WINDOW
# Both files open at time 0 and close at the start and the end of the window, so the toggles of their
# first dump are the same and drop out of the difference.
def window(args):
    start_time, timescale, start = read_saif(args.start)
    end_time, end_scale, end = read_saif(args.end)
    if timescale != end_scale or end_time <= start_time:
        raise Failure(f"the files do not bound a window ({args.start}: {start_time} {timescale}, "
                      f"{args.end}: {end_time} {end_scale})")
    if start.keys() != end.keys():
        raise Failure(f"the files name different nets ({len(start.keys() ^ end.keys())} differ)")
    duration = end_time - start_time
    nets = {}
    for key, (high, toggles) in end.items():
        high -= start[key][0]
        toggles -= start[key][1]
        if toggles < 0 or not 0 <= high <= duration:
            raise Failure(f"{'/'.join(key[0])}/{key[1]}: {toggles} toggles and {high} high in the window")
        nets[key] = (high, toggles)
    scope = tuple(args.scope.split("/"))
    write_saif(args.out, duration, timescale, scope, nets, scope[1:])
    inside = sum(1 for instances, _ in nets if instances[:len(scope)] == scope)
    print(f"power_estimate: window of {duration} x {timescale}, {inside} nets below {args.scope}")


# DAMAGED ACTIVITY
# Every second net left out, or the clock gates' scopes left out, for the self-test.
def damage(args):
    duration, timescale, nets = read_saif(args.saif)
    scope = tuple(args.scope.split("/"))
    if args.kind == "half-nets":
        kept = {key: value for index, (key, value) in enumerate(sorted(nets.items())) if index % 2 == 0}
    else:
        gates = set(re.findall(r"^\s*ICG\w+\s+\\?(\S+)\s*\(", pathlib.Path(args.netlist).read_text(), re.M))
        if not gates:
            raise Failure(f"{args.netlist} holds no clock gate")
        kept = {key: value for key, value in nets.items()
                if not (len(key[0]) > len(scope) and key[0][len(scope)] in gates)}
    if len(kept) == len(nets):
        raise Failure("the damage left the activity as it was")
    write_saif(args.out, duration, timescale, scope, kept, scope)
    print(f"power_estimate: {len(nets) - len(kept)} of {len(nets)} nets left out ({args.kind})")


# SUMMARY
def summary(args):
    rows = power_groups.read_instances(args.instances)
    tree = power_groups.clock_tree(args.netlist)
    try:
        limits = tomllib.loads(pathlib.Path(args.limits).read_text())
        adder_mw = float(limits["power"]["macro_mw"][power_groups.SRAM])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"the SRAM power in {args.limits} cannot be read ({error!r})")
    groups = {group: [0.0, 0.0, 0.0, 0] for group in ESTIMATE_GROUPS}
    for name, cell, internal, switching, leakage, total in rows:
        group = groups[power_groups.classify(name, cell, tree)]
        group[0] += internal * 1e3
        group[1] += switching * 1e3
        group[2] += leakage * 1e3
        group[3] += 1
    srams = groups["SRAMs"][3]
    logic = [sum(groups[group][index] for group in ESTIMATE_GROUPS if group != "SRAMs") for index in range(3)]
    total = sum(sum(groups[group][:3]) for group in ESTIMATE_GROUPS) + srams * adder_mw

    reference = {}
    if args.signoff:
        for name, cell, *_, power in power_groups.read_instances(args.signoff):
            group = power_groups.classify(name, cell, tree)
            reference[group] = reference.get(group, 0.0) + power * 1e3

    lines = [f"power estimate {args.stage}: total {total:.3f} mW, logic {sum(logic):.3f} mW "
             f"(internal {logic[0]:.3f}, switching {logic[1]:.3f}, leakage {logic[2]:.3f})", "",
             f"{'group':26} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}"
             + (f" {'sign-off':>8} {'change':>7}" if reference else "")]
    for group in ESTIMATE_GROUPS:
        internal, switching, leakage, count = groups[group]
        line = f"{group:26} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} " \
               f"{internal + switching + leakage:8.3f}"
        if reference:
            signed = reference.get(group, 0.0)
            line += f" {signed:8.3f} {internal + switching + leakage - signed:+7.3f}"
        lines.append(line)
    lines.append(f"{'SRAM power added':26} {srams:6d} {'':9} {'':9} {'':8} {srams * adder_mw:8.3f}"
                 f"   ({adder_mw:g} mW each)")
    if reference:
        signed_logic = sum(value for group, value in reference.items() if group != "SRAMs")
        lines.append(f"{'logic without SRAMs':26} {'':6} {'':9} {'':9} {'':8} {sum(logic):8.3f} "
                     f"{signed_logic:8.3f} {sum(logic) - signed_logic:+7.3f}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    if not math.isfinite(total) or srams != args.srams:
        raise Failure(f"{srams} SRAMs in the table, wanted {args.srams}")


def main():
    parser = argparse.ArgumentParser(description="Activity window and power summary of the layout estimate.")
    verbs = parser.add_subparsers(required=True)
    verb = verbs.add_parser("window", help="activity between two SAIF files that open at time 0")
    verb.add_argument("--start", required=True)
    verb.add_argument("--end", required=True)
    verb.add_argument("--scope", required=True, help="instance path of the design; its first level is dropped")
    verb.add_argument("--out", required=True)
    verb.set_defaults(run=window)
    verb = verbs.add_parser("damage", help="activity with nets left out, for the self-test")
    verb.add_argument("--saif", required=True)
    verb.add_argument("--scope", required=True)
    verb.add_argument("--kind", required=True, choices=("half-nets", "clock-gates"))
    verb.add_argument("--netlist")
    verb.add_argument("--out", required=True)
    verb.set_defaults(run=damage)
    verb = verbs.add_parser("summary", help="power by group from the per-instance table")
    verb.add_argument("--stage", required=True)
    verb.add_argument("--instances", required=True)
    verb.add_argument("--netlist", required=True)
    verb.add_argument("--limits", default=str(power_groups.LIMITS), help="limits file with [power] macro_mw")
    verb.add_argument("--srams", type=int, default=4)
    verb.add_argument("--signoff", help="per-instance table of a sign-off run, for a column to compare with")
    verb.add_argument("--out", required=True)
    verb.set_defaults(run=summary)
    args = parser.parse_args()
    try:
        args.run(args)
    except (Failure, power_groups.Failure, OSError) as error:
        print(f"power_estimate: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
