#!/usr/bin/env python3

import argparse
import csv
import os
import re
import shutil
import sys
import tempfile
from collections import Counter

import klayout.db as db

from check_floorplan import FILL_CLASSES, TAP_CLASSES, read_lefs

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SDC_FILES = ("mld_slice.sdc", "mld_slice_func.sdc", "mld_slice_1250_func.sdc", "mld_slice_shift.sdc",
             "mld_slice_1250_shift.sdc")
# Plain constraints: the name's middle, the mode and the speed grade.
PLAIN = (("func", "func", "1100"), ("1250_func", "func", "1250"), ("shift", "shift", "1100"),
         ("1250_shift", "shift", "1250"))
NOTCH_REACH = 0.5           # um from a notch edge within which a signal pin counts as a notch pin
# Commands whose comment above them gives their reason.
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_clock_groups", "set_disable_timing")
HELPER_WORDS = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "-reference_pin")
LIBERTY_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")
# Delays are compared at one slew and load, which every table of the views spans.
REFERENCE_SLEW = 20.0       # ps
REFERENCE_LOAD = 5.0        # fF


class Failure(Exception):
    pass


def views(folder, design, prefix=None):
    # Another outline's views carry its name in every file name; the cell keeps the design's name.
    prefix = prefix or design
    names = {"gds": f"{prefix}.gds", "lef": f"{prefix}.lef", "netlist": f"{prefix}.v",
             "ring_map": "ring_map.csv" if prefix == design else f"{prefix}_ring_map.csv"}
    for corner in CORNERS:
        names[f"lib_func_{corner}"] = f"{prefix}_{corner}.lib"
        names[f"lib_shift_{corner}"] = f"{prefix}_shift_{corner}.lib"
        names[f"spef_{corner}"] = f"{prefix}_{corner}.spef"
    for name, _, _ in PLAIN:
        names[f"plain_{name}"] = f"{prefix}_{name}_plain.sdc"
    for name in SDC_FILES:
        names[name] = prefix + name[len(design):]
    return {key: os.path.join(folder, name) for key, name in names.items()}


# FINAL DEF
def read_final_def(path):
    layout = {"dbu": None, "die": None, "pins": {}, "masters": Counter(), "words": set()}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "VIAS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section in ("VIAS", "SPECIALNETS", "NETS"):
                layout["words"].update(words)
                continue
            if section == "PINS":
                layout["words"].update(words)
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                layout["masters"][statement[2]] += 1
            elif section == "PINS" and statement[0] == "-":
                text = " ".join(statement)
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                use = re.search(r"\+ USE (\S+)", text)
                layout["pins"][statement[1]] = (direction.group(1) if direction else "INPUT",
                                                use.group(1) if use else "SIGNAL")
            statement = []
    if layout["dbu"] is None or not layout["die"] or not layout["pins"] or not layout["masters"]:
        raise Failure(f"{path} lacks its units, die, pins or components")
    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    layout["box"] = (min(xs), min(ys), max(xs), max(ys))
    return layout


def die_region(layout):
    return db.Region(db.Polygon([db.Point(x, y) for x, y in layout["die"]]))


def notch_region(layout):
    x0, y0, x1, y1 = layout["box"]
    return db.Region(db.Box(x0, y0, x1, y1)) - die_region(layout)


def signal_pins(layout):
    return {name: direction for name, (direction, use) in layout["pins"].items() if use not in ("POWER", "GROUND")}


def supply_pins(layout):
    return {name for name, (direction, use) in layout["pins"].items() if use in ("POWER", "GROUND")}


def compare_ports(found, wanted, what):
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    wrong = sorted(name for name in set(found) & set(wanted) if found[name] != wanted[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} ports missing, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} ports not in the layout, such as {extra[0]}")
    if wrong:
        problems.append(f"{len(wrong)} ports with the wrong direction, such as {wrong[0]} "
                        f"({found[wrong[0]]}, not {wanted[wrong[0]]})")
    if problems:
        raise Failure(f"{what}: " + "; ".join(problems))


# LEF
def tech_layers(tech_lef):
    """{layer: type} of the technology LEF."""
    layers = {}
    name = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith((" ", "\t")):
                name = words[1]
            elif name and words[:1] == ["TYPE"] and name not in layers:
                layers[name] = words[1]
            elif name and words[:2] == ["END", name]:
                name = None
    if "ROUTING" not in layers.values():
        raise Failure(f"{tech_lef} has no routing layer")
    return layers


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


