#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

LIBRARIES = (
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x64.lef",
)
SRAM_MASTER = "fakeram_256x64"

# Each unit, its colour and the instance-name patterns that seed it. Combinational cells keep only
# the synthesis number (_12345_), so they join the unit of the registers that they feed.
UNITS = [
    ("level1", "level-1 lanes and registers", "#2060c0", [
        r"g_lane\[\d+\]\.u_level1\.",
        r"(sample_port|level1_scale|level1_repeat|llr1_data)\[",
        r"u_(sample|scale|level1_repeat|level1_output)_gate\.",
    ]),
    ("level2", "level-2 lanes and registers", "#30a030", [
        r"g_lane\[\d+\]\.u_level2\.",
        r"(stage1_sample|stage1_scale|carry_sample|carry_scale|decision1_port|decision1_repeat"
        r"|llr2_data)\[",
        r"u_(stage1_repeat|carry|decision1|level2_output)_gate\.",
    ]),
    ("level3", "level-3 lanes and registers", "#d02828", [
        r"g_lane\[\d+\]\.u_level3\.",
        r"(transport_sample|transport_level1_bits|transport_scale|stage2_sample|stage2_level1_bits"
        r"|decision2_port|level3_repeat|level3_east|llr3_data)\[",
        r"u_(transport|stage2_repeat|decision2|level3_repeat|level3_east|level3_output)_gate\.",
    ]),
    ("bias", "bias unit and queues", "#8a4fc8", [r"u_bias\."]),
    ("stage1", "delay stage 1", "#ff8c10", [r"u_stage1\."]),
    ("stage2", "delay stage 2", "#8c5a3c", [r"u_stage2\."]),
    ("control", "controller and stall copies", "#f070c8", [r"u_ctrl\.", r"u_core_reset_sync\."]),
    ("ring", "ring and crossing", "#10c0d0", [
        r"u_ring\.", r"u_handshake\.", r"u_ring_reset_sync\.", r"u_core_reset_ring_sync\.",
    ]),
    ("spare", "spare cells and their ties", "#000000", [r"spare_\d+_"]),
]
OTHER = ("other", "clock tree, buffers, taps", "#c4c4c4")
DECAP = ("decap cells", "#ead9a0")
STALL_COPIES = r"u_ctrl\.stall_copy_"

PIN_GROUPS = [
    ("samples", "#141470", [r"smp_.*"]),
    ("level-1 LLRs and decisions", "#e8b800", [r"llr1_.*", r"dec1_bits\[.*"]),
    ("level-2 and level-3 streams", "#007860", [r"llr2_.*", r"llr3_.*", r"dec2_bits\[.*"]),
    ("ring and stall", "#c000c0", [r"ring_.*", r"stall"]),
    ("clock, reset, test", "#000000", [r"clk", r"rst_n", r"scan_.*", r"test_mode"]),
]

# Inputs that are not data: a label must not travel up the clock tree or the scan chains.
SKIPPED_INPUTS = {"CLK", "SE", "SI", "clk"}
SPACER_CLASSES = {"CORE SPACER"}


class Failure(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "clocks": set()}
                elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
                elif name and not pin and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif pin and words[0] == "USE" and words[1] == "CLOCK":
                    masters[name]["clocks"].add(pin)
    return masters


# DEF
def read_def(path):
    design = {"die": [], "dbu": 1000, "components": {}, "pins": {}, "nets": []}
    section = None
    statement = []
    connections = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if section == "NETS":
                if words[0] == "-":
                    connections = []
                    design["nets"].append(connections)
                if connections is not None:
                    head = line.split("+", 1)[0]
                    connections.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    if "+" in line or ";" in line:
                        connections = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                parse_statement(design, section, statement)
                statement = []
    if not design["die"] or not design["components"]:
        raise Failure(f"{path}: no DIEAREA or no COMPONENTS")
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                design["components"][name] = {
                    "master": master,
                    "at": (int(words[at + 2]), int(words[at + 3])),
                    "orient": words[at + 5],
                }
                return
        raise Failure(f"component {name} is not placed")
    if section == "PINS":
        name = words[1]
        if "POWER" in words or "GROUND" in words:
            return
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                design["pins"][name] = {"at": (int(words[at + 2]), int(words[at + 3]))}
                return
        raise Failure(f"pin {name} is not placed")


