#!/usr/bin/env python3

import argparse
import math
import os
import re
import shutil
import sys
import tempfile
import tomllib
from collections import Counter, defaultdict

# The frozen outline was sized at 53% at RTL freeze, so the floorplan may not exceed it, and a smaller
# netlist in it gives a lower figure, which is reported. The compact outline is sized at 53% for the
# present netlist, so its floorplan must lie within the tolerance on either side.
TARGET_UTILIZATION = 53.0       # percent of the L-shaped core at the floorplan
UTILIZATION_TOLERANCE = 0.5
OUTLINE_RATIO = 1.6             # width over height of the bounding rectangle
RATIO_TOLERANCE = 0.005
OUTLINES = ("frozen", "compact")
OUTLINE = "frozen"              # set from --outline
PLACED_UTILIZATION_MAX = 60.0
SLVT_SHARE_MAX = 28.0           # percent of standard cells
CORE_CHAINS = 8
RING_CHAINS = 1
# Cells that a chain's link may pass between two flops or a flop and a port. Hold repair put six buffers
# and inverters between scan_in[7] and its first flop in release 6.1's compact layout.
LINK_DEPTH = 16
DEC1_CORNER_REACH = 10.0        # um from the inner corner
CLOCK_MIDDLE_REACH = 0.05       # share of the die width from the middle of the south edge
SRAM_BAND = 3.0                 # um in front of an SRAM's pin edge that must hold rows
NOTCH_SETBACK_MAX = 0.15        # um that a pin may stand back from a notch edge
SRAM_MASTER = "fakeram_256x64"
FILL_CLASSES = {"CORE SPACER"}  # fillers, and the kit's decaps too
TAP_CLASSES = {"CORE WELLTAP"}
SYNCHRONIZER = re.compile(r"(^|\.)stage[12](\$|\\?\[|$)")
SPARE_REACH = 20.0              # um from any register to the middle of the nearest spare cluster
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)_(\d+)$")
SPARE_NET = re.compile(r"spare_(\d+)_low_\d+$")
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
REGISTER = re.compile(r"(DFF|SDF)")
REGIONS = ("north-west", "south-west", "south-east")

# Each port pattern and the edge that its pins must lie on.
PIN_EDGES = [
    (r"smp_.*", "west_upper"),
    (r"llr1_.*", "notch_vertical"),
    (r"dec1_bits.*", "notch_horizontal"),
    (r"llr2_.*|llr3_.*|dec2_bits.*", "east"),
    (r"clk", "south_middle"),
    (r"rst_n|stall|ring_.*|scan_.*|test_mode", "south"),
]

# ODB's orientations as DEF names them, as maps of a point of the master.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}


class Failure(Exception):
    pass


# FLOW SETTINGS
def tcl_value(text, name):
    match = re.search(rf"(?m)^set {name}\s+", text)
    if not match:
        raise Failure(f"config.tcl sets no {name}")
    rest = text[match.end():]
    if not rest.startswith("{"):
        return rest.split()[0]
    depth = 0
    for index, char in enumerate(rest):
        depth += {"{": 1, "}": -1}.get(char, 0)
        if depth == 0:
            return rest[1:index]
    raise Failure(f"the value of {name} in config.tcl has no closing brace")


def tcl_list(text):
    words = []
    current = None
    depth = 0
    for char in text:
        if depth:
            depth += {"{": 1, "}": -1}.get(char, 0)
            if depth:
                current += char
        elif char == "{":
            depth = 1
            current = current or ""
        elif char.isspace():
            if current is not None:
                words.append(current)
            current = None
        else:
            current = (current or "") + char
    if depth:
        raise Failure(f"unbalanced braces in the list {text.strip()[:40]}")
    if current is not None:
        words.append(current)
    return words


def tcl_dict(text):
    words = tcl_list(text)
    if len(words) % 2:
        raise Failure(f"odd number of words in the dict {text.strip()[:40]}")
    return dict(zip(words[0::2], words[1::2]))