def used_layers(layout, kit):
    """Layers other than cuts that the layout's wires, pins and cells draw on."""
    types = kit["types"]
    used = {word for word in layout["words"] if types.get(word) == "ROUTING"}
    for master in layout["masters"]:
        used |= {name for name in kit["master_layers"].get(master, ()) if types.get(name) not in (None, "CUT")}
    return [name for name in types if name in used]


def read_abstract(path):
    macros = {}
    name = pin = None
    in_obs = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "pins": {}, "obs": {}}
            elif name is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif key == "OBS":
                in_obs = True
            elif key == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif key == "SIZE" and not pin:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and not pin:
                macros[name]["class"] = words[1]
            elif key == "DIRECTION" and pin:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif key == "USE" and pin:
                macros[name]["pins"][pin]["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macros[name]["obs"].setdefault(layer, []).append(box)
                elif pin:
                    macros[name]["pins"][pin]["rects"].append((layer, box))
    return macros


def to_box(rect, dbu):
    x0, y0, x1, y1 = (round(value * dbu) for value in rect)
    return db.Box(x0, y0, x1, y1)


def notch_edges(layout):
    """Edges of the die polygon off its bounding box, as boxes of zero width."""
    x0, y0, x1, y1 = layout["box"]
    die = layout["die"]
    edges = []
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if (ax == bx and ax in (x0, x1)) or (ay == by and ay in (y0, y1)):
            continue
        edges.append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
    return edges


def notch_lanes(macro, layout):
    """[(pin, layer, lane from the pin to its notch edge, setback in dbu, vertical edge)] of the notch pins."""
    dbu = layout["dbu"]
    reach = round(NOTCH_REACH * dbu)
    lanes = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["rects"]:
            x0, y0, x1, y1 = (round(value * dbu) for value in rect)
            for ex0, ey0, ex1, ey1 in notch_edges(layout):
                if ex0 == ex1 and ey0 <= y0 and y1 <= ey1 and 0 <= ex0 - x1 <= reach:
                    lanes.append((name, layer, db.Box(x0, y0, ex0, y1), ex0 - x1, True))
                elif ey0 == ey1 and ex0 <= x0 and x1 <= ex1 and 0 <= ey0 - y1 <= reach:
                    lanes.append((name, layer, db.Box(x0, y0, x1, ey0), ey0 - y1, False))
    return lanes


def check_lef(files, design, layout, kit):
    macros = read_abstract(files["lef"])
    if list(macros) != [design]:
        raise Failure(f"the abstract holds {sorted(macros) or 'no macro'}, not {design} alone")
    macro = macros[design]
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["box"]
    if macro["size"] is None:
        raise Failure("the abstract has no SIZE")
    size = tuple(round(value * dbu) for value in macro["size"])
    if size != (x1 - x0, y1 - y0):
        raise Failure(f"SIZE {macro['size'][0]} x {macro['size'][1]} um, the die is "
                      f"{(x1 - x0) / dbu} x {(y1 - y0) / dbu} um")
    if macro["class"] != "BLOCK":
        raise Failure(f"CLASS {macro['class']}, not BLOCK")

    pins = {name: pin["direction"] for name, pin in macro["pins"].items()}
    wanted = {name: direction for name, (direction, use) in layout["pins"].items()}
    compare_ports(pins, wanted, "pins of the abstract")

    notch = notch_region(layout)
    for name, pin in macro["pins"].items():
        if not pin["rects"]:
            raise Failure(f"pin {name} has no shape")
        shapes = db.Region([to_box(rect, dbu) for _, rect in pin["rects"]])
        if not (shapes & notch).is_empty():
            raise Failure(f"pin {name} has a shape in the notch")

    # The notch is free on every layer.
    obstructions = {layer: db.Region([to_box(rect, dbu) for rect in rects]) for layer, rects in macro["obs"].items()}
    for layer, cover in obstructions.items():
        inside = (cover & notch).area()
        if inside:
            raise Failure(f"the obstructions on {layer} reach {inside / dbu ** 2:.3f} um2 into the notch")

    # The notch pins can be reached from the notch on their own layer.
    lanes = notch_lanes(macro, layout)
    for name, layer, lane, _, _ in lanes:
        if not (obstructions.get(layer, db.Region()) & db.Region(lane)).is_empty():
            raise Failure(f"pin {name} is walled in from the notch on {layer}")
    edge_pins = {name for name in signal_pins(layout) if re.match(r"llr1_|dec1_", name)}
    missing = sorted(edge_pins - {name for name, _, _, _, _ in lanes})
    if missing:
        raise Failure(f"{len(missing)} pins of the notch edges stand farther than {NOTCH_REACH} um from them, "
                      f"such as {missing[0]}")

    # The L is covered on every layer that the slice uses, but for each notch pin's lane, which may
    # stand open up to 0.1 um on either side of the pin, past the widest spacing of the kit's M4 to M7.
    required = used_layers(layout, kit)
    die = die_region(layout)
    margin = round(0.1 * dbu)
    for layer in required:
        open_area = die - obstructions.get(layer, db.Region())
        allowed = db.Region([lane.enlarged(0, margin) if vertical else lane.enlarged(margin, 0)
                             for _, lane_layer, lane, _, vertical in lanes if lane_layer == layer])
        left = open_area - allowed
        if not left.is_empty():
            spot = left.bbox()
            raise Failure(f"the obstructions on {layer} leave {left.area() / dbu ** 2:.3f} um2 of the L open, "
                          f"within ({spot.left / dbu:.3f}, {spot.bottom / dbu:.3f}) to "
                          f"({spot.right / dbu:.3f}, {spot.top / dbu:.3f})")
    setbacks = sorted({setback / dbu for _, _, _, setback, _ in lanes})
    setback_text = f"{setbacks[0]:.3f}" if len(setbacks) == 1 else f"{setbacks[0]:.3f} to {setbacks[-1]:.3f}"
    return (f"{macro['size'][0]} x {macro['size'][1]} um as the die, {len(pins)} pins; the L blocked and the "
            f"notch free on {len(required)} layers ({required[0]} to {required[-1]}); {len(lanes)} notch pins "
            f"{setback_text} um back from the edge, open to it")


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return TOKEN.findall(text)


def parse_liberty(path):
    with open(path) as source:
        words = tokens(source.read())
    position = 0

    def group_body():
        nonlocal position
        body = {"attributes": {}, "groups": []}
        while position < len(words):
            word = words[position]
            if word == "}":
                position += 1
                return body
            name = word
            position += 1
            if position >= len(words):
                break
            if words[position] == ":":
                value = words[position + 1].strip('"')
                position += 2
                if position < len(words) and words[position] == ";":
                    position += 1
                body["attributes"][name] = value
            elif words[position] == "(":
                position += 1
                arguments = []
                while words[position] != ")":
                    if words[position] != ",":
                        arguments.append(words[position].strip('"'))
                    position += 1
                position += 1
                if position < len(words) and words[position] == "{":
                    position += 1
                    child = group_body()
                    child["kind"], child["arguments"] = name, arguments
                    body["groups"].append(child)
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    body["attributes"].setdefault(name, arguments)
            else:
                raise Failure(f"{path}: unparsed Liberty text near {' '.join(words[position - 1:position + 4])!r}")
        raise Failure(f"{path}: the Liberty ends inside a group")

    if not words:
        raise Failure(f"{path} is empty")
    name = words[0]
    if name != "library" or words[1] != "(":
        raise Failure(f"{path} does not start with a library group")
    position = words.index("{") + 1
    library = group_body()
    library["kind"] = "library"
    if position != len(words):
        raise Failure(f"{path}: text after the library group")
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def liberty_cell(library, design):
    cells = [cell for cell in children(library, "cell") if cell["arguments"] == [design]]
    if len(cells) != 1:
        raise Failure(f"the library holds {len(cells)} cells named {design}")
    return cells[0]


def liberty_pins(cell):
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin["arguments"][0]] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            name = pin["arguments"][0]
            if "[" not in name:
                name = f"{bus['arguments'][0]}[{name}]"
            if "direction" not in pin["attributes"] and "direction" in bus["attributes"]:
                pin["attributes"]["direction"] = bus["attributes"]["direction"]
            pins[name] = pin
    return pins