def clean(name):
    return name.replace("\\", "")


# UNITS
def classify(design, masters):
    components = design["components"]
    missing = sorted({comp["master"] for comp in components.values()} - masters.keys())
    if missing:
        raise Failure("masters without LEF: " + ", ".join(missing))

    patterns = [(key, [re.compile(pattern) for pattern in unit_patterns]) for key, _, _, unit_patterns in UNITS]
    unit_of = {}
    named = Counter()
    hits = Counter()
    for name, comp in components.items():
        if masters[comp["master"]]["class"] in SPACER_CLASSES:
            continue
        text = clean(name)
        for key, unit_patterns in patterns:
            matched = [pattern for pattern in unit_patterns if pattern.match(text)]
            if matched:
                unit_of[name] = key
                named[key] += comp["master"] != SRAM_MASTER
                hits[matched[0].pattern] += 1
                break
    empty = [label for key, label, _, _ in UNITS if key not in unit_of.values()]
    if empty:
        raise Failure("no cell matches the query of: " + ", ".join(empty))
    unused = [pattern for _, _, _, unit_patterns in UNITS for pattern in unit_patterns if not hits[pattern]]
    if unused:
        raise Failure("query patterns that match no cell: " + ", ".join(unused))

    stall = [name for name in components if re.match(STALL_COPIES, clean(name))]
    if not stall:
        raise Failure("no cell matches the stall copies")

    # Nets as driver and sinks
    drivers = defaultdict(list)     # cell -> nets it drives
    inputs = defaultdict(list)      # cell -> nets on its data inputs
    net_driver = []
    net_sinks = []
    for index, connections in enumerate(design["nets"]):
        driver = None
        sinks = []
        for cell, pin in connections:
            if cell == "PIN":
                continue
            master = masters[components[cell]["master"]]
            if pin in master["outputs"]:
                driver = cell
                drivers[cell].append(index)
            elif pin not in SKIPPED_INPUTS and pin not in master["clocks"]:
                sinks.append(cell)
                inputs[cell].append(index)
        net_driver.append(driver)
        net_sinks.append(sinks)

    anonymous = {name for name in components if re.fullmatch(r"_\d+_", name)}
    through = {name for name in components if name not in unit_of and name not in anonymous}

    # Backward from the seeds, nearest register first
    label = dict(unit_of)
    carrier = {}                    # flow buffers pass a label on but keep the neutral colour
    frontier = set(unit_of)
    contested = 0
    order = {key: rank for rank, (key, _, _, _) in enumerate(UNITS)}
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            key = label.get(cell) or carrier.get(cell)
            for net in inputs[cell]:
                driver = net_driver[net]
                if driver and driver not in label and driver not in carrier and (
                        driver in anonymous or driver in through):
                    votes[driver][key] += 1
        frontier = set()
        for cell, count in votes.items():
            key = min(count, key=lambda unit: (-count[unit], order[unit]))
            if cell in anonymous:
                label[cell] = key
                contested += len(count) > 1
            else:
                carrier[cell] = key
            frontier.add(cell)
    traced_back = Counter(label[cell] for cell in anonymous if cell in label)

    # Forward for logic that feeds no register
    frontier = {cell for cell in label} | set(carrier)
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            key = label.get(cell) or carrier.get(cell)
            for net in drivers[cell]:
                for sink in net_sinks[net]:
                    if sink in anonymous and sink not in label:
                        votes[sink][key] += 1
        frontier = set()
        for cell, count in votes.items():
            label[cell] = min(count, key=lambda unit: (-count[unit], order[unit]))
            frontier.add(cell)
    traced = Counter(label[cell] for cell in anonymous if cell in label)
    loose = [cell for cell in anonymous if cell not in label]

    return {
        "label": {cell: key for cell, key in label.items() if cell in unit_of or cell in anonymous},
        "named": named,
        "traced": traced,
        "traced_back": traced_back,
        "loose": loose,
        "contested": contested,
        "stall": stall,
        "used_spares": used_spares(design, masters),
    }