def read_config(flow_dir):
    with open(os.path.join(flow_dir, "config.tcl")) as source:
        text = source.read()
    # The compact outline's settings stand first, so that they take the place of the frozen outline's.
    if OUTLINE == "compact":
        with open(os.path.join(flow_dir, "compact.tcl")) as source:
            text = source.read() + "\n" + text
    config = {"spare_pitch": float(tcl_value(text, "spare_pitch"))}
    config["die_outline"] = [float(value) for value in tcl_list(tcl_value(text, "die_outline"))] \
        if OUTLINE == "compact" else [float(value) for value in tcl_list(tcl_value(text, "frozen_outline"))]
    config["spare_cells"] = {cell: int(count) for cell, count in tcl_dict(tcl_value(text, "spare_cells")).items()}
    config["unit_patterns"] = {level: [re.compile(p) for p in tcl_list(patterns)]
                               for level, patterns in tcl_dict(tcl_value(text, "unit_patterns")).items()}
    config["region_table"] = {}
    for level, entry in tcl_dict(tcl_value(text, "region_table")).items():
        region, share = tcl_list(entry)
        if region not in REGIONS:
            raise Failure(f"region_table gives {level} the region {region}, not one of {', '.join(REGIONS)}")
        if level not in config["unit_patterns"]:
            raise Failure(f"region_table names {level}, which unit_patterns lacks")
        config["region_table"][level] = (region, float(share))
    return config


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": None}
                elif name and not pin and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                elif pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    masters[name]["pins"][pin]["rects"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif name and words[1] == name:
                        name = None
    return masters


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "rows": [], "die": None, "dbu": 1000}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    if design["die"] is None:
        raise Failure("the DEF has no DIEAREA")
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            design["components"][name] = {"master": master, "x": int(words[at + 2]), "y": int(words[at + 3]),
                                          "orient": words[at + 5], "status": words[at]}
        else:
            design["components"][name] = {"master": master, "x": None, "y": None, "orient": None,
                                          "status": None}
    elif section == "PINS":
        name = words[1]
        text = " ".join(words)
        rects = [tuple(map(int, match)) + (layer,) for layer, *match in
                 re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        design["pins"][name] = {"rects": rects, "at": (int(place.group(2)), int(place.group(3))) if place else None,
                                "special": "SPECIAL" in words}
    elif section == "NETS":
        name = words[1]
        text = " ".join(words)
        head = text.split(" + ")[0]
        wires = []
        for layer, rest in re.findall(r"(?:ROUTED|NEW) (\S+) ((?:\( [^)]* \) ?(?:(?!NEW )[^\s(+]\S* )?)+)", text):
            wires.append((layer, re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)))
        design["nets"][name] = {"pins": re.findall(r"\( (\S+) (\S+) \)", head),
                                "layers": {layer for layer, _ in wires}, "wires": wires}
    elif section == "SPECIALNETS":
        name = words[1]
        text = " ".join(words)
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) ((?:\+ SHAPE \S+ )?(?:\( [^)]* \) ?)+)", text):
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            design["special"].append((name, layer, int(width), points))


# GEOMETRY
def outline(design):
    """Die box, the notch box and the L-shaped core."""
    die = design["die"]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in die if x not in (box[0], box[2]) and y not in (box[1], box[3])]
    if len(die) != 6 or len(inner) != 1:
        raise Failure(f"the die is not an L: {die}")
    notch_x, notch_y = inner[0]
    if not design["rows"]:
        raise Failure("the DEF has no rows")
    row_height = 270
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)
    margin = core[0] - box[0]
    return {"box": box, "notch": (notch_x, notch_y, box[2], box[3]), "core": core, "margin": margin,
            "notch_x": notch_x, "notch_y": notch_y}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(design, masters, name):
    comp = design["components"][name]
    width, height = masters[comp["master"]]["size"]
    dbu = design["dbu"]
    w, h = round(width * dbu), round(height * dbu)
    if comp["orient"] in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)


def l_core_area(shape, dbu):
    x0, y0, x1, y1 = shape["core"]
    m = shape["margin"]
    lower = (x1 - x0) * (shape["notch_y"] - m - y0)
    upper = (shape["notch_x"] - m - x0) * (y1 - (shape["notch_y"] - m))
    return (lower + upper) / (dbu * dbu)


def is_spare(name):
    return name.startswith("spare_")


def centre(design, masters, name):
    x0, y0, x1, y1 = component_box(design, masters, name)
    return (x0 + x1) / 2, (y0 + y1) / 2


def region_of(shape, x, y):
    if x < shape["notch_x"]:
        return "north-west" if y >= shape["notch_y"] else "south-west"
    return "south-east" if y < shape["notch_y"] else "north-east"


# CHECKS
def check_utilization(floorplan, placed, masters):
    # Spares are left out of the target, since the size was never padded for them. Decaps and fill
    # never count.
    results = []
    for design, twin in ((floorplan, True), (placed, False)):
        shape = outline(design)
        dbu = design["dbu"]
        area = spares = decaps = 0.0
        for name, comp in design["components"].items():
            master = comp["master"]
            width, height = masters[master]["size"]
            if master.startswith("DECAP"):
                decaps += width * height
            if masters[master]["class"] in FILL_CLASSES:
                continue
            if is_spare(name):
                spares += width * height
                continue
            if twin and not SYNCHRONIZER.search(name):
                match = re.match(r"DFFHQN(x\d)_ASAP7_75t_(L|SL)$", master)
                if match:
                    master = f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}"
                    width, height = masters[master]["size"]
            area += width * height
        core = l_core_area(shape, dbu)
        results.append((100.0 * area / core, 100.0 * (area + spares) / core, decaps))
    floor_percent, floor_with, floor_decaps = results[0]
    placed_percent, placed_with, placed_decaps = results[1]
    text = (f"without spares: floorplan {floor_percent:.2f}% (outline sized at {TARGET_UTILIZATION}, at most"
            f" {TARGET_UTILIZATION + UTILIZATION_TOLERANCE}),"
            f" placed {placed_percent:.2f}% (at most {PLACED_UTILIZATION_MAX}); with spares: floorplan"
            f" {floor_with:.2f}%, placed {placed_with:.2f}%; decaps apart: {floor_decaps:.1f} um2 at the floorplan,"
            f" {placed_decaps:.1f} um2 placed")
    if OUTLINE == "compact":
        text = text.replace(f"(outline sized at {TARGET_UTILIZATION}, at most", f"(outline sized at {TARGET_UTILIZATION}, at least"
                            f" {TARGET_UTILIZATION - UTILIZATION_TOLERANCE} and at most")
        if floor_percent < TARGET_UTILIZATION - UTILIZATION_TOLERANCE:
            raise Failure(text)
    if floor_percent > TARGET_UTILIZATION + UTILIZATION_TOLERANCE or placed_percent > PLACED_UTILIZATION_MAX:
        raise Failure(text)
    return text


