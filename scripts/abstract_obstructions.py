#!/usr/bin/env python3
"""Rewrite the obstructions of a block's LEF abstract to the block's die polygon.

The layout tool's abstract blocks the bounding box on every layer. This keeps its pins and size and
blocks the polygon instead, on the base layers that the tool listed and on the routing layers that the
layout draws on. On each notch edge pin's layer, a lane from the pin to the notch edge, one spacing
wider than the pin on both sides at the layer's widest spacing, is left open so that the pin can be reached from the notch.
"""

import argparse
import re
import sys

import klayout.db as db

NOTCH_REACH = 0.5       # um from a notch edge within which a signal pin counts as a notch pin


class Failure(Exception):
    pass


def technology(path):
    """{layer: (type, largest spacing in um)} in the order of the technology LEF.

    The spacing table's wide-metal entry counts, since the router takes an obstruction as wide metal.
    """
    layers = {}
    name = None
    table = False
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith((" ", "\t")):
                name = words[1]
                layers[name] = [None, 0.0]
            elif not name or not words:
                continue
            elif words[0] == "TYPE":
                layers[name][0] = words[1]
            elif words[0] == "SPACING" and words[2:3] == [";"]:
                layers[name][1] = max(layers[name][1], float(words[1]))
            elif words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH":
                layers[name][1] = max([layers[name][1]] + [float(word) for word in words[2:] if word != ";"])
            elif words[:2] == ["END", name]:
                name = None
            if table and ";" in words:
                table = False
    if not any(kind == "ROUTING" for kind, _ in layers.values()):
        raise Failure(f"{path} has no routing layer")
    return {name: tuple(value) for name, value in layers.items()}


def master_layers(paths):
    """{master: layers that its LEF names}"""
    found = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    found[name] = set()
                elif name and words[:1] == ["LAYER"]:
                    found[name].add(words[1])
                elif name and words[:2] == ["END", name]:
                    name = None
    return found


def read_layout(path, routing, masters):
    """Units, die polygon and the routing layers that the DEF's wires, pins, vias and cells use."""
    dbu = die = None
    used = set()
    section = None
    words_seen = set()
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) > 2:
                    used |= masters.get(words[2], set()) & routing
            else:
                words_seen.update(words)
    if dbu is None or not die:
        raise Failure(f"{path} lacks its units or die")
    used |= words_seen & routing
    return dbu, die, used


def parse_abstract(text):
    """The abstract's text before and after its OBS section, its OBS layers and signal pin shapes."""
    start = re.search(r"(?m)^  OBS\s*$", text)
    if start is None:
        raise Failure("the abstract has no OBS section")
    end = re.compile(r"(?m)^  END\s*$").search(text, start.end())
    if end is None:
        raise Failure("the abstract's OBS section has no end")
    layers = re.findall(r"(?m)^\s*LAYER (\S+) ;", text[start.end():end.start()])
    pins = {}
    for name, body in re.findall(r"(?ms)^  PIN (\S+)\s*$(.*?)^  END \1\s*$", text[:start.start()]):
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                pins.setdefault(name, []).append((layer, tuple(float(value) for value in rect)))
    if not pins:
        raise Failure("the abstract has no signal pin shape")
    return text[:start.start()], text[end.end():], layers, pins