def numbers(values):
    return [[float(value) for value in row.split(",")] for row in values]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = min(max((point - low) / (high - low), 0.0), 1.0)
    return index, index + 1, share


def table_value(table, templates):
    template = templates.get(table["arguments"][0])
    values = numbers(table["attributes"]["values"])
    if template is None:
        if len(values) == 1 and len(values[0]) == 1:
            return values[0][0]
        raise Failure(f"table of template {table['arguments'][0]} has no template")
    axes = {}
    for number in (1, 2):
        variable = template["attributes"].get(f"variable_{number}")
        if variable is None:
            continue
        index = table["attributes"].get(f"index_{number}") or template["attributes"].get(f"index_{number}")
        axes[number] = (variable, [float(value) for value in index[0].split(",")])
    point = {"input_net_transition": REFERENCE_SLEW, "total_output_net_capacitance": REFERENCE_LOAD}
    rows = axes.get(1)
    columns = axes.get(2)
    r0, r1, rs = interpolate(rows[1], point[rows[0]]) if rows else (0, 0, 0.0)
    if columns:
        c0, c1, cs = interpolate(columns[1], point[columns[0]])
        line = [values[r][c0] + cs * (values[r][c1] - values[r][c0]) for r in (r0, r1)]
    else:
        flat = values[0] if len(values) == 1 else [row[0] for row in values]
        line = [flat[r0], flat[r1]]
    return line[0] + rs * (line[1] - line[0])


