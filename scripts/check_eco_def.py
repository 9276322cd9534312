"""Hold a metal-only ECO's DEF to its start: only the touched nets may differ, and only in their wires."""

import argparse
import re
import sys

HELD_SECTIONS = ["VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"]
HELD_STATEMENTS = ("DIEAREA", "ROW ", "TRACKS ", "GCELLGRID ")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(lines, keyword):
    """The first and last line of a section, or None."""
    start = next((index for index, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    if start is None:
        return None
    end = next((index for index in range(start, len(lines)) if lines[index].startswith("END " + keyword)), None)
    if end is None:
        raise ValueError(f"section {keyword} has no end")
    return start, end


def net_entries(lines):
    span = section(lines, "NETS")
    if span is None:
        raise ValueError("no NETS section")
    entries = {}
    index = span[0] + 1
    while index < span[1]:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            raise ValueError(f"unparsed line {index + 1} in NETS: {lines[index][:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[unescape(match.group(1))] = "\n".join(lines[first:index + 1])
        index += 1
    return entries


def head_of(entry):
    return re.sub(r"\s+", " ", entry.split("+")[0].strip())


def layers_used(entry):
    layers = set()
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s*\(([^)]*)\)(.*)", entry):
        layer, _, rest = match.groups()
        layers.add(layer)
        via = re.search(r"\b(VIA\w+)\b", rest)
        if via:
            layers.add(via.group(1))
    return layers


def compare(start, final, touched, allowed):
    """The problems of the final DEF against the start, and the report lines."""
    problems = []
    for keyword in HELD_SECTIONS:
        start_span, final_span = section(start, keyword), section(final, keyword)
        if (start_span is None) != (final_span is None):
            problems.append(f"section {keyword} is in only one of the two")
        elif start_span and start[start_span[0]:start_span[1] + 1] != final[final_span[0]:final_span[1] + 1]:
            problems.append(f"section {keyword} differs from the start")
    if [line for line in start if line.startswith(HELD_STATEMENTS)] != \
            [line for line in final if line.startswith(HELD_STATEMENTS)]:
        problems.append("the die area, rows or tracks differ from the start")

    start_nets = net_entries(start)
    final_nets = net_entries(final)
    held = 0
    for name, entry in final_nets.items():
        if name in touched:
            continue
        if start_nets.get(name) != entry:
            problems.append(f"net {name} differs from the start")
        else:
            held += 1
    problems += [f"net {name} of the start is gone" for name in start_nets if name not in final_nets]
    problems += [f"net {name} is new but not touched" for name in final_nets
                 if name not in start_nets and name not in touched]

    lines = []
    layers = set()
    for name in touched:
        entry = final_nets.get(name)
        if entry is None:
            problems.append(f"touched net {name} is missing")
            continue
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head_of(entry)))
        if pins > 1 and "ROUTED" not in entry:
            problems.append(f"touched net {name} joins {pins} pins and has no wires")
        used = layers_used(entry)
        if used - allowed:
            problems.append(f"touched net {name} uses {' '.join(sorted(used - allowed))}")
        layers |= used
        lines.append(f"  {name}: {pins} pins, {' '.join(sorted(used)) or 'no wires'}")
    report = [f"nets held as in the start: {held}", f"nets rerouted: {len(touched)}"] + lines
    report.append(f"layers of the new wires: {' '.join(sorted(layers))}")
    return problems, report


def selftest(start, final, touched, allowed):
    """Damaged copies of the final DEF must each fail."""
    held_net = next(name for name in net_entries(final) if name not in touched
                    and "ROUTED" in net_entries(final)[name])
    damages = {}
    text = "\n".join(final)
    entry = net_entries(final)[held_net]
    moved = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + 36} ", entry, count=1)
    damages["a held net's wire moved"] = text.replace(entry, moved).split("\n")
    component = next(line for line in final[section(final, "COMPONENTS")[0] + 1:] if "PLACED" in line)
    shifted = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + 54} ", component, count=1)
    damages["a cell moved"] = text.replace(component, shifted, 1).split("\n")
    name = touched[0]
    routed = net_entries(final)[name]
    damages["a touched net on M4"] = text.replace(routed, routed.replace(" M3 ", " M4 ")).split("\n") \
        if " M3 " in routed else None
    failed = 0
    for label, damaged in damages.items():
        if damaged is None:
            continue
        problems, _ = compare(start, damaged, touched, allowed)
        print(f"selftest: {label}: {'fails, as it must' if problems else 'PASSED'}")
        failed += not problems
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the DEF of the release that the ECO starts from")
    parser.add_argument("--final", required=True, help="the DEF after the ECO")
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--layers", required=True, help="layers and vias that new wires may use")
    parser.add_argument("--report")
    parser.add_argument("--selftest", action="store_true")
    options = parser.parse_args()

    start = open(options.start).read().split("\n")
    final = open(options.final).read().split("\n")
    touched = [line.strip() for line in open(options.nets) if line.strip()]
    allowed = set(options.layers.split())

    if options.selftest:
        sys.exit(1 if selftest(start, final, touched, allowed) else 0)
    problems, report = compare(start, final, touched, allowed)
    for problem in problems:
        print(f"check_eco_def: {problem}")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if problems:
        print(f"check_eco_def: {len(problems)} problems")
        sys.exit(1)
    print("check_eco_def: every other net, cell, pin and supply wire is as in the start")


if __name__ == "__main__":
    main()