def notch_edges(die):
    """Edges of the die polygon that do not lie on its bounding box, as (x0, y0, x1, y1)."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    edges = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        on_box = (x0 == x1 and x0 in (box[0], box[2])) or (y0 == y1 and y0 in (box[1], box[3]))
        if not on_box:
            edges.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return edges


def pin_lanes(pins, edges, spacings, dbu):
    """{layer: region of the lanes}, and [(pin, layer, setback in um)] for each notch pin shape."""
    lanes = {}
    setbacks = []
    reach = round(NOTCH_REACH * dbu)
    for name, shapes in sorted(pins.items()):
        for layer, rect in shapes:
            x0, y0, x1, y1 = (round(value * dbu) for value in rect)
            for ex0, ey0, ex1, ey1 in edges:
                space = round(spacings[layer] * dbu)
                if ex0 == ex1 and ey0 <= y0 and y1 <= ey1 and 0 <= ex0 - x1 <= reach:
                    lane = db.Box(x0, y0 - space, ex0, y1 + space)
                    setback = ex0 - x1
                elif ey0 == ey1 and ex0 <= x0 and x1 <= ex1 and 0 <= ey0 - y1 <= reach:
                    lane = db.Box(x0 - space, y0, x1 + space, ey0)
                    setback = ey0 - y1
                else:
                    continue
                lanes.setdefault(layer, db.Region()).insert(lane)
                setbacks.append((name, layer, setback / dbu))
    return lanes, setbacks


def obstructions(die, layers, lanes):
    polygon = db.Region(db.Polygon([db.Point(x, y) for x, y in die]))
    found = {}
    for layer in layers:
        region = polygon - lanes.get(layer, db.Region())
        slabs = region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        boxes = sorted((box.left, box.bottom, box.right, box.top) for box in (p.bbox() for p in slabs.each()))
        if sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) != region.area():
            raise Failure(f"the obstruction on {layer} does not break into rectangles")
        found[layer] = boxes
    return found


def write_obstructions(found, dbu):
    def number(value):
        return f"{value / dbu:.3f}".rstrip("0").rstrip(".")

    lines = ["  OBS"]
    for layer, boxes in found.items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(number(value) for value in box)} ;" for box in boxes]
    lines.append("  END")
    return "\n".join(lines)


def obstruction_outline(head, text, base_layers):
    """Rectangles of the block's polygon, as the obstructions of its base layers give it.

    The base layers have no pin lanes, so each of them must block exactly the same polygon.
    """
    obs = text[len(head):]
    obs = obs[:re.search(r"(?m)^  END\s*$", obs).end()]
    dbu = int(re.search(r"DATABASE MICRONS (\d+)", text).group(1))
    regions = {}
    for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", obs):
        if layer in base_layers:
            region = regions.setdefault(layer, db.Region())
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                region.insert(db.Box(*(round(float(value) * dbu) for value in rect)))
    if not regions:
        raise Failure("the abstract blocks no base layer")
    polygons = {layer: region.merged() for layer, region in regions.items()}
    first, polygon = next(iter(polygons.items()))
    for layer, other in polygons.items():
        if not (other ^ polygon).is_empty():
            raise Failure(f"the obstructions on {layer} and {first} differ")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", head)
    if size is None:
        raise Failure("the abstract has no SIZE")
    width, height = (round(float(value) * dbu) for value in size.groups())
    if polygon.count() != 1 or polygon.bbox() != db.Box(0, 0, width, height):
        raise Failure(f"the obstruction on {first} is not one polygon that spans the SIZE")
    slabs = polygon.decompose_trapezoids_to_region(db.Polygon.TD_simple)
    boxes = sorted(((box.left, box.bottom, box.right, box.top) for box in (p.bbox() for p in slabs.each())),
                   key=lambda box: (box[1], box[0]))
    if sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) != polygon.area():
        raise Failure("the block's polygon does not break into rectangles")
    return boxes, dbu


def overlap_tech(text):
    """The technology LEF with an OVERLAP layer, ahead of its first layer, unless it has one."""
    if re.search(r"(?m)^LAYER \S+\s*\n\s*TYPE OVERLAP ;", text):
        return text
    first = re.search(r"(?m)^LAYER ", text)
    if first is None:
        raise Failure("the technology LEF has no layer")
    return text[:first.start()] + "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n" + text[first.start():]


def write_overlap(args):
    """Run-time copies for a top level: the abstract with the polygon on OVERLAP, and the technology LEF
    with that layer."""
    try:
        with open(args.lef) as source:
            text = source.read()
        head, tail, listed, _ = parse_abstract(text)
        if "OVERLAP" in listed:
            raise Failure("the abstract already has an OVERLAP obstruction")
        with open(args.tech) as source:
            tech = source.read()
        base_layers = {name for name, (kind, _) in technology(args.tech).items() if kind not in ("ROUTING", "CUT")}
        boxes, dbu = obstruction_outline(head, text, base_layers)
        tech = overlap_tech(tech)
    except (Failure, OSError) as error:
        sys.exit(f"abstract_obstructions: {error}")

    obs = text[len(head):len(text) - len(tail)]
    overlap = write_obstructions({"OVERLAP": boxes}, dbu).splitlines()[1:-1]
    obs = obs.replace("  OBS\n", "  OBS\n" + "\n".join(overlap) + "\n", 1)
    with open(args.out, "w") as target:
        target.write(head + obs + tail)
    with open(args.tech_out, "w") as target:
        target.write(tech)
    print(f"abstract_obstructions: OVERLAP obstruction of {len(boxes)} rectangles written to {args.out}, "
          f"technology with the OVERLAP layer to {args.tech_out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the layout tool, or the delivered one")
    parser.add_argument("--def", dest="def_file", help="final DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--cells", nargs="+", help="LEF files of the cells and macros")
    parser.add_argument("--overlap", action="store_true",
                        help="write copies of the abstract and the technology LEF with an OVERLAP layer")
    parser.add_argument("--tech-out", help="technology LEF copy, with --overlap")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.overlap:
        if not args.tech_out:
            parser.error("--overlap needs --tech-out")
        write_overlap(args)
        return
    if not args.def_file or not args.cells:
        parser.error("--def and --cells are needed unless --overlap is given")
    try:
        layers = technology(args.tech)
        routing = {name for name, (kind, _) in layers.items() if kind == "ROUTING"}
        dbu, die, used = read_layout(args.def_file, routing, master_layers(args.cells))
        with open(args.lef) as source:
            head, tail, listed, pins = parse_abstract(source.read())
        unknown = sorted(set(listed) - set(layers))
        if unknown:
            raise Failure(f"the abstract blocks layers that the technology lacks: {unknown}")
        blocked = [name for name in layers if name in listed and (name not in routing or name in used)]
        blocked += [name for name in layers if name in used and name not in blocked]
        edges = notch_edges(die)
        if not edges:
            raise Failure("the die is a rectangle and has no notch")
        lanes, setbacks = pin_lanes(pins, edges, {name: spacing for name, (_, spacing) in layers.items()}, dbu)
        found = obstructions(die, blocked, lanes)
    except (Failure, OSError) as error:
        sys.exit(f"abstract_obstructions: {error}")

    with open(args.out, "w") as target:
        target.write(head + write_obstructions(found, dbu) + tail)
    left = sorted(name for name in listed if name not in blocked)
    print(f"abstract_obstructions: {len(blocked)} layers blocked over the die polygon "
          f"({', '.join(blocked)}); left open: {', '.join(left) or 'none'}")
    for value in sorted({round(setback, 4) for _, _, setback in setbacks}):
        names = [name for name, _, setback in setbacks if round(setback, 4) == value]
        layers_of = sorted({layer for name, layer, setback in setbacks if round(setback, 4) == value})
        print(f"abstract_obstructions: {len(names)} notch pins on {', '.join(layers_of)} stand {value:.3f} um "
              f"back from the notch edge, with a lane open to it")


if __name__ == "__main__":
    main()
