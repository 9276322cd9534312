"""Put the new wires of an ECO's touched nets into the edited DEF, and hold every other net to the start."""

import argparse
import re
import sys

HELD_SECTIONS = ["VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"]
HELD_STATEMENTS = ("DIEAREA", "ROW ", "TRACKS ", "GCELLGRID ")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, keyword):
    """The lines of a section from its header to its END line, or None."""
    start = next((index for index, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    if start is None:
        return None
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END " + keyword))
    return start, end


def net_entries(lines, span):
    """Net name to the text of its entry, in DEF order."""
    start, end = span
    entries = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            raise ValueError(f"unparsed line {index + 1} in NETS: {line[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = unescape(match.group(1))
        entries[name] = "\n".join(lines[first:index + 1])
        order.append(name)
        index += 1
    return entries, order


def layers_used(entry):
    layers = set()
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s*\(([^)]*)\)(.*)", entry):
        layer, _, rest = match.groups()
        layers.add(layer)
        via = re.search(r"\b(VIA\d+)\b", rest)
        if via:
            layers.add(via.group(1))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the DEF of the release that the ECO starts from")
    parser.add_argument("--base", required=True, help="the edited DEF, touched nets without wires")
    parser.add_argument("--routed", required=True, help="the DEF of the session that routed the touched nets")
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tech", required=True, help="the technology LEF, for its vias")
    options = parser.parse_args()

    start = read_lines(options.start)
    base = read_lines(options.base)
    routed = read_lines(options.routed)
    touched = [line.strip() for line in open(options.nets) if line.strip()]
    problems = []
    known_vias = set(re.findall(r"^VIA (\S+)", open(options.tech).read(), re.M))
    vias_span = section(base, "VIAS")
    if vias_span:
        known_vias |= {match.group(1) for line in base[vias_span[0]:vias_span[1]]
                       for match in [re.match(r"\s*- (\S+)", line)] if match}

    # Cells, pins, rows and supplies must be those of the start.
    for keyword in HELD_SECTIONS:
        start_span = section(start, keyword)
        base_span = section(base, keyword)
        if (start_span is None) != (base_span is None):
            problems.append(f"section {keyword} is in only one of the start and the edit")
            continue
        if start_span and start[start_span[0]:start_span[1] + 1] != base[base_span[0]:base_span[1] + 1]:
            problems.append(f"section {keyword} differs from the start")

    if [line for line in start if line.startswith(HELD_STATEMENTS)] != \
            [line for line in base if line.startswith(HELD_STATEMENTS)]:
        problems.append("the die area, rows or tracks differ from the start")

    start_nets, _ = net_entries(start, section(start, "NETS"))
    base_span = section(base, "NETS")
    base_nets, order = net_entries(base, base_span)
    routed_nets, _ = net_entries(routed, section(routed, "NETS"))

    # Every net that the edit did not touch keeps its entry, wires included, character for character.
    held = 0
    for name in order:
        if name in touched:
            continue
        if start_nets.get(name) != base_nets[name]:
            problems.append(f"net {name} differs from the start")
        else:
            held += 1
    for name in start_nets:
        if name not in base_nets:
            problems.append(f"net {name} of the start is gone")

    # A touched net takes its entry from the routing session, which must have routed every net that
    # joins two pins or more.
    spliced = {}
    layers = set()
    for name in touched:
        if name not in base_nets or name not in routed_nets:
            problems.append(f"touched net {name} is missing from the edit or the routing session")
            continue
        entry = routed_nets[name]
        head = entry.split("+")[0]
        if re.sub(r"\s+", " ", head.strip()) != re.sub(r"\s+", " ", base_nets[name].split("+")[0].strip()):
            problems.append(f"touched net {name} has other pins in the routing session")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
        if pins > 1 and "ROUTED" not in entry:
            problems.append(f"touched net {name} joins {pins} pins and has no wires")
        spliced[name] = entry if "ROUTED" in entry else base_nets[name]
        layers |= layers_used(entry)
        for via in re.findall(r"\)\s+(\w+)\s*$", entry, re.M) + re.findall(r"\)\s+(\w+)\s*;", entry):
            if via not in known_vias:
                problems.append(f"touched net {name} uses via {via}, which neither the LEF nor the edit defines")

    if problems:
        for problem in problems:
            print(f"splice_def: {problem}", file=sys.stderr)
        sys.exit(1)

    lines = base[:base_span[0] + 1]
    for name in order:
        lines.append(spliced.get(name, base_nets[name]))
    lines += base[base_span[1]:]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))

    with open(options.report, "w") as handle:
        handle.write(f"nets held as in the start: {held}\n")
        handle.write(f"nets rerouted: {len(touched)}\n")
        for name in touched:
            handle.write(f"  {name}: {' '.join(sorted(layers_used(spliced[name]))) or 'no wires (one pin)'}\n")
        handle.write(f"layers of the new wires: {' '.join(sorted(layers))}\n")
    print(f"splice_def: {held} nets held, {len(touched)} rerouted on {' '.join(sorted(layers))}")


if __name__ == "__main__":
    main()