def clock_to_output(library, design):
    """{(output, clock, table, early or late): delay at the reference slew and load}"""
    templates = {group["arguments"][0]: group for group in children(library, "lu_table_template")}
    cell = liberty_cell(library, design)
    pins = liberty_pins(cell)
    clocks = {name for name, pin in pins.items() if pin["attributes"].get("clock") == "true"}
    arcs = {}
    for name, pin in pins.items():
        if pin["attributes"].get("direction") != "output":
            continue
        for timing in children(pin, "timing"):
            related = timing["attributes"].get("related_pin")
            if related not in clocks or timing["attributes"].get("timing_type") not in CLOCK_TO_OUTPUT:
                continue
            side = "early" if "sdf_cond" in timing["attributes"] else "late"
            for table in timing["groups"]:
                if table["kind"] in DELAY_TABLES:
                    arcs[(name, related, table["kind"], side)] = table_value(table, templates)
    return arcs


def constrained_inputs(library, design):
    """{input: {setup or hold}} of the checks that the view gives against a clock."""
    cell = liberty_cell(library, design)
    pins = liberty_pins(cell)
    clocks = {name for name, pin in pins.items() if pin["attributes"].get("clock") == "true"}
    found = {}
    for name, pin in pins.items():
        for timing in children(pin, "timing"):
            kind = timing["attributes"].get("timing_type", "")
            if timing["attributes"].get("related_pin") in clocks and kind.startswith(("setup", "hold")):
                found.setdefault(name, set()).add(kind.split("_")[0])
    return found


def check_liberty(files, mode, corner, design, layout, libraries):
    library = parse_liberty(files[f"lib_{mode}_{corner}"])
    libraries[(mode, corner)] = library
    cell = liberty_cell(library, design)
    pins = liberty_pins(cell)
    found = {name: pin["attributes"].get("direction") for name, pin in pins.items()}
    wanted = {name: LIBERTY_DIRECTIONS[direction] for name, direction in signal_pins(layout).items()}
    compare_ports(found, wanted, f"pins of the {mode} {corner} view")
    supplies = {group["arguments"][0] for group in children(cell, "pg_pin")}
    if supplies != supply_pins(layout):
        raise Failure(f"supply pins {sorted(supplies)}, the layout has {sorted(supply_pins(layout))}")
    arcs = clock_to_output(library, design)
    if not arcs:
        raise Failure(f"the {mode} {corner} view has no clock-to-output arc")
    outputs = {key[0] for key in arcs}
    text = f"{len(found)} pins as in the layout, clock-to-output arcs on {len(outputs)} outputs"
    if mode == "shift":
        # The top level times its chains into scan_in and out of scan_out with these views.
        checks = constrained_inputs(library, design)
        scan_in = sorted(name for name in found if name.startswith("scan_in["))
        scan_out = sorted(name for name in found if name.startswith("scan_out["))
        unchecked = [name for name in scan_in if checks.get(name) != {"setup", "hold"}]
        if unchecked:
            raise Failure(f"{len(unchecked)} scan inputs lack a setup or hold check, such as {unchecked[0]}")
        no_arc = [name for name in scan_out if name not in outputs]
        if no_arc:
            raise Failure(f"{len(no_arc)} scan outputs have no clock-to-output arc, such as {no_arc[0]}")
        text += f"; setup and hold on all {len(scan_in)} scan inputs, arcs on all {len(scan_out)} scan outputs"
    return text