def check_outline(floorplan, placed, config):
    # The die of both stages is the outline of the flow's settings. The frozen outline must equal its
    # frozen sizes; the compact one must be a 1.6:1 rectangle whose north-east quarter is the notch.
    found = []
    for design in (floorplan, placed):
        shape = outline(design)
        dbu = design["dbu"]
        box = shape["box"]
        found.append(((box[2] - box[0]) / dbu, (box[3] - box[1]) / dbu, shape["notch_x"] / dbu, shape["notch_y"] / dbu))
    if found[0] != found[1]:
        raise Failure(f"the floorplan's outline {found[0]} differs from the placed one {found[1]}")
    width, height, notch_x, notch_y = found[0]
    text = (f"{width:.3f} x {height:.3f} um ({width / height:.4f}:1), {width * height:.1f} um2, notch from"
            f" ({notch_x:.3f}, {notch_y:.3f})")
    if any(abs(a - b) > 0.001 for a, b in zip(found[0], config["die_outline"])):
        raise Failure(f"{text}, not the {OUTLINE} outline {config['die_outline']} of the flow's settings")
    if OUTLINE == "compact":
        if abs(width / height - OUTLINE_RATIO) > RATIO_TOLERANCE:
            raise Failure(f"{text}: not {OUTLINE_RATIO}:1 within {RATIO_TOLERANCE}")
        if abs(notch_x - width / 2) > 0.001 or abs(notch_y - height / 2) > 0.001:
            raise Failure(f"{text}: the notch is not the north-east quarter")
    return f"{OUTLINE}: {text}"


def check_regions(design, masters, config):
    shape = outline(design)
    counts = {level: Counter() for level in config["region_table"]}
    for name, comp in design["components"].items():
        if is_spare(name) or not REGISTER.match(comp["master"]):
            continue
        clean = name.replace("\\", "")
        for level in counts:
            if any(pattern.search(clean) for pattern in config["unit_patterns"][level]):
                counts[level][region_of(shape, *centre(design, masters, name))] += 1
                break
    lines = []
    short = []
    for level, (region, least) in config["region_table"].items():
        total = sum(counts[level].values())
        if not total:
            raise Failure(f"no register of {level} matches its unit_patterns")
        shares = ", ".join(f"{where} {counts[level][where] / total:.3f}" for where in REGIONS)
        share = counts[level][region] / total
        lines.append(f"{level} ({total} registers, at least {least:.2f} in {region}): {shares}")
        if share < least:
            short.append(f"{level} has {share:.3f} of its registers in {region}, under {least:.2f}")
    if short:
        raise Failure(f"{'; '.join(short)}; shares {'; '.join(lines)}")
    return "; ".join(lines)


def spare_grid(shape, dbu, pitch):
    box = shape["box"]
    m = shape["margin"]
    legs = [(box[0] + m, box[1] + m, shape["notch_x"], box[3] - m),
            (shape["notch_x"], box[1] + m, box[2] - m, shape["notch_y"] - m)]
    step = pitch * dbu
    return sum(math.ceil((x1 - x0) / step) * math.ceil((y1 - y0) / step) for x0, y0, x1, y1 in legs)


