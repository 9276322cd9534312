#!/usr/bin/env python3

import argparse
import re
import sys


def read_pins(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise SystemExit(f"pin_table: {path} has no PINS section")
    pins = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        if "SPECIAL" in words:
            continue
        text = " ".join(words)
        layers = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if len(layers) != 1 or not place or place.group(4) != "N":
            raise SystemExit(f"pin_table: pin {words[1]} has no single shape placed upright: {text}")
        layer, x0, y0, x1, y1 = layers[0][0], *map(int, layers[0][1:])
        x, y = int(place.group(2)), int(place.group(3))
        pins.append((words[1], layer, (x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units,
                     (x1 - x0) / units, (y1 - y0) / units))
    declared = int(section.group(1))
    return pins, declared


TRACK_PITCH = 0.048    # um, M4 and M5 tracks
TRACK_OFFSET = 0.012


def outline_setting(path, name):
    with open(path) as source:
        match = re.search(rf"(?m)^set {name}\s+\{{([^}}]*)\}}", source.read())
    if not match:
        raise SystemExit(f"pin_table: {path} sets no {name}")
    return [float(value) for value in match.group(1).split()[:4]]


def read_table(path):
    pins = []
    pattern = re.compile(r"-pin_name \{(.+?)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}")
    with open(path) as source:
        for line in source:
            match = pattern.search(line)
            if match:
                name, layer, *numbers = match.groups()
                pins.append((name, layer, *map(float, numbers)))
    if not pins:
        raise SystemExit(f"pin_table: no place_pin in {path}")
    return pins


def derive(pins, source, target):
    """Move each pin to the same edge of the target outline, in the same order along the edge. A pin keeps its
    layer, size and distance from its edge; along the edge its place is scaled by the edge's length, put on a
    track, and pushed on where it would come closer to its neighbour than the source edge's least pitch."""
    width, height, notch_x, notch_y = source
    new_width, new_height, new_notch_x, new_notch_y = target
    north = (new_height - new_notch_y) / (height - notch_y)
    east = (new_width - new_notch_x) / (width - notch_x)
    edges = {}
    for pin in pins:
        name, layer, x, y, size_x, size_y = pin
        if x < 0.5:
            edge = ("west", "y", lambda x, y: (x, new_notch_y + (y - notch_y) * north if y >= notch_y else y * new_notch_y / notch_y))
        elif x > width - 0.5:
            edge = ("east", "y", lambda x, y: (new_width - (width - x), y * new_notch_y / notch_y))
        elif y < 0.5:
            edge = ("south", "x", lambda x, y: (x * new_notch_x / notch_x, y))
        elif abs(x - notch_x) < 0.5 and y > notch_y:
            edge = ("notch_vertical", "y", lambda x, y: (new_notch_x - (notch_x - x), new_notch_y + (y - notch_y) * north))
        elif abs(y - notch_y) < 0.5 and x > notch_x:
            edge = ("notch_horizontal", "x", lambda x, y: (new_notch_x + (x - notch_x) * east, new_notch_y - (notch_y - y)))
        else:
            raise SystemExit(f"pin_table: pin {name} at ({x}, {y}) lies on no edge")
        edges.setdefault(edge[0], (edge[1], edge[2], []))[2].append(pin)
    derived = []
    for edge, (axis, move, members) in sorted(edges.items()):
        along = 1 if axis == "y" else 0
        members.sort(key=lambda pin: pin[2 + along])
        places = [pin[2 + along] for pin in members]
        least = min((b - a for a, b in zip(places, places[1:])), default=0.0)
        previous = None
        for pin in members:
            name, layer, x, y, size_x, size_y = pin
            point = list(move(x, y))
            place = TRACK_OFFSET + round((point[along] - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH
            if previous is not None and place < previous + least - 1e-6:
                place = previous + least
            point[along] = place
            previous = place
            derived.append((name, layer, point[0], point[1], size_x, size_y, edge))
        print(f"pin_table: {edge}: {len(members)} pins from {places[0]:.3f}-{places[-1]:.3f} to"
              f" {derived[-len(members)][2 + along]:.3f}-{previous:.3f} um, least pitch {least:.3f} um")
    return derived


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a DEF, or of another outline's pin table"
                                                 " moved to this outline, as place_pin commands.")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--derive", metavar="TABLE", help="pin table of the source outline")
    parser.add_argument("--source-config", help="flow settings that give the source outline (frozen_outline)")
    parser.add_argument("--target-config", help="flow settings that give the target outline (die_outline)")
    parser.add_argument("--source", required=True, help="what the DEF or table is, for the file's first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.derive:
        source = outline_setting(args.source_config, "frozen_outline")
        target = outline_setting(args.target_config, "die_outline")
        pins = derive(read_table(args.derive), source, target)
        with open(args.out, "w") as out:
            out.write(f"# Written by scripts/pin_table.py from {args.source} (make pin-table-compact); not edited by hand.\n")
            for name, layer, x, y, width, height, edge in sorted(pins):
                out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}}"
                          f" -pin_size {{{width:.4f} {height:.4f}}}\n")
        print(f"pin_table: {len(pins)} pins moved to the outline {target} in {args.out}")
        return 0
    if not args.def_path:
        raise SystemExit("pin_table: give --def or --derive")
    pins, declared = read_pins(args.def_path)
    if not pins:
        raise SystemExit("pin_table: no signal pin found")
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/pin_table.py from {args.source} (make pin-table); not edited by hand.\n")
        for name, layer, x, y, width, height in sorted(pins):
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}}"
                      f" -pin_size {{{width:.4f} {height:.4f}}}\n")
    print(f"pin_table: {len(pins)} signal pins of {declared} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