def check_corners(libraries, mode, design):
    if not all((mode, corner) in libraries for corner in CORNERS):
        raise Failure(f"a corner's {mode} view could not be read")
    slow = clock_to_output(libraries[(mode, "slow")], design)
    fast = clock_to_output(libraries[(mode, "fast")], design)
    if set(slow) != set(fast):
        raise Failure(f"the views differ in their clock-to-output arcs: {len(set(slow) ^ set(fast))} arcs in one only")
    not_faster = sorted(key for key in slow if not fast[key] < slow[key])
    if not_faster:
        key = not_faster[0]
        raise Failure(f"{len(not_faster)} of {len(slow)} clock-to-output delays are not shorter in the fast view, "
                      f"such as {key[1]} to {key[0]} ({key[2]}, {key[3]}): fast {fast[key]:.1f} ps, "
                      f"slow {slow[key]:.1f} ps")
    ratios = [fast[key] / slow[key] for key in slow]
    worst = max(slow, key=lambda key: slow[key] if key[3] == "late" else 0)
    return (f"all {len(slow)} clock-to-output delays shorter in the fast view (fast/slow "
            f"{min(ratios):.2f} to {max(ratios):.2f}); longest {worst[1]} to {worst[0]}: "
            f"slow {slow[worst]:.1f} ps, fast {fast[worst]:.1f} ps at {REFERENCE_SLEW:g} ps and {REFERENCE_LOAD:g} fF")


# NETLIST
def check_netlist(files, design, layout, masters):
    with open(files["netlist"]) as source:
        text = source.read()
    module = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        raise Failure(f"the netlist has no module {design}")
    body = module.group(2)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                   body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                high, low = int(msb), int(lsb)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    wanted = {name: LIBERTY_DIRECTIONS[direction] for name, direction in signal_pins(layout).items()}
    compare_ports(ports, wanted, "ports of the netlist")

    keywords = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg", "supply0", "supply1"}
    instances = Counter(master for master, _ in
                        re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
                        if master not in keywords)
    physical = FILL_CLASSES | TAP_CLASSES
    placed = Counter({master: count for master, count in layout["masters"].items()
                      if masters.get(master, {}).get("class") not in physical})
    if instances != placed:
        differ = sorted(set(instances) | set(placed), key=lambda m: -abs(instances[m] - placed[m]))[0]
        raise Failure(f"{sum(instances.values())} instances against {sum(placed.values())} in the layout without "
                      f"fill and taps ({differ}: {instances[differ]} against {placed[differ]})")
    return f"{len(ports)} ports, {sum(instances.values())} instances as in the layout without fill and taps"


# PARASITICS
def spef_header(path, design):
    header = {}
    nets = 0
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                nets += 1
            elif not nets and line.startswith(("*DESIGN ", "*T_UNIT", "*C_UNIT", "*R_UNIT")):
                key, value = line.split(None, 1)
                header[key] = value.strip().strip('"')
    if header.get("*DESIGN") != design:
        raise Failure(f"{path} is of design {header.get('*DESIGN')!r}, not {design}")
    if nets == 0:
        raise Failure(f"{path} holds no net")
    return header, nets


def check_spef(files, design):
    found = {corner: spef_header(files[f"spef_{corner}"], design) for corner in CORNERS}
    counts = {corner: nets for corner, (header, nets) in found.items()}
    if len(set(counts.values())) != 1:
        raise Failure(f"the corners hold different nets: {counts}")
    units = found["slow"][0]
    return f"{counts['slow']} nets in each corner, {units.get('*C_UNIT')} and {units.get('*R_UNIT')}"


# CONSTRAINTS AND LAYOUT
def check_sdc(files, constraints):
    for name in SDC_FILES:
        with open(files[name], "rb") as copy, open(os.path.join(constraints, name), "rb") as source:
            if copy.read() != source.read():
                raise Failure(f"{name} differs from the project's constraints")
    return f"{len(SDC_FILES)} files as in the project's constraints"


def comment_blocks(text):
    """[(comment lines above it, command)] for each exception command, and all comment lines."""
    pairs = []
    comments = []
    block = []
    for line in text.split("\n"):
        stripped = line.strip()
        if stripped.startswith("#"):
            block.append(stripped)
            comments.append(stripped)
            continue
        word = stripped.split()[0] if stripped else ""
        if word in EXCEPTIONS:
            pairs.append((tuple(block), word))
        if stripped:
            block = []
    return pairs, comments