def check_spares(design, masters, config):
    shape = outline(design)
    dbu = design["dbu"]

    # Clusters by name
    clusters = defaultdict(lambda: {"cells": {}, "ties": {}})
    for name, comp in design["components"].items():
        if not is_spare(name):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            raise Failure(f"{name} does not follow spare_NN_<CELL>_<n>")
        index, cell = match.group(1), match.group(2)
        if cell == "tie":
            if comp["master"] != TIE_MASTER:
                raise Failure(f"tie {name} is a {comp['master']}, not a {TIE_MASTER}")
            clusters[index]["ties"][name] = comp
        else:
            if not comp["master"].startswith(f"{cell}_ASAP7_75t_"):
                raise Failure(f"spare {name} is a {comp['master']}")
            clusters[index]["cells"][name] = comp
        if comp["status"] != "FIXED":
            raise Failure(f"{name} is {comp['status'] or 'unplaced'}, not FIXED")
    if not clusters:
        raise Failure("the layout holds no spare cell")
    wanted = Counter(config["spare_cells"])
    for index, cluster in sorted(clusters.items()):
        held = Counter(SPARE_NAME.fullmatch(name).group(2) for name in cluster["cells"])
        if held != wanted:
            raise Failure(f"cluster {index} holds {dict(held)}, not {dict(wanted)}")
        if not cluster["ties"]:
            raise Failure(f"cluster {index} has no tie cell")

    # Connections
    pin_net = {}
    for net, info in design["nets"].items():
        for comp, pin in info["pins"]:
            pin_net[(comp, pin)] = net
    for net, info in design["nets"].items():
        match = SPARE_NET.fullmatch(net)
        if not match:
            continue
        ties = [comp for comp, pin in info["pins"] if comp.startswith(f"spare_{match.group(1)}_tie_") and pin == "L"]
        others = [f"{comp}/{pin}" for comp, pin in info["pins"] if comp not in ties
                  and not comp.startswith(f"spare_{match.group(1)}_")]
        if len(ties) != 1 or others:
            raise Failure(f"net {net} is driven by {ties or 'no tie'} and reaches {others or 'only its spares'}")
    # A spare is in use once a metal change connects its output: it must then be that net's only driver and
    # take at least one input from the logic. A free spare has its output open and every input tied.
    def drivers(net):
        return [f"{comp}/{pin}" for comp, pin in design["nets"][net]["pins"] if comp in design["components"]
                and masters[design["components"][comp]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]

    in_use = []
    for index, cluster in sorted(clusters.items()):
        for name, comp in cluster["cells"].items():
            pins = {pin: info for pin, info in masters[comp["master"]]["pins"].items()
                    if info["use"] not in ("POWER", "GROUND")}
            outputs = [pin_net.get((name, pin)) for pin, info in pins.items() if info["direction"] == "OUTPUT"]
            inputs = {pin: pin_net.get((name, pin)) for pin, info in pins.items() if info["direction"] != "OUTPUT"}
            if any(net is not None for net in outputs):
                for net in outputs:
                    if net is not None and len(drivers(net)) != 1:
                        raise Failure(f"spare {name} drives {net}, which has drivers {drivers(net)}")
                if all(SPARE_NET.fullmatch(net or "") for net in inputs.values()):
                    raise Failure(f"spare {name} drives a net but every input is tied")
                in_use.append(name.replace("\\", ""))
                continue
            for pin, net in inputs.items():
                match = SPARE_NET.fullmatch(net or "")
                if not match or match.group(1) != index:
                    raise Failure(f"input {name}/{pin} is on {net or 'no net'}, not a spare_{index}_low net")
        for name in cluster["ties"]:
            net = pin_net.get((name, "L"))
            if not SPARE_NET.fullmatch(net or "") or SPARE_NET.fullmatch(net).group(1) != index:
                raise Failure(f"tie {name} drives {net or 'no net'}, not a spare_{index}_low net")

    # Count against the grid
    # A cluster's middle is that of the box around its cells and ties.
    grid = spare_grid(shape, dbu, config["spare_pitch"])
    middles = {}
    per_region = Counter()
    for index, cluster in clusters.items():
        boxes = [component_box(design, masters, name) for name in list(cluster["cells"]) + list(cluster["ties"])]
        middles[index] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        per_region[region_of(shape, *middles[index])] += 1
    if len(clusters) != grid:
        raise Failure(f"{len(clusters)} spare clusters, but the grid of {config['spare_pitch']} um holds {grid}")

    # Reach from every register
    farthest = (0.0, None, None)
    for name, comp in design["components"].items():
        if is_spare(name) or not REGISTER.match(comp["master"]):
            continue
        x, y = centre(design, masters, name)
        distance, index = min((math.hypot(x - mx, y - my) / dbu, index) for index, (mx, my) in middles.items())
        if distance > farthest[0]:
            farthest = (distance, name.replace("\\", ""), index)
    if farthest[1] is None:
        raise Failure("no register to measure the spares' reach from")

    cells = sum(len(c["cells"]) for c in clusters.values())
    ties = sum(len(c["ties"]) for c in clusters.values())
    area = sum(masters[comp["master"]]["size"][0] * masters[comp["master"]]["size"][1]
               for c in clusters.values() for comp in list(c["cells"].values()) + list(c["ties"].values()))
    regions = ", ".join(f"{where} {per_region[where]}" for where in REGIONS)
    text = (f"{len(clusters)} clusters (grid {grid}; {regions}), {cells} spare cells, {ties} ties, {area:.1f} um2;"
            f" farthest register {farthest[1]} at {farthest[0]:.2f} um from cluster {farthest[2]}"
            f" (at most {SPARE_REACH}); in use: {', '.join(in_use) or 'none'}")
    if farthest[0] > SPARE_REACH:
        raise Failure(text)
    return text


def check_notch(design, masters):
    shape = outline(design)
    notch = shape["notch"]
    for name in design["components"]:
        if design["components"][name]["x"] is None:
            raise Failure(f"{name} is not placed")
        if overlaps(component_box(design, masters, name), notch):
            raise Failure(f"cell {name} lies in the notch")
    for name, pin in design["pins"].items():
        x, y = pin["at"]
        for x0, y0, x1, y1, layer in pin["rects"]:
            if overlaps((x + x0, y + y0, x + x1, y + y1), notch):
                raise Failure(f"pin {name} has a shape on {layer} in the notch")
    for x, y, end in design["rows"]:
        if overlaps((x, y, end, y + 270), notch):
            raise Failure(f"a row at ({x}, {y}) reaches into the notch")
    wires = [(net, layer, width, points) for net, layer, width, points in design["special"]]
    wires += [(net, layer, 0, points) for net, info in design["nets"].items() for layer, points in info["wires"]]
    for net, layer, width, points in wires:
        coords = []
        for a, b in points:
            last = coords[-1] if coords else (0, 0)
            coords.append((last[0] if a == "*" else int(a), last[1] if b == "*" else int(b)))
        half = width // 2
        previous = None
        for point in coords:
            start = previous or point
            box = (min(start[0], point[0]) - half, min(start[1], point[1]) - half,
                   max(start[0], point[0]) + half, max(start[1], point[1]) + half)
            if overlaps(box, notch):
                raise Failure(f"a wire of {net} on {layer} runs into the notch near {point}")
            previous = point
    return f"no cell, row, pin or wire in the notch {notch}"


def pin_edge(shape, rects, at, dbu):
    x, y = at
    x0 = min(x + r[0] for r in rects)
    y0 = min(y + r[1] for r in rects)
    x1 = max(x + r[2] for r in rects)
    y1 = max(y + r[3] for r in rects)
    box = shape["box"]
    edges = []
    if x0 == box[0]:
        edges.append("west_upper" if y0 >= shape["notch_y"] else "west")
    if x1 == box[2]:
        edges.append("east")
    if y0 == box[1]:
        edges.append("south")
    if y1 == box[3]:
        edges.append("north")
    reach = round(NOTCH_SETBACK_MAX * dbu)
    if 0 <= shape["notch_x"] - x1 <= reach and y0 >= shape["notch_y"]:
        edges.append("notch_vertical")
    if 0 <= shape["notch_y"] - y1 <= reach and x0 >= shape["notch_x"]:
        edges.append("notch_horizontal")
    return edges, (x0 + x1) / 2, (y0 + y1) / 2


def check_pins(design):
    shape = outline(design)
    dbu = design["dbu"]
    width = shape["box"][2] - shape["box"][0]
    checked = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = next((edge for pattern, edge in PIN_EDGES if re.fullmatch(pattern, base)), None)
        if wanted is None:
            raise Failure(f"port {name} has no edge in the plan")
        if pin["at"] is None or not pin["rects"]:
            raise Failure(f"port {name} is not placed")
        edges, cx, cy = pin_edge(shape, pin["rects"], pin["at"], dbu)
        if wanted == "south_middle":
            if "south" not in edges or abs(cx - width / 2) > CLOCK_MIDDLE_REACH * width:
                raise Failure(f"port {name} is not near the middle of the south edge ({cx / dbu:.2f} um)")
        elif wanted == "notch_horizontal":
            if wanted not in edges or cx - shape["notch_x"] > DEC1_CORNER_REACH * dbu:
                raise Failure(f"port {name} is not on the notch's horizontal edge near the inner corner")
        elif wanted not in edges:
            raise Failure(f"port {name} lies on {edges or 'no edge'}, not on {wanted}")
        checked += 1
    return f"{checked} ports on their planned edges"


def sram_facing(design, masters, name):
    comp = design["components"][name]
    width, height = masters[comp["master"]]["size"]
    transform = ORIENTATIONS[comp["orient"]]
    corners = [transform(x, y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    signal = [rect for pin in masters[comp["master"]]["pins"].values() if pin["use"] == "SIGNAL"
              for rect in pin["rects"]]
    centre = transform(width / 2, height / 2)
    mid = [transform((r[1] + r[3]) / 2, (r[2] + r[4]) / 2) for r in signal]
    px = sum(p[0] for p in mid) / len(mid) - centre[0]
    py = sum(p[1] for p in mid) / len(mid) - centre[1]
    if abs(px) > abs(py):
        return "east" if px > 0 else "west"
    return "north" if py > 0 else "south"


def check_srams(design, masters):
    shape = outline(design)
    dbu = design["dbu"]
    srams = sorted(name for name, comp in design["components"].items() if comp["master"] == SRAM_MASTER)
    if len(srams) != 4:
        raise Failure(f"expected four SRAMs, found {len(srams)}")
    rows = design["rows"]
    facing = {}
    for name in srams:
        box = component_box(design, masters, name)
        side = sram_facing(design, masters, name)
        facing[name] = (side, box)
        band = round(SRAM_BAND * dbu)
        front = {"north": (box[0], box[3], box[2], box[3] + band), "south": (box[0], box[1] - band, box[2], box[1]),
                 "east": (box[2], box[1], box[2] + band, box[3]), "west": (box[0] - band, box[1], box[0], box[3])}[side]
        if overlaps(front, shape["notch"]) or not any(overlaps(front, (x, y, end, y + 270)) for x, y, end in rows):
            raise Failure(f"SRAM {name} faces {side}, where no rows lie in front of its pins")
    m = shape["margin"]
    for stage in ("u_stage1.", "u_stage2."):
        pair = sorted((facing[n][1][0], n) for n in srams if n.startswith(stage))
        if len(pair) != 2:
            raise Failure(f"expected two SRAMs under {stage[:-1]}")
        west, east = pair[0][1], pair[1][1]
        if facing[west][0] != "west" or facing[east][0] != "east":
            raise Failure(f"{stage[:-1]} SRAMs face {facing[west][0]} and {facing[east][0]}, not west and east")
        if facing[west][1][2] != facing[east][1][0] or facing[west][1][1] != facing[east][1][1]:
            raise Failure(f"{stage[:-1]} SRAMs do not stand back to back")
        right = facing[east][1][2]
        for name in (west, east):
            box = facing[name][1]
            if stage == "u_stage1.":
                if abs(box[1] - (shape["notch_y"] - m)) > dbu or shape["notch_x"] - m - right > 20 * dbu:
                    raise Failure(f"stage-1 SRAM {name} is not in the south-east corner of the north-west region")
            elif abs(box[1] - shape["core"][1]) > dbu // 10 or box[0] < shape["notch_x"] - m:
                raise Failure(f"stage-2 SRAM {name} is not on the south edge of the south-east region")
    return ", ".join(f"{n} {facing[n][0]}" for n in srams)


def check_layers(design, flow_dir, limits):
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    level = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
    settings = []
    for script in sorted(os.listdir(flow_dir)):
        if script.endswith(".tcl"):
            with open(os.path.join(flow_dir, script)) as text:
                for line in text:
                    match = re.search(r"set_routing_layers\s.*-signal\s+(M\d+)-(M\d+)", line)
                    if match:
                        settings.append((script, match.group(2)))
    if not settings:
        raise Failure("no set_routing_layers -signal in the flow")
    for script, layer in settings:
        if level(layer) > level(top):
            raise Failure(f"{script} routes signals up to {layer}, above {top}")
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if level(layer) > level(top):
                raise Failure(f"signal net {name} has wire on {layer}, above {top}")
    supply = set()
    for net, layer, width, points in design["special"]:
        if level(layer) > level(top):
            supply.add(net)
            if level(layer) > level(top_supply):
                raise Failure(f"supply net {net} has wire on {layer}, above {top_supply}")
    if supply - {"VDD", "VSS"}:
        raise Failure(f"nets other than the supplies above {top}: {sorted(supply - {'VDD', 'VSS'})}")
    return f"signals up to {top} in {len(settings)} settings, only VDD and VSS above"


def check_slvt(design, masters):
    # Fill, decaps, taps and the spare clusters are all LVT and would only dilute the share.
    physical = FILL_CLASSES | TAP_CLASSES
    cells = [comp["master"] for name, comp in design["components"].items()
             if "_ASAP7_75t_" in comp["master"] and masters[comp["master"]]["class"] not in physical
             and not name.startswith("spare_")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    text = f"{slvt} of {len(cells)} cells without fill, decaps, taps and spares are SLVT ({share:.1f}%, at most {SLVT_SHARE_MAX}%)"
    if share > SLVT_SHARE_MAX:
        raise Failure(text)
    sequential = [m for m in cells if m.endswith("_SL") and re.match(r"(DFF|SDF|ICG|DHL|DLL)", m)]
    if sequential:
        raise Failure(f"{len(sequential)} flip-flops or clock gates are SLVT, such as {sequential[0]}")
    return text + ", no flip-flop or clock gate among them"


def check_scan(design, masters):
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, info in design["nets"].items():
        for comp, pin in info["pins"]:
            pin_net[(comp, pin)] = net
            if comp == "PIN":
                continue
            direction = masters[design["components"][comp]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                driver[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))
    master_of = lambda comp: design["components"][comp]["master"]
    passing = lambda m: re.match(r"(BUF|HB|INV|CKINV)", m)
    # A scan output leaves through an AND with scan_en, which keeps it low in functional mode.
    to_port = lambda m: passing(m) or re.match(r"AND2", m)

    def root_clock(comp):
        net = pin_net.get((comp, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for c, pin in design["nets"][net]["pins"] if c == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            source, _ = driver[net]
            inputs = {"GCLK": "CLK"}.get(driver[net][1], "A")
            net = pin_net.get((source, inputs))
        return None

    def next_scan_inputs(net):
        found = []
        frontier = [net]
        for _ in range(LINK_DEPTH):
            following = []
            for current in frontier:
                for comp, pin in loads[current]:
                    if pin == "SI":
                        found.append(comp)
                    elif passing(master_of(comp)):
                        output = [p for p, d in masters[master_of(comp)]["pins"].items() if d["direction"] == "OUTPUT"]
                        if output and (comp, output[0]) in pin_net:
                            following.append(pin_net[(comp, output[0])])
            frontier = following
        return found, frontier

    def reaches_port(net, port):
        frontier = [net]
        for _ in range(LINK_DEPTH):
            following = []
            for current in frontier:
                if ("PIN", port) in design["nets"][current]["pins"]:
                    return True
                for comp, pin in loads[current]:
                    if to_port(master_of(comp)):
                        output = [p for p, d in masters[master_of(comp)]["pins"].items() if d["direction"] == "OUTPUT"]
                        if output and (comp, output[0]) in pin_net:
                            following.append(pin_net[(comp, output[0])])
            frontier = following
        return False

    scan_flops = {name for name, comp in design["components"].items()
                  if comp["master"].startswith("SDFH") and not is_spare(name)}
    for name, comp in design["components"].items():
        if SYNCHRONIZER.search(name) and comp["master"].startswith(("DFF", "SDF")) and name in scan_flops:
            raise Failure(f"synchronizer flop {name} is a scan flop")
    chains = []
    seen = set()
    for index in range(CORE_CHAINS + RING_CHAINS):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = pin_net.get(("PIN", port_in))
        if net is None:
            raise Failure(f"{port_in} drives nothing")
        chain = []
        while True:
            found, _ = next_scan_inputs(net)
            if not found:
                break
            spares = [flop for flop in found if is_spare(flop)]
            if spares:
                raise Failure(f"spare flop {spares[0]} is on chain {index}")
            if len(found) > 1:
                raise Failure(f"chain {index} forks after {chain[-1] if chain else port_in}")
            flop = found[0]
            if flop in seen:
                raise Failure(f"chain {index} meets {flop} a second time")
            seen.add(flop)
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
            if net is None:
                raise Failure(f"chain {index} ends at {flop}, whose QN is open")
        if not chain:
            raise Failure(f"chain {index} holds no flop")
        if not reaches_port(net, port_out):
            raise Failure(f"chain {index} ends at {chain[-1]}, which does not reach {port_out}")
        clocks = {root_clock(flop) for flop in chain}
        chains.append((index, chain, clocks))
    if seen != scan_flops:
        raise Failure(f"{len(scan_flops - seen)} scan flops are on no chain")
    core = [len(chain) for index, chain, clocks in chains if index < CORE_CHAINS]
    for index, chain, clocks in chains:
        wanted = "clk" if index < CORE_CHAINS else "ring_clk"
        if clocks != {wanted}:
            raise Failure(f"chain {index} has flops of {sorted(map(str, clocks))}, not only {wanted}")
    if max(core) - min(core) > 1:
        raise Failure(f"the clk chains are not balanced: {core}")
    return f"{len(chains)} chains: clk {core}, ring_clk {[len(c) for i, c, _ in chains if i >= CORE_CHAINS]}"


def run_checks(placed_path, floorplan_path, flow_dir, lefs, limits_path, quiet=False):
    masters = read_lefs(lefs)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    placed = read_def(placed_path)
    floorplan = read_def(floorplan_path)
    settings = {}

    def config():
        if not settings:
            settings.update(read_config(flow_dir))
        return settings

    checks = [
        ("outline", lambda: check_outline(floorplan, placed, config())),
        ("utilization", lambda: check_utilization(floorplan, placed, masters)),
        ("regions", lambda: check_regions(placed, masters, config())),
        ("spares", lambda: check_spares(placed, masters, config())),
        ("notch", lambda: check_notch(placed, masters)),
        ("pins", lambda: check_pins(placed)),
        ("srams", lambda: check_srams(placed, masters)),
        ("layers", lambda: check_layers(placed, flow_dir, limits)),
        ("scan", lambda: check_scan(placed, masters)),
        ("slvt", lambda: check_slvt(placed, masters)),
    ]
    failed = []
    for name, check in checks:
        try:
            text = check()
            status = "PASS"
        except Failure as failure:
            text = str(failure)
            status = "FAIL"
            failed.append(name)
        except Exception as error:  # a check that cannot run fails
            text = f"could not run: {type(error).__name__}: {error}"
            status = "FAIL"
            failed.append(name)
        if not quiet:
            print(f"{status}  {name:12s} {text}")
    return failed, len(checks)


# DAMAGES FOR THE SELF-TEST
def damage_text(path, out, change):
    with open(path) as source:
        text = source.read()
    damaged = change(text)
    if damaged == text:
        raise RuntimeError(f"the damage changed nothing in {path}")
    with open(out, "w") as target:
        target.write(damaged)


def move_pin(text):
    # llr2_data[0] from the east edge to the west edge, at the same height.
    return re.sub(r"(- llr2_data\[0\] .*?(?:PLACED|FIXED) \( )\d+", r"\g<1>100", text, count=1, flags=re.S)


def cell_into_notch(text):
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
    x, y = max(die[0::2]) - 5000, max(die[1::2]) - 5000
    return re.sub(r"(- \S+ \S+_ASAP7_75t_L \+ PLACED \( )\d+ \d+", rf"\g<1>{x} {y}", text, count=1)


def stretch_die(text):
    # The east edge 10 um further east, in the die of the placed DEF.
    match = re.search(r"DIEAREA (.*?);", text)
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1))]
    east = max(x for x, _ in points)
    moved = " ".join(f"( {x + 10000 if x == east else x} {y} )" for x, y in points)
    return text[:match.start()] + f"DIEAREA {moved} ;" + text[match.end():]


def turn_sram(text):
    return re.sub(r"(- u_stage2\.\S+ fakeram_256x64 \+ \S+ \( \d+ \d+ \) )N", r"\1FN", text, count=1)


def wire_into_notch(text):
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
    x, y = max(die[0::2]) - 5000, max(die[1::2]) - 5000
    nets = text.index("\nNETS ")
    wire = rf" + ROUTED M3 ( {x} {y - 20000} ) ( {x} {y} )\1"
    return text[:nets] + re.sub(r"( \+ USE SIGNAL)", wire, text[nets:], count=1)


def doubled_cells(text):
    head, rest = text.split("\nCOMPONENTS ", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    body = re.sub(r"(?m)^(\s*- )(\S+)( [^\n]*;)$", r"\g<0>\n\1\2_copy\3", body)
    return head + "\nCOMPONENTS " + body + "\nEND COMPONENTS" + tail


def break_chain(text):
    return re.sub(r" \( ((?!spare_)\S+) SI \)", "", text, count=1)


def more_slvt(text):
    count = [0]

    def swap(match):
        count[0] += 1
        return match.group(1) + ("_ASAP7_75t_SL " if count[0] % 2 else "_ASAP7_75t_L ")
    return re.sub(r"(- \S+ [A-Z0-9a-z]+)_ASAP7_75t_L ", swap, text)


def level3_north_west(text, patterns):
    # Every level-3 register to one point of the north-west quarter.
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
    x, y = min(die[0::2]) + 10000, max(die[1::2]) - 10000

    def move(match):
        name = match.group(2).replace("\\", "")
        if not REGISTER.match(match.group(3)) or not any(p.search(name) for p in patterns):
            return match.group(0)
        return f"{match.group(1)}{x} {y}"
    return re.sub(r"(- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?PLACED \( )-?\d+ -?\d+", move, text)


def drop_cluster(text):
    text = re.sub(r"(?m)^\s*- spare_05_\S+ \S+ \+ FIXED [^\n]*;\n", "", text)
    return re.sub(r"(?s)\n\s*- spare_05_low_\d+ .*? ;(?=\n)", "", text)


def spare_output_used(text):
    nets = text.index("\nNETS ")
    functional = re.compile(r"(\n\s*- (?!spare_)\S+ )(\( (?!PIN )\S+ \S+ \))")
    return text[:nets] + functional.sub(r"\1( spare_03_INVx2_0 Y ) \2", text[nets:], count=1)


def spare_on_chain(text):
    text = re.sub(r"(\n\s*- spare_00_low_\d+ [^;]*?) \( spare_00_SDFHx1_0 SI \)", r"\1", text, count=1)
    return re.sub(r"(\n\s*- scan_in\[0\] \( PIN scan_in\[0\] \))", r"\1 ( spare_00_SDFHx1_0 SI )", text, count=1)


def spare_unfixed(text):
    return re.sub(r"(- spare_\d+_INVx2_0 \S+ \+ )FIXED", r"\1PLACED", text, count=1)


def slvt_flop(text):
    return re.sub(r"(- \S+ SDFHx1)_ASAP7_75t_L ", r"\1_ASAP7_75t_SL ", text, count=1)


def selftest(args, lefs):
    print("clean layout:")
    if run_checks(args.defs, args.floorplan_def, args.flow, lefs, args.limits)[0]:
        print("the clean layout fails, so the self-test cannot judge the damages")
        return 1
    level3 = read_config(args.flow)["unit_patterns"]["level3"]
    cases = [
        ("every cell placed twice", "utilization", "def", doubled_cells),
        ("moved pin", "pins", "def", move_pin),
        ("die stretched 10 um east", "outline", "def", stretch_die),
        ("cell in the notch", "notch", "def", cell_into_notch),
        ("wire through the notch", "notch", "def", wire_into_notch),
        ("stage-2 SRAM turned to face its neighbour", "srams", "def", turn_sram),
        ("scan chain cut", "scan", "def", break_chain),
        ("half the cells made SLVT", "slvt", "def", more_slvt),
        ("a scan flop made SLVT", "slvt", "def", slvt_flop),
        ("level-3 registers moved into the north-west quarter", "regions", "def",
         lambda text: level3_north_west(text, level3)),
        ("spare cluster 05 removed", "spares", "def", drop_cluster),
        ("a spare output on a functional net", "spares", "def", spare_output_used),
        ("a spare flop stitched into chain 0", "scan", "def", spare_on_chain),
        ("a spare made PLACED", "spares", "def", spare_unfixed),
        ("signals allowed onto M8", "layers", "flow", None),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for label, expected, kind, change in cases:
            placed, flow_dir = args.defs, args.flow
            if kind == "def":
                placed = os.path.join(scratch, "damaged.def")
                damage_text(args.defs, placed, change)
            else:
                flow_dir = os.path.join(scratch, "flow")
                shutil.rmtree(flow_dir, ignore_errors=True)
                shutil.copytree(args.flow, flow_dir)
                script = os.path.join(flow_dir, "floorplan.tcl")
                damage_text(script, script, lambda t: t.replace("-signal M2-M7", "-signal M2-M8", 1))
            failures, _ = run_checks(placed, args.floorplan_def, flow_dir, lefs, args.limits, quiet=True)
            if expected in failures:
                passed += 1
                print(f"PASS  damage '{label}' fails the {expected} check")
            else:
                failed += 1
                print(f"FAIL  damage '{label}' did not fail the {expected} check (failed: {failures or 'none'})")
    print(f"selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description="Check a placed layout of mld_slice against its floorplan and scan targets. With"
        " --selftest, damaged copies of the layout must each fail the check aimed at.")
    parser.add_argument("--def", dest="defs", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--flow", default="flow", help="folder of the flow's Tcl stages")
    parser.add_argument("--limits", default="signoff/mld_slice.limits.toml")
    parser.add_argument("--lef", action="append", help="LEF files; default: the kit's cells and the SRAM")
    parser.add_argument("--scan-report", help="accepted for reference; the chains are traced in the DEF")
    parser.add_argument("--outline", choices=OUTLINES, default="frozen")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    global OUTLINE
    OUTLINE = args.outline
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")]
    if args.selftest:
        return selftest(args, lefs)
    failed, total = run_checks(args.defs, args.floorplan_def, args.flow, lefs, args.limits)
    print(f"check_floorplan: {total - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