def pin_groups(design):
    group_of = {}
    for name in design["pins"]:
        for group, _, patterns in PIN_GROUPS:
            if any(re.fullmatch(pattern, name) for pattern in patterns):
                group_of[name] = group
                break
        else:
            raise Failure(f"pin {name} is in no interface group")
    empty = [group for group, _, _ in PIN_GROUPS if group not in group_of.values()]
    if empty:
        raise Failure("no pin in group: " + ", ".join(empty))
    return group_of


def used_spares(design, masters):
    """Spare cells, ties aside, whose output drives a net."""
    driven = {cell for connections in design["nets"] for cell, pin in connections
              if cell in design["components"]
              and pin in masters[design["components"][cell]["master"]]["outputs"]}
    return sorted(name for name in driven if re.match(r"spare_\d+_", clean(name))
                  and not design["components"][name]["master"].startswith("TIELO"))


def cell_box(comp, masters, dbu):
    width, height = masters[comp["master"]]["size"]
    if comp["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = comp["at"]
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


def summarize(design, masters, units):
    rows = []
    area = Counter()
    cells = Counter()
    srams = []
    other_cells = 0
    other_area = 0.0
    other_kinds = Counter()
    decaps = [0, 0.0]
    for name, comp in design["components"].items():
        master = masters[comp["master"]]
        if master["class"] in SPACER_CLASSES:
            if comp["master"].startswith("DECAP"):
                decaps[0] += 1
                decaps[1] += master["size"][0] * master["size"][1]
            continue
        width, height = master["size"]
        key = units["label"].get(name)
        if comp["master"] == SRAM_MASTER:
            srams.append((name, key))
        elif key:
            cells[key] += 1
            area[key] += width * height
        else:
            other_cells += 1
            other_area += width * height
            other_kinds[other_kind(name, master)] += 1
    for key, text, _, _ in UNITS:
        rows.append((text, units["named"][key], units["traced"][key], cells[key], area[key]))
    rows.append((OTHER[1], other_cells, 0, other_cells, other_area))
    rows.append((DECAP[0], 0, 0, decaps[0], decaps[1]))
    return rows, srams, other_kinds


def other_kind(name, master):
    if master["class"] == "CORE WELLTAP":
        return "taps"
    for prefix, kind in (("clkbuf", "clock buffers"), ("hold", "hold buffers"), ("rebuffer", "repair buffers"),
                         ("load_slew", "repair buffers"), ("input", "port buffers"), ("output", "port buffers")):
        if name.startswith(prefix):
            return kind
    return "other flow cells"


def print_summary(rows, srams, other_kinds, units, masters, path):
    print(f"units of {path}")
    print(f"{'unit':34} {'named':>7} {'traced':>7} {'cells':>7} {'area um2':>10}")
    for text, named, traced, cells, area in rows:
        print(f"{text:34} {named:7d} {traced:7d} {cells:7d} {area:10.1f}")
    total_cells = sum(row[3] for row in rows[:-1])
    total_area = sum(row[4] for row in rows[:-1])
    print(f"{'standard cells, decaps aside':34} {'':7} {'':7} {total_cells:7d} {total_area:10.1f}")
    taps = other_kinds["taps"]
    print(f"{'standard cells without taps':34} {'':7} {'':7} {total_cells - taps:7d}")
    print("other: " + ", ".join(f"{count} {kind}" for kind, count in sorted(other_kinds.items())))
    width, height = masters[SRAM_MASTER]["size"]
    for name, key in sorted(srams):
        print(f"SRAM {clean(name):29} {key or '-':>7} {'':7} {1:7d} {width * height:10.1f}")
    print(f"traced: {sum(units['traced'].values())} unnamed cells, "
          f"{sum(units['traced_back'].values())} from the registers that they feed "
          f"({units['contested']} of them reached from two units at once, given to the majority), "
          f"the rest from their drivers; {len(units['loose'])} reach no unit")
    print(f"stall copies: {', '.join(sorted(clean(name) for name in units['stall']))}")
    print(f"spare cells in use: {', '.join(clean(name) for name in units['used_spares']) or 'none'}")


# REGIONS
# The three quarters of the die's bounding box that make the L, split at the notch corner, with the area
# of each unit placed in them by cell centre, against the core that each quarter holds.
def print_regions(design, masters, units, margin=1.08):
    dbu = design["dbu"]
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    inner = [(x, y) for x, y in design["die"] if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
    if len(inner) != 1:
        raise Failure("the die is not an L")
    notch_x, notch_y = inner[0][0] / dbu, inner[0][1] / dbu
    width, height = max(xs) / dbu, max(ys) / dbu
    core = {
        "north-west": (notch_x - 2 * margin) * (height - margin - notch_y),
        "south-west": (notch_x - margin) * (notch_y - margin) - margin * margin,
        "south-east": (width - margin - notch_x) * (notch_y - 2 * margin),
    }
    area = defaultdict(Counter)
    for name, comp in design["components"].items():
        master = masters[comp["master"]]
        if master["class"] in SPACER_CLASSES:
            continue
        w, h = master["size"]
        x = comp["at"][0] / dbu + w / 2
        y = comp["at"][1] / dbu + h / 2
        region = "north-west" if y >= notch_y and x < notch_x else ("south-west" if x < notch_x else "south-east")
        key = units["label"].get(name)
        if comp["master"] == SRAM_MASTER:
            key = "sram"
        area[region][key or "other"] += w * h
    keys = [key for key, _, _, _ in UNITS] + ["other", "sram"]
    print(f"{'region':12} " + " ".join(f"{key:>8}" for key in keys) + f" {'total':>9} {'core':>9} {'share':>6}")
    for region, core_area in core.items():
        total = sum(area[region].values())
        print(f"{region:12} " + " ".join(f"{area[region][key]:8.1f}" for key in keys)
              + f" {total:9.1f} {core_area:9.1f} {100 * total / core_area:5.1f}%")


# PICTURE
def lighten(color, share):
    value = int(color[1:], 16)
    channels = [(value >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(channel + (255 - channel) * share) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def colour(color):
    return int(color[1:], 16)


def outward(die, x, y, reach):
    for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1)):
        if not die.inside(db.Point(x + dx * reach, y + dy * reach)):
            return dx, dy
    return 0, 0


def draw(design, masters, units, group_of, rows, srams, png, width, source):
    dbu = design["dbu"]
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(design.get("name", "mld_slice"))
    die = db.Polygon([db.Point(x, y) for x, y in design["die"]])
    die_box = die.bbox()

    # Layers, drawn in list order with the last on top
    styles = []

    def layer(fill):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill))
        return index

    def frame(shapes, line):
        region = db.Region(shapes)
        return region - region.sized(-round(line * dbu))

    core_layer = layer(0xF2F2F2)
    decap_layer = layer(colour(DECAP[1]))
    other_layer = layer(colour(OTHER[2]))
    unit_layers = {key: layer(colour(color)) for key, _, color, _ in UNITS}
    sram_layers = {key: layer(lighten(color, 0.55)) for key, _, color, _ in UNITS if key.startswith("stage")}
    line_layer = layer(0x000000)
    pin_layers = {group: layer(colour(color)) for group, color, _ in PIN_GROUPS}
    text_layer = layer(0x000000)
    note_layer = layer(0x808080)

    def write(index, text, x, y, size, centred=False):
        label = db.Text(text, db.Trans(round(x), round(y)), round(size * dbu), 2)
        label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        top.shapes(index).insert(label)

    top.shapes(core_layer).insert(db.Region(die).sized(-round(1.08 * dbu)))
    top.shapes(line_layer).insert(frame(die, 0.35))

    # Cells
    for name, comp in design["components"].items():
        master = masters[comp["master"]]
        if master["class"] in SPACER_CLASSES:
            if comp["master"].startswith("DECAP"):
                top.shapes(decap_layer).insert(cell_box(comp, masters, dbu))
            continue
        box = cell_box(comp, masters, dbu)
        key = units["label"].get(name)
        if comp["master"] != SRAM_MASTER:
            top.shapes(unit_layers[key] if key else other_layer).insert(box)
            continue
        top.shapes(sram_layers.get(key, other_layer)).insert(box)
        top.shapes(line_layer).insert(frame(box, 0.5))
        centre = box.center()
        for line_number, part in enumerate(clean(name).split(".")[:2]):
            write(text_layer, part, centre.x, centre.y + (1.4 - 2.8 * line_number) * dbu, 1.8, True)

    # Stall copies
    ring = round(1.4 * dbu)
    for name in units["stall"]:
        centre = cell_box(design["components"][name], masters, dbu).center()
        box = db.Box(centre.x - ring, centre.y - ring, centre.x + ring, centre.y + ring)
        top.shapes(line_layer).insert(frame(box, 0.3))

    # Spares in use
    ring = round(2.4 * dbu)
    for name in units["used_spares"]:
        centre = cell_box(design["components"][name], masters, dbu).center()
        box = db.Box(centre.x - ring, centre.y - ring, centre.x + ring, centre.y + ring)
        top.shapes(line_layer).insert(frame(box, 0.6))

    # Pins
    reach = round(2.4 * dbu)
    half = round(0.22 * dbu)
    for name, pin in design["pins"].items():
        x, y = pin["at"]
        dx, dy = outward(die, x, y, round(0.3 * dbu))
        if dx:
            box = db.Box(x, y - half, x + dx * reach, y + half)
        else:
            box = db.Box(x - half, y, x + half, y + dy * reach)
        top.shapes(pin_layers[group_of[name]]).insert(box)

    # Notch and title
    notch = db.Region(die_box) - db.Region(die)
    if not notch.is_empty():
        centre = notch.bbox().center()
        write(note_layer, "notch (level-1 soft decoder)", centre.x, centre.y, 3.0, True)
    write(text_layer, f"{design.get('name', 'mld_slice')} placement by unit", die_box.left,
          die_box.top + 5.0 * dbu, 3.2)

    # Legend
    pitch = 4.0 * dbu
    swatch = round(2.8 * dbu)
    size = 2.3
    legend_top = die_box.bottom - 7.0 * dbu
    left = die_box.left
    width_sram, height_sram = masters[SRAM_MASTER]["size"]
    unit_entries = [(unit_layers[key], text, f"{cells}", f"{area:.0f}")
                    for (key, text, _, _), (_, _, _, cells, area) in zip(UNITS, rows)]
    unit_entries.append((other_layer, OTHER[1], f"{rows[-2][3]}", f"{rows[-2][4]:.0f}"))
    unit_entries.append((decap_layer, DECAP[0], f"{rows[-1][3]}", f"{rows[-1][4]:.0f}"))
    unit_entries.append((sram_layers["stage1"], f"SRAM {SRAM_MASTER}, tinted by stage", f"{len(srams)}",
                         f"{width_sram * height_sram:.0f} each"))
    write(text_layer, "unit", left + swatch + 1.2 * dbu, legend_top, size)
    write(text_layer, "cells", left + 78 * dbu, legend_top, size)
    write(text_layer, "area, um2", left + 94 * dbu, legend_top, size)
    for row, (index, text, cells, area) in enumerate(unit_entries, start=1):
        y = legend_top - row * pitch
        top.shapes(index).insert(db.Box(round(left), round(y - swatch / 2), round(left) + swatch,
                                        round(y + swatch / 2)))
        write(text_layer, text, left + swatch + 1.2 * dbu, y, size)
        write(text_layer, cells, left + 78 * dbu, y, size)
        write(text_layer, area, left + 94 * dbu, y, size)

    left = die_box.left + 128 * dbu
    write(text_layer, "pins", left + swatch + 1.2 * dbu, legend_top, size)
    for row, (group, _, _) in enumerate(PIN_GROUPS, start=1):
        y = legend_top - row * pitch
        top.shapes(pin_layers[group]).insert(db.Box(round(left), round(y - swatch / 4), round(left) + swatch,
                                                    round(y + swatch / 4)))
        write(text_layer, group, left + swatch + 1.2 * dbu, y, size)
    y = legend_top - (len(PIN_GROUPS) + 2) * pitch
    top.shapes(line_layer).insert(frame(db.Box(round(left), round(y - swatch / 2), round(left) + swatch,
                                               round(y + swatch / 2)), 0.3))
    write(text_layer, "stall copies (boxed)", left + swatch + 1.2 * dbu, y, size)
    used = units["used_spares"]
    if used:
        y -= pitch
        top.shapes(line_layer).insert(frame(db.Box(round(left), round(y - swatch / 2), round(left) + swatch,
                                                   round(y + swatch / 2)), 0.6))
        write(text_layer, f"spare cells in use (boxed): {len(used)}", left + swatch + 1.2 * dbu, y, size)
    legend_bottom = legend_top - (len(unit_entries) + 2) * pitch
    write(note_layer, f"drawn from {source} by scripts/unit_picture.py", die_box.left, legend_bottom, size)

    # Image
    view = lay.LayoutView()
    view.show_layout(layout, False)
    for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                          ("grid-show-ruler", "false"), ("text-font", "2"),
                          ("apply-text-trans", "true"), ("text-lazy-rendering", "false"),
                          ("default-text-size", "2.6"), ("text-color", "#000000")):
        view.set_config(option, value)
    view.max_hier()
    for index, fill in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = fill
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)

    margin = 4.0
    scene = db.DBox(die_box.left / dbu - margin, legend_bottom / dbu - margin,
                    die_box.right / dbu + margin, die_box.top / dbu + 9.0)
    height = round(width * scene.height() / scene.width())
    view.save_image_with_options(png, width, height, 0, 2, 0, scene, False)
    return width, height