def check_plain_sdc(files, constraints):
    with open(os.path.join(constraints, "mld_slice.sdc")) as source:
        text = source.read()
    mode_start, mode_end = text.index("# MODE\n"), text.index("# CLOCKS\n")
    source_pairs, _ = comment_blocks(text)
    _, source_comments = comment_blocks(text[:mode_start] + text[mode_end:])
    counts = []
    for name, mode, grade in PLAIN:
        with open(files[f"plain_{name}"]) as plain:
            plain_text = plain.read()
        for line in plain_text.split("\n"):
            code = line.split("#")[0]
            if re.match(r"\s*source\s", code) or any(word in code for word in HELPER_WORDS):
                raise Failure(f"the {name} plain constraints still use the sign-off helper: {line.strip()!r}")
            if re.match(r"\s*set_driving_cell\s", code):
                raise Failure(f"the {name} plain constraints set a driving cell")
        if not re.search(rf"(?m)^set mode {mode}$", plain_text):
            raise Failure(f"the {name} plain constraints do not fix their mode")
        if not re.search(rf"(?m)^set grade {grade}$", plain_text) or "::sdc_grade" in plain_text:
            raise Failure(f"the {name} plain constraints do not fix speed grade {grade}")
        pairs, comments = comment_blocks(plain_text)
        lost = [pair for pair in source_pairs if pair not in pairs]
        if lost:
            block, command = lost[0]
            raise Failure(f"the {name} plain constraints lost the reason of a {command}: "
                          f"{' '.join(block) or '(none in the source)'}")
        position = 0
        for comment in source_comments:
            try:
                position = comments.index(comment, position) + 1
            except ValueError:
                raise Failure(f"the {name} plain constraints lost the comment {comment!r}")
        counts.append(len(pairs))
    return (f"{len(PLAIN)} files without the helper or a driving cell, {', '.join(map(str, counts))} exceptions "
            f"and case settings each with the reason of the source, each at its grade")


def ring_length(path):
    with open(path) as source:
        found = re.findall(r"localparam\s+int\s+BYTES\s*=\s*(\d+)\s*;", source.read())
    if len(found) != 1:
        raise Failure(f"{path} gives {len(found)} values of BYTES")
    return int(found[0])


def bit_range(text):
    high, _, low = text.partition(":")
    high, low = int(high), int(low or high)
    if not 0 <= low <= high <= 7:
        raise Failure(f"bits {text!r} lie outside a byte")
    return set(range(low, high + 1))


def check_ring_map(files, ring_map, ring_rtl):
    with open(files["ring_map"], newline="") as source:
        rows = list(csv.DictReader(source))
    columns = ["address", "bits", "field", "reset", "access", "meaning"]
    if not rows or list(rows[0]) != columns:
        raise Failure(f"the ring map's columns are not {', '.join(columns)}")
    bits = {}
    for row in rows:
        address = int(row["address"])
        taken = bit_range(row["bits"])
        if taken & bits.get(address, set()):
            raise Failure(f"address {address} gives bits {row['bits']} twice")
        bits[address] = bits.get(address, set()) | taken
    length = ring_length(ring_rtl)
    if sorted(bits) != list(range(length)):
        missing = sorted(set(range(length)) - set(bits))
        extra = sorted(set(bits) - set(range(length)))
        raise Failure(f"the ring map has {len(bits)} bytes against {length} in the RTL"
                      f"{f', missing {missing}' if missing else ''}{f', extra {extra}' if extra else ''}")
    partial = [address for address, taken in bits.items() if taken != set(range(8))]
    if partial:
        raise Failure(f"the ring map leaves bits of address {partial[0]} out")
    with open(files["ring_map"], "rb") as copy, open(ring_map, "rb") as source:
        if copy.read() != source.read():
            raise Failure("the ring map differs from the project's")
    return f"{length} bytes as in the RTL, every bit mapped, {len(rows)} rows"


def check_gds(files, design, layout):
    gds = db.Layout()
    gds.read(files["gds"])
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [design]:
        raise Failure(f"top cells {tops}, not {design} alone")
    box = gds.top_cell().dbbox()
    dbu = layout["dbu"]
    found = tuple(round(value * dbu) for value in (box.left, box.bottom, box.right, box.top))
    if found != layout["box"]:
        raise Failure(f"the layout spans {box}, the die {tuple(value / dbu for value in layout['box'])}")
    return f"top cell {design}, {box.width():.3f} x {box.height():.3f} um as the die"


def run_checks(folder, args, layout, masters, kit, quiet=False):
    files = views(folder, args.design, args.prefix)
    missing = [path for path in files.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        text = f"{len(missing)} missing or empty, such as {missing[0]}"
        if not quiet:
            print(f"FAIL  views        {text}")
        return {"views": text}, 1
    libraries = {}
    checks = [("lef", lambda: check_lef(files, args.design, layout, kit))]
    for mode in MODES:
        for corner in CORNERS:
            checks.append((f"lib_{mode}_{corner}", lambda mode=mode, corner=corner:
                           check_liberty(files, mode, corner, args.design, layout, libraries)))
        checks.append((f"corners_{mode}", lambda mode=mode: check_corners(libraries, mode, args.design)))
    checks += [
        ("netlist", lambda: check_netlist(files, args.design, layout, masters)),
        ("spef", lambda: check_spef(files, args.design)),
        ("sdc", lambda: check_sdc(files, args.constraints)),
        ("plain_sdc", lambda: check_plain_sdc(files, args.constraints)),
        ("ring_map", lambda: check_ring_map(files, args.ring_map, args.ring_rtl)),
        ("gds", lambda: check_gds(files, args.design, layout)),
    ]
    failed = {}
    for name, check in checks:
        try:
            text = check()
            status = "PASS"
        except Failure as failure:
            text = str(failure)
            status = "FAIL"
            failed[name] = text
        except Exception as error:  # a check that cannot run fails
            text = f"could not run: {type(error).__name__}: {error}"
            status = "FAIL"
            failed[name] = text
        if not quiet:
            print(f"{status}  {name:16s} {text}")
    return failed, len(checks)


# DAMAGES FOR THE SELF-TEST
def slow_as_fast(files):
    shutil.copyfile(files["lib_func_slow"], files["lib_func_fast"])


def shift_slow_as_fast(files):
    shutil.copyfile(files["lib_shift_slow"], files["lib_shift_fast"])


def wider_abstract(files):
    edit(files["lef"], lambda text: re.sub(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.054:.3f} BY",
                                           text, count=1))


def in_obstructions(text, layer, change):
    """The abstract with the change applied to the first rectangle of the layer's obstructions."""
    obs = text.index("  OBS")
    section = re.search(rf"(?m)^    LAYER {layer} ;\n(\s+RECT[^\n]*\n)", text[obs:])
    if section is None:
        raise RuntimeError(f"the abstract has no obstruction on {layer}")
    start, end = obs + section.start(1), obs + section.end(1)
    return text[:start] + change(text[start:end]) + text[end:]


def open_m5(files):
    def drop_layer(text):
        obs = text.index("  OBS")
        return text[:obs] + re.sub(r"(?s)\n    LAYER M5 ;.*?(?=\n    LAYER )", "", text[obs:], count=1)
    edit(files["lef"], drop_layer)


def strip_in_notch(files):
    edit(files["lef"], lambda text: in_obstructions(text, "M3", lambda rect: rect + "     RECT  120 80 182.952 81 ;\n"))


def gap_in_l(files):
    def shrink(rect):
        x0, y0, x1, y1 = (float(value) for value in re.findall(r"[-\d.]+", rect)[:4])
        return f"     RECT  {x0:g} {y0:g} {x1 - 2.0:g} {y1:g} ;\n"
    edit(files["lef"], lambda text: in_obstructions(text, "M2", shrink))


def walled_pin(files):
    def wall(text):
        pin = re.search(r"PIN llr1_data\[0\].*?RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", text, re.S)
        x0, y0, x1, y1 = (float(value) for value in pin.groups())
        return in_obstructions(text, "M4", lambda rect: rect + f"     RECT  {x1:g} {y0:g} {x1 + 0.05:g} {y1:g} ;\n")
    edit(files["lef"], wall)


def output_as_input(files):
    edit(files["lib_func_slow"], lambda text: re.sub(r'(pin\("llr1_valid"\) \{\s*direction : )output', r"\1input",
                                                text, count=1))


def port_left_out(files):
    edit(files["netlist"], lambda text: re.sub(r"(?m)^\s*input stall;\n", "", text, count=1))


def other_spef(files):
    edit(files["spef_fast"], lambda text: text.replace('*DESIGN "mld_slice"', '*DESIGN "mld_slice_old"', 1))


def edited_sdc(files):
    edit(files["mld_slice.sdc"], lambda text: text.replace("-setup 27", "-setup 20", 1))


def renamed_gds(files):
    gds = db.Layout()
    gds.read(files["gds"])
    gds.top_cell().name = "mld_slice_old"
    os.remove(files["gds"])
    gds.write(files["gds"])


def plain_with_helper(files):
    edit(files["plain_func"], lambda text: text.replace("# PORT BUDGETS\n", "# PORT BUDGETS\nsource /opt/signoff/sdc.tcl\n", 1))


def grade_left_open(files):
    edit(files["plain_1250_func"], lambda text: text.replace("set grade 1250\n",
                                                              "set grade [expr {[info exists ::sdc_grade] ? $::sdc_grade : 1250}]\n", 1))


def shift_at_other_grade(files):
    edit(files["plain_1250_shift"], lambda text: text.replace("set grade 1250\n", "set grade 1100\n", 1))


def reason_lost(files):
    edit(files["plain_shift"], lambda text: re.sub(r"(?m)^#[^\n]*\n(?=set_false_path )", "", text, count=1))