# SELF-TEST
def selftest(design, masters):
    classify(design, masters)
    pin_groups(design)
    failures = 0
    cases = [(f"without {text}", "|".join(f"(?:{p})" for p in patterns)) for _, text, _, patterns in UNITS]
    cases.append(("without the core reset synchronizer", r"u_core_reset_sync\."))
    cases.append(("without the stall copies", STALL_COPIES))
    for case, removed in cases:
        pattern = re.compile(removed)
        damaged = dict(design)
        damaged["components"] = {
            (f"renamed_{number}" if pattern.match(clean(name)) else name): comp
            for number, (name, comp) in enumerate(design["components"].items())
        }
        damaged["nets"] = []
        try:
            classify(damaged, masters)
        except Failure as failure:
            print(f"selftest: {case}: fails as it must ({failure})")
            continue
        print(f"selftest: {case}: passed, which is wrong")
        failures += 1
    damaged = dict(design)
    damaged["pins"] = dict(design["pins"], spare_port={"at": (0, 0)})
    try:
        pin_groups(damaged)
        print("selftest: pin in no group: passed, which is wrong")
        failures += 1
    except Failure as failure:
        print(f"selftest: pin in no group: fails as it must ({failure})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Placement picture coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    try:
        masters = read_lefs([os.path.join(args.platform, "lef", name) for name in LIBRARIES])
        design = read_def(args.def_file)
        if args.selftest:
            return 1 if selftest(design, masters) else 0
        if not args.png:
            raise Failure("--png is required")
        units = classify(design, masters)
        group_of = pin_groups(design)
        rows, srams, other_kinds = summarize(design, masters, units)
        if len(srams) != 4 or any(key is None for _, key in srams):
            raise Failure(f"expected four SRAMs inside the delay stages, found {len(srams)}")
        print_summary(rows, srams, other_kinds, units, masters, args.def_file)
        print_regions(design, masters, units)
        size = draw(design, masters, units, group_of, rows, srams, args.png, args.width, args.def_file)
        if not os.path.getsize(args.png):
            raise Failure(f"{args.png} is empty")
        print(f"wrote {args.png}, {size[0]} x {size[1]} px")
    except (Failure, OSError) as failure:
        print(f"unit picture: FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