def ring_byte_missing(files):
    edit(files["ring_map"], lambda text: "".join(line for line in text.splitlines(True) if not line.startswith("12,")))


def ring_byte_extra(files):
    edit(files["ring_map"], lambda text: text + "13,7:0,spare,chain 0,read and write,not in the ring\n")


def edit(path, change):
    with open(path) as source:
        text = source.read()
    changed = change(text)
    if changed == text:
        raise RuntimeError(f"the damage changed nothing in {path}")
    os.remove(path)
    with open(path, "w") as target:
        target.write(changed)


def selftest(args, layout, masters, kit):
    print("intact views:")
    if run_checks(args.dir, args, layout, masters, kit)[0]:
        print("the intact views fail, so the self-test cannot judge the damages")
        return 1
    cases = [
        ("fast view copied from the slow one", "corners_func", "lib_func_fast", slow_as_fast, ""),
        ("fast shift view copied from the slow one", "corners_shift", "lib_shift_fast", shift_slow_as_fast, ""),
        ("abstract one site wider", "lef", "lef", wider_abstract, "SIZE"),
        ("M5 left without obstruction", "lef", "lef", open_m5, "on M5 leave"),
        ("strip of obstruction in the notch", "lef", "lef", strip_in_notch, "into the notch"),
        ("gap in the L", "lef", "lef", gap_in_l, "of the L open"),
        ("notch pin walled in", "lef", "lef", walled_pin, "walled in"),
        ("output made an input in the slow view", "lib_func_slow", "lib_func_slow", output_as_input, ""),
        ("port left out of the netlist", "netlist", "netlist", port_left_out, ""),
        ("fast parasitics of another design", "spef", "spef_fast", other_spef, ""),
        ("constraints edited", "sdc", "mld_slice.sdc", edited_sdc, ""),
        ("plain constraints source the helper", "plain_sdc", "plain_func", plain_with_helper, "helper"),
        ("reason comment lost", "plain_sdc", "plain_shift", reason_lost, "lost the"),
        ("1.25 GHz plain constraints take the grade from the session", "plain_sdc", "plain_1250_func",
         grade_left_open, "speed grade 1250"),
        ("1.25 GHz shift plain constraints at the 1.1 GHz grade", "plain_sdc", "plain_1250_shift",
         shift_at_other_grade, "speed grade 1250"),
        ("ring map without its status byte", "ring_map", "ring_map", ring_byte_missing, "against 13 in the RTL"),
        ("ring map with a byte too many", "ring_map", "ring_map", ring_byte_extra, "against 13 in the RTL"),
        ("top cell renamed in the GDS", "gds", "gds", renamed_gds, ""),
    ]
    passed = failed = 0
    for label, expected, damaged, change, words in cases:
        with tempfile.TemporaryDirectory() as scratch:
            files = views(args.dir, args.design, args.prefix)
            copies = views(scratch, args.design, args.prefix)
            for key, path in files.items():
                if key == damaged:
                    shutil.copyfile(path, copies[key])
                else:
                    os.symlink(os.path.abspath(path), copies[key])
            change(copies)
            failures, _ = run_checks(scratch, args, layout, masters, kit, quiet=True)
        reason = failures.get(expected, "")
        if reason and not reason.startswith("could not run") and words in reason:
            passed += 1
            print(f"PASS  damage '{label}' fails the {expected} check: {reason}")
        else:
            failed += 1
            print(f"FAIL  damage '{label}' did not fail the {expected} check as aimed (failed: {failures or 'none'})")
    print(f"selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description="Check the hand-off views of a hard macro against its final layout. With --selftest, damaged"
        " copies of the views must each fail the check aimed at.")
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", help="file names' prefix, where it is not the design's name")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--constraints", required=True, help="folder of the project's SDC files")
    parser.add_argument("--ring-map", required=True, help="the project's ring register map")
    parser.add_argument("--ring-rtl", required=True, help="RTL of the ring, which gives its length")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    lef_dir = os.path.join(args.platform, "lef")
    cell_lefs = [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
    try:
        layout = read_final_def(args.def_file)
        masters = read_lefs(cell_lefs)
        kit = {"types": tech_layers(os.path.join(lef_dir, "asap7_tech_1x_201209.lef")),
               "master_layers": master_layers(cell_lefs)}
    except (Failure, OSError) as error:
        print(f"check_handoff: could not read the layout or the kit: {error}")
        return 1
    if args.selftest:
        return selftest(args, layout, masters, kit)
    failed, total = run_checks(args.dir, args, layout, masters, kit)
    print(f"check_handoff: {total - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
