#!/usr/bin/env python3
"""Power budget of a sign-off run: power by cell group, by unit, the clock tree by level, the clock gates,
the flip-flops by register and the switching power of the longest nets, as reStructuredText tables.

Reads one sign-off run folder (power/instances.tsv, power/power.tcl, activity/activity.tcl, report.json and
the SPEF that power.tcl names, from the run's parasitics/ folder) and the signed layout's netlist and DEF.
Python 3 standard library only."""

import argparse
import collections
import gzip
import hashlib
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import power_groups  # noqa: E402  (read_instances, family, clock_tree and the cell rules)

Failure = power_groups.Failure
SRAM = power_groups.SRAM
TOP = "mld_slice"
RECONCILE = 0.001          # the instance sum must match power_mw less the SRAM adder to 0.1 %
LANES = 8

GROUPS = ("flip-flops", "clock buffers", "clock gates (ICG)", "combinational cells", "hold buffers",
          "SRAMs (view)", "SRAMs (added)", "spare cells", "fill, taps and decap")
LOGIC_GROUPS = ("flip-flops", "clock buffers", "clock gates (ICG)", "combinational cells", "hold buffers")

# UNITS
# A unit is named by the hierarchy that the netlist keeps in its register, clock gate, SRAM and tie names.
L1, L2, L3 = "level 1 lanes", "level 2 lanes", "level 3 lanes"
BIAS, STAGE1, STAGE2 = "bias unit and prior queues", "delay stage 1 logic", "delay stage 2 logic"
CTRL, RING, PORTS = "controller and stall copies", "ring and crossings", "port and transport registers"
CLOCK, RING_CLOCK = "clock tree (clk)", "clock tree (ring_clk)"
SRAM1, SRAM2 = "stage 1 SRAMs", "stage 2 SRAMs"
SPARE, FILLERS = "spare cells", "fill, taps and decap"
UNITS = (L1, L2, L3, BIAS, STAGE1, STAGE2, CTRL, RING, PORTS, CLOCK, RING_CLOCK, SRAM1, SRAM2, SPARE, FILLERS)
LOGIC_UNITS = UNITS[:11]
LANE_UNITS = {1: L1, 2: L2, 3: L3}
LANE = re.compile(r"g_lane\[(\d+)\]\.u_level([123])\.")
PREFIXES = (("u_bias.", BIAS), ("u_stage1.", STAGE1), ("u_stage2.", STAGE2), ("u_ctrl.", CTRL),
            ("u_ring.", RING), ("u_handshake.", RING))
SYNCHRONIZER = re.compile(r"(?:^|\.)u_\w*_sync\.")
TOP_REGISTER = re.compile(r"[A-Za-z]\w*(?:\[\d+\])*\$_\w+_$")       # sample_port[3]$_DFF_P_
TOP_GATE = re.compile(r"u_\w+_gate\.u_icg$")                        # u_sample_gate.u_icg
# Output ports that a generated cell may reach, by the unit that owns the port; the scan outputs are no
# endpoint (their drivers go by what feeds them).
PORT_UNITS = ((re.compile(r"llr[123]_data\["), PORTS), (re.compile(r"llr[123]_(valid|fs)$"), CTRL),
              (re.compile(r"ring_out\["), RING), (re.compile(r"scan_out\["), None))

EAST_PINS = re.compile(r"(llr2_\w+|llr3_\w+|dec2_bits)(\[\d+\])?$")
NAME_SUFFIX = re.compile(r"\$_\w+_$")
INDEX = re.compile(r"\[\d+\]")


def fail(message):
    raise Failure(message)


def unescape(name):
    return name.replace("\\", "").strip()


# READERS
def read_power_tcl(path):
    """Liberty files, SPEF and activity file that the run's power step read."""
    text = pathlib.Path(path).read_text()
    libs = re.search(r'set ::so::libs \[list ((?:"[^"]*"\s*)+)\]', text)
    spef = re.search(r'set ::so::spef "([^"]*)"', text)
    if not libs or not spef:
        fail(f"{path}: cannot find ::so::libs and ::so::spef")
    return re.findall(r'"([^"]*)"', libs[1]), spef[1]


def read_liberty(paths, run):
    """Pin directions and capacitances (fF) of every cell, and the nominal supply of the libraries."""
    cells, voltages = {}, set()
    token = re.compile(r"^[ \t]*(cell|pin|bus|direction|capacitance|nom_voltage|capacitive_load_unit)"
                       r"[ \t]*([(:])[ \t]*([^;{]*)", re.M)
    for name in paths:
        path = pathlib.Path(name)
        if not path.exists() and path.parent.name == "power":
            path = pathlib.Path(run) / "power" / path.name        # the run's own macro view, wherever it lies
        try:
            text = (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)).read()
        except OSError as error:
            fail(f"the Liberty file {path} that power.tcl read cannot be read ({error})")
        scale, cell, pin, voltage = None, None, None, None
        for key, mark, value in token.findall(text):
            value = value.strip().rstrip(")").strip().strip('"')
            if mark == "(" and key == "cell":
                cell, pin = cells.setdefault(value, {}), None
            elif mark == "(" and key in ("pin", "bus") and cell is not None:
                pin = cell.setdefault(value, {})
            elif mark == ":" and key == "direction" and pin is not None:
                pin.setdefault("direction", value)
            elif mark == ":" and key == "capacitance" and pin is not None:
                if scale is None:
                    fail(f"{path}: a capacitance comes before capacitive_load_unit")
                pin.setdefault("cap_ff", float(value) * scale)
            elif mark == ":" and key == "nom_voltage":
                voltage = float(value)
            elif mark == "(" and key == "capacitive_load_unit":
                number, _, unit = value.partition(",")
                unit = {"ff": 1.0, "pf": 1e3}.get(unit.strip().lower())
                if unit is None:
                    fail(f"{path}: unknown capacitive_load_unit ({value})")
                scale = float(number) * unit
        if voltage is None:
            fail(f"{path}: no nom_voltage")
        voltages.add(voltage)
    if len(voltages) != 1:
        fail(f"the Liberty files that power.tcl read give different supplies: {sorted(voltages)} V")
    return cells, voltages.pop()


def read_activity(path):
    """Transition rate (per second) and duty of every pin and port, by 'instance.PIN' or port name."""
    activity = {}
    line_re = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    trailer = None           # the first line that sets nothing: from there on only the code that applies them
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("set ") or (trailer is None and "::so::activity(" in line):
                if trailer is not None:
                    fail(f"{path}:{trailer[0]}: cannot parse the line (not a setting): {trailer[1][:120]!r}")
                match = line_re.fullmatch(line)
                try:
                    if not match:
                        raise ValueError("not set \"::so::activity(PIN)\" {RATE DUTY}")
                    rate, duty = float(match[2]), float(match[3])
                    if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
                        raise ValueError("a rate below zero or a duty outside 0 to 1")
                except ValueError as error:
                    fail(f"{path}:{number}: cannot parse the line ({error}): {line[:120]!r}")
                activity[re.sub(r"\\(.)", r"\1", match[1])] = (rate, duty)
            elif line.strip() and trailer is None:
                trailer = (number, line)
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_netlist(path):
    """Ports by direction and, for each instance, its cell and {pin: net}; bus pins are split into bits."""
    text = pathlib.Path(path).read_text()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module or module[1] != TOP:
        fail(f"{path}: no module {TOP}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    body_re = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s(){},]+)?\s*\)")
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in body_re.findall(body):
            if not net:
                continue
            if net.startswith("{"):
                bits = [unescape(bit) for bit in re.findall(r"\\\S+|[^\s{},]+", net[1:-1])]
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            else:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return ports, instances


def read_def(path):
    """Routed length (um) of every net and its USE, length by layer, the die's east edge, the pins' places
    and the components' names."""
    lengths, uses, layers, pins, components = {}, {}, collections.Counter(), {}, set()
    units, section, net, current, east = None, None, None, None, None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    seen = set()
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA") and units:
                    east = max(int(x) for x, _ in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)) / units
                elif re.match(r"(COMPONENTS|PINS|NETS)\s+\d+\s*;", stripped):
                    section = stripped.split()[0]
                    seen.add(section)
                continue
            if stripped.startswith("END "):
                if stripped == f"END {section}":
                    section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    components.add(unescape(stripped.split()[1]))
            elif section == "PINS":
                match = re.match(r"-\s+(\S+)\s+\+\s+NET", stripped)
                if match:
                    current = unescape(match[1])
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                if match and current:
                    pins[current] = (int(match[1]) / units, int(match[2]) / units)
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = unescape(stripped.split()[1])
                    if net in lengths:
                        fail(f"{path}: the net {net} has two sections")
                    lengths[net] = 0.0
                use = re.search(r"\+ USE (\w+)", stripped)
                if use and net is not None:
                    uses[net] = use[1]
                routed = re.search(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW)\s+(\w+)\s+(.*)", stripped)
                if routed and net is not None:
                    layer, rest = routed[1], re.sub(r"RECT\s*\([^)]*\)", "", routed[2])
                    last = None
                    for x, y in point.findall(rest):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        if last is not None:
                            step = (abs(x - last[0]) + abs(y - last[1])) / units
                            lengths[net] += step
                            layers[layer] += step
                        last = (x, y)
                if stripped.endswith(";"):
                    net = None
    missing = {"COMPONENTS", "PINS", "NETS"} - seen
    if units is None or east is None or missing:
        fail(f"{path}: no {', '.join(sorted(missing)) or 'UNITS or DIEAREA'} section")
    return {"lengths": lengths, "uses": uses, "layers": layers, "pins": pins, "components": components,
            "east": east}


def read_spef(path):
    """Total wire capacitance (pF) of every net from its *D_NET line; the file must not hold pin caps."""
    names, caps, unit = {}, {}, None
    with open(path) as lines:
        in_map = False
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*DESIGN_FLOW") and "PIN_CAP NONE" not in line:
                fail(f"{path}: the *D_NET totals would hold pin capacitance ({line.strip()})")
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and " " in line:
                key, name = line.split(None, 1)
                names[key] = unescape(name)
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                try:
                    caps[names.get(fields[1], unescape(fields[1]))] = float(fields[2]) * unit
                except (IndexError, ValueError, TypeError):
                    fail(f"{path}: cannot parse {line.strip()!r}")
    if unit is None or not caps:
        fail(f"{path}: no *C_UNIT or no *D_NET")
    return caps


# DESIGN
class Design:
    """The signed netlist joined with Liberty pin directions: every net's driver and loads."""

    def __init__(self, ports, instances, cells):
        self.ports, self.instances, self.cells = ports, instances, cells
        self.driver, self.loads, self.outputs = {}, collections.defaultdict(list), {}
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        for name, (cell, pins) in instances.items():
            view = cells.get(cell)
            if view is None:
                if pins:
                    fail(f"{name}: its cell {cell} has pins and no Liberty view among the files power.tcl read")
                continue
            outputs = []
            for pin, net in pins.items():
                entry = view.get(pin.partition("[")[0])
                if entry is None or "direction" not in entry:
                    fail(f"{name}: the pin {pin} of {cell} is not in its Liberty view")
                if entry["direction"] == "output":
                    if net in self.driver:
                        fail(f"the net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                    outputs.append(net)
                else:
                    self.loads[net].append((name, pin))
            self.outputs[name] = outputs

    def pin_cap_ff(self, net):
        total = 0.0
        for name, pin in self.loads.get(net, ()):
            if name:
                entry = self.cells[self.instances[name][0]][pin.partition("[")[0]]
                if "cap_ff" not in entry:
                    fail(f"the Liberty view of {self.instances[name][0]} gives no capacitance for its pin {pin}")
                total += entry["cap_ff"]
        return total

    def signal_nets(self):
        return set(self.driver) | set(self.loads)


def kind_of(cell):
    if cell == SRAM:
        return "sram"
    family = power_groups.family(cell) or ""
    if power_groups.FILL.match(family):
        return "fill"
    if power_groups.SEQUENTIAL.match(family):
        return "flop"
    if family == "ICG":
        return "icg"
    if power_groups.BUFFERS.fullmatch(family):
        return "buffer"
    if power_groups.LOGIC.fullmatch(family):
        return "logic"
    fail(f"the cell {cell} fits no group")


# CLOCK TREES
def trace_clock(design, port):
    """Buffers, inverters and clock gates reached from a clock port, each with its level (1 for the first
    cell after the port), and the flip-flops and SRAMs that it clocks with their insertion depth."""
    levels, sinks, parent = {}, {}, {}
    frontier, level = [port], 0
    while frontier:
        following = []
        for net in frontier:
            for name, pin in design.loads.get(net, ()):
                if not name:
                    continue
                kind = kind_of(design.instances[name][0])
                if kind in ("buffer", "icg") and pin in ("A", "CLK"):
                    if name in levels:
                        fail(f"the clock tree of {port} reaches {name} twice")
                    levels[name], parent[name] = level + 1, design.driver[net][0]
                    following += design.outputs[name]
                elif kind in ("flop", "sram") and pin in ("CLK", "clk"):
                    sinks[name], parent[name] = level, design.driver[net][0]
                elif kind == "icg":
                    continue                       # the enable of a gate on the tree: not a clock pin
                else:
                    fail(f"the clock of {port} reaches {name}/{pin}, which is no clock pin of a buffer, "
                         f"gate, flip-flop or SRAM")
        frontier, level = following, level + 1
    if not sinks:
        fail(f"the clock port {port} clocks no flip-flop")
    return levels, sinks, parent


# UNITS
def named_unit(name, cell, tree):
    """The unit that a cell's own name gives, or None for a generated name that the walk must place."""
    kind = kind_of(cell)
    if name.startswith("spare_"):
        return SPARE, None
    if kind == "fill":
        return FILLERS, None
    if name in tree:
        return tree[name], None
    if kind == "sram":
        return (SRAM1 if name.startswith("u_stage1.") else SRAM2 if name.startswith("u_stage2.") else
                fail(f"the SRAM {name} is in no delay stage")), None
    if SYNCHRONIZER.search(name):
        return RING, None
    lane = LANE.match(name)
    if lane:
        return LANE_UNITS[int(lane[2])], int(lane[1])
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit, None
    if kind in ("flop", "icg"):
        if TOP_REGISTER.fullmatch(name) or TOP_GATE.fullmatch(name):
            return PORTS, None
        fail(f"the register or gate {name} has a name that gives no unit")
    return None, None


def port_unit(port):
    for pattern, unit in PORT_UNITS:
        if pattern.match(port):
            return unit
    fail(f"the output port {port} has no unit")


def assign_units(design, tree):
    """Unit (and lane) of every instance. A generated cell goes to the unit that holds most of the endpoints
    its output reaches through combinational cells: register and clock gate data pins, SRAM pins, output
    ports. Returns {instance: (unit, lane)} and, for the walked cells, their endpoint counts."""
    units, walked = {}, []
    for name, (cell, _) in design.instances.items():
        unit = named_unit(name, cell, tree)
        if unit[0] is None:
            walked.append(name)
        else:
            units[name] = unit
    # Endpoints: each gets a bit; masks by unit and by (unit, lane).
    bits, masks, lane_masks = {}, collections.defaultdict(int), collections.defaultdict(int)

    def endpoint(key, unit, lane):
        if key not in bits:
            bits[key] = 1 << len(bits)
            masks[unit] |= bits[key]
            if lane is not None:
                lane_masks[unit, lane] |= bits[key]
        return bits[key]

    walk = set(walked)
    reach = {}
    for name in walked:
        if name in reach:
            continue
        stack = [(name, False)]
        while stack:
            node, done = stack.pop()
            if node in reach and not done:
                continue
            if not done:
                reach[node] = 0                       # in progress: a loop contributes nothing twice
                stack.append((node, True))
                for net in design.outputs.get(node, ()):
                    for load, pin in design.loads.get(net, ()):
                        if load in walk and load not in reach:
                            stack.append((load, False))
                continue
            mask = 0
            for net in design.outputs.get(node, ()):
                for load, pin in design.loads.get(net, ()):
                    if not load:
                        if port_unit(pin):
                            mask |= endpoint(("port", pin), port_unit(pin), None)
                    elif load in walk:
                        mask |= reach.get(load, 0)
                    else:
                        kind = kind_of(design.instances[load][0])
                        if pin in ("CLK", "clk") and kind in ("flop", "icg", "sram"):
                            continue
                        unit, lane = units[load]
                        if unit == SPARE:
                            continue                      # a scan hop into a spare flip-flop serves no unit
                        unit = {SRAM1: STAGE1, SRAM2: STAGE2}.get(unit, unit)   # the stage's logic feeds its SRAMs
                        mask |= endpoint((load, pin), unit, lane)
            reach[node] = mask
    counts, unreached = {}, []
    for name in walked:
        mask = reach[name]
        if not mask:
            unreached.append(name)
            continue
        tally = {unit: (mask & m).bit_count() for unit, m in masks.items() if mask & m}
        best = max(tally, key=lambda unit: (tally[unit], -UNITS.index(unit)))
        lane = None
        if best in LANE_UNITS.values():
            lanes = {l: (mask & m).bit_count() for (u, l), m in lane_masks.items() if u == best and mask & m}
            lane = max(lanes, key=lambda l: (lanes[l], -l))
        units[name] = (best, lane)
        counts[name] = tally
    # A cell whose output reaches no endpoint (a dangling net, a scan output) goes by the cells that drive
    # its inputs: the unit of most of them, once they have one.
    while unreached:
        left = []
        for name in unreached:
            tally = collections.Counter()
            for pin, net in design.instances[name][1].items():
                source = design.driver.get(net, ("", ""))[0]
                if net not in design.outputs.get(name, ()) and source and units.get(source, (None,))[0] \
                        and units[source][0] not in (SPARE, FILLERS):
                    tally[units[source]] += 1
            if tally:
                units[name] = max(tally, key=lambda key: (tally[key], -UNITS.index(key[0])))
                counts[name] = {"fed by": units[name][0]}
            else:
                left.append(name)
        if len(left) == len(unreached):
            fail(f"{len(left)} generated cells reach no endpoint and are fed by no placed cell, "
                 f"such as {left[0]}")
        unreached = left
    return units, counts


# INPUTS
class Run:
    """Everything read from one sign-off run and the layout that it signed, checked against itself."""

    def __init__(self, signoff, netlist, def_path, limits):
        self.signoff, self.netlist_path, self.def_path = pathlib.Path(signoff), pathlib.Path(netlist), \
            pathlib.Path(def_path)
        self.notes = []
        power = self.signoff / "power"
        # report.json
        try:
            report = json.loads((self.signoff / "report.json").read_text())
            figures = report["figures"]
            self.figures = {key: float(figures[key]) for key in (
                "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw")}
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{self.signoff / 'report.json'}: the power figures cannot be read ({error!r})")
        self.report = report
        self.name = report.get("name", "?")
        check = report.get("checks", {}).get("power", {})
        texts = [item.get("text", "") for item in check.get("items", [])] + check.get("notes", [])
        total = next((text for text in texts if re.search(r"mW on the run", text)), None)
        window = next((text for text in texts if text.startswith("activity is counted from")), None)
        if total is None or window is None:
            fail(f"{self.signoff / 'report.json'}: the power check does not say its run, mode, corner and window")
        self.conditions = re.sub(r"^[\d.]+ mW on the ", "", total)
        self.window = window.replace("activity is counted ", "")
        # SRAM adder
        try:
            self.adder_mw = float(tomllib.loads(pathlib.Path(limits).read_text())["power"]["macro_mw"][SRAM])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"the SRAM power in {limits} cannot be read ({error!r})")
        # Power, Liberty, activity
        self.rows = {row[0]: row for row in power_groups.read_instances(power / "instances.tsv")}
        libs, spef = read_power_tcl(power / "power.tcl")
        corners = {re.search(r"_(TT|SS|FF)_", pathlib.Path(lib).name)[1] for lib in libs
                   if re.search(r"_(TT|SS|FF)_", pathlib.Path(lib).name)}
        if len(corners) != 1:
            fail(f"{power / 'power.tcl'} reads Liberty files of corners {sorted(corners) or 'none'}, not one")
        self.corner = corners.pop()
        self.libs = libs
        self.cells, self.volts = read_liberty(libs, self.signoff)
        self.activity = read_activity(self.signoff / "activity" / "activity.tcl")
        self.port_loads = {}
        for load, port in re.findall(r"set_load -pin_load ([\d.eE+-]+) \[get_ports \{([^}]+)\}\]",
                                     (power / "ports.sdc").read_text()):
            self.port_loads[port] = float(load) * 1e3                  # pF (set_cmd_units in power.tcl) to fF
        # Netlist and DEF
        ports, instances = read_netlist(self.netlist_path)
        self.design = Design(ports, instances, self.cells)
        self.layout = read_def(self.def_path)
        names = set(instances)
        if names != set(self.rows):
            extra, missing = sorted(names - set(self.rows)), sorted(set(self.rows) - names)
            fail(f"the netlist and instances.tsv differ: {len(extra)} instances only in the netlist "
                 f"{extra[:2]}, {len(missing)} only in instances.tsv {missing[:2]}")
        if names != self.layout["components"]:
            extra = sorted(names ^ self.layout["components"])
            fail(f"the netlist and the DEF differ in {len(extra)} components, such as {extra[0]}")
        nets = self.design.signal_nets()
        routed = set(self.layout["lengths"]) - {"VDD", "VSS"}
        if nets - routed:
            fail(f"{len(nets - routed)} nets of the netlist have no section in the DEF's NETS, such as "
                 f"{sorted(nets - routed)[0]}")
        if routed - nets:
            fail(f"{len(routed - nets)} nets of the DEF are not in the netlist, such as {sorted(routed - nets)[0]}")
        digest = hashlib.sha256(self.def_path.read_bytes()).hexdigest()
        signed = [path for path, value in report.get("inputs", {}).items()
                  if path.endswith(".def") and value == digest]
        if not signed:
            fail(f"{self.def_path} is none of the DEF files that the run {self.signoff} read (sha256 {digest[:12]})")
        self.signed_def = signed[0]
        # Parasitics: the SPEF that power.tcl read, from this run's parasitics/ folder
        self.spef = self.signoff / "parasitics" / pathlib.Path(spef).name if spef else None
        if self.spef and self.spef.exists():
            self.caps = read_spef(self.spef)
            loaded = {net for net in nets if self.design.loads.get(net)}
            if loaded - set(self.caps):
                fail(f"{self.spef}: {len(loaded - set(self.caps))} loaded nets have no *D_NET section, such "
                     f"as {sorted(loaded - set(self.caps))[0]}")
            if set(self.caps) - nets:
                fail(f"{self.spef}: {len(set(self.caps) - nets)} *D_NET sections name nets that the netlist "
                     f"lacks, such as {sorted(set(self.caps) - nets)[0]}")
            self.cap_source = f"{self.spef.relative_to(self.signoff)} (the SPEF that power.tcl read)"
        else:
            try:
                per_um = self.report["figures"][f"wire_capacitance_{self.corner}_pf"] / \
                    self.report["figures"]["wire_length_um"] * 1e3
            except (KeyError, TypeError, ZeroDivisionError) as error:
                fail(f"no SPEF in {self.signoff / 'parasitics'} and report.json gives no wire capacitance and "
                     f"length to stand for it ({error!r})")
            self.caps = {net: self.layout["lengths"][net] * per_um * 1e-3 for net in nets}
            self.cap_source = (f"the DEF's routed length at {per_um:.4f} fF/um (report.json "
                               f"wire_capacitance_{self.corner}_pf over wire_length_um), as "
                               f"{spef or 'no SPEF'} is not in the run's parasitics/ folder")
            self.notes.append(f"Wire capacitance is estimated from the routed length: {self.cap_source}.")
        # Clock
        if "clk" not in self.activity:
            fail("activity.tcl has no activity for the clk port")
        self.clock_hz = self.activity["clk"][0] / 2
        period = self.report["figures"].get("period_clk_ns")
        if period and abs(self.clock_hz * period * 1e-9 - 1) > 0.01:
            fail(f"clk toggles at {self.clock_hz / 1e9:.4f} GHz in activity.tcl, not the 1/{period} ns of "
                 f"report.json")

    def rate(self, key):
        if key not in self.activity:
            fail(f"activity.tcl has no activity for {key}")
        return self.activity[key]

    def net_rate(self, net):
        """Transitions per second of a net, from its driver's output pin (or its input port)."""
        name, pin = self.design.driver.get(net, (None, None))
        if name is None:
            return None
        return self.rate(f"{name}.{pin}" if name else pin)

    def net_cap_ff(self, net):
        """Wire capacitance (fF) and pin capacitance of the loads (fF), with the output ports' loads."""
        if net not in self.caps:
            return None, self.design.pin_cap_ff(net)
        ports = sum(self.port_loads.get(pin, 0.0) for name, pin in self.design.loads.get(net, ()) if not name)
        return self.caps[net] * 1e3, self.design.pin_cap_ff(net) + ports

    def switching_w(self, net):
        wire, pins = self.net_cap_ff(net)
        rate = self.net_rate(net)
        if wire is None or rate is None:
            return None
        return 0.5 * (wire + pins) * 1e-15 * self.volts ** 2 * rate[0]


# ANALYSIS
def group_of(name, cell, tree):
    kind = kind_of(cell)
    if name.startswith("spare_"):
        return "spare cells"
    if kind == "fill":
        return "fill, taps and decap"
    if kind == "sram":
        return "SRAMs (view)"
    if kind == "flop":
        return "flip-flops"
    if kind == "icg":
        return "clock gates (ICG)"
    if name in tree:
        return "clock buffers"
    if kind == "buffer" and name.rpartition(".")[2].startswith("hold"):
        return "hold buffers"
    return "combinational cells"


def register_base(name):
    base = re.sub(r"(\[\d+\])+$", "", NAME_SUFFIX.sub("", name))
    return INDEX.sub("[*]", base)


class Budget:
    def __init__(self, run):
        self.run = run
        design = self.design = run.design
        self.trees = {port: trace_clock(design, port) for port in ("clk", "ring_clk")}
        self.tree = {}
        for port, unit in (("clk", CLOCK), ("ring_clk", RING_CLOCK)):
            for name in self.trees[port][0]:
                if kind_of(design.instances[name][0]) == "buffer":
                    self.tree[name] = unit
        traced = power_groups.clock_tree(run.netlist_path)
        if traced != set(self.tree):
            fail(f"the clock buffers traced from the clock ports ({len(self.tree)}) and back from the clock pins "
                 f"({len(traced)}) differ, such as {sorted(traced ^ set(self.tree))[0]}")
        clocked = set(self.trees["clk"][1]) | set(self.trees["ring_clk"][1])
        unclocked = [name for name, (cell, _) in design.instances.items()
                     if kind_of(cell) in ("flop", "sram") and name not in clocked and not name.startswith("spare_")]
        if unclocked:
            fail(f"{len(unclocked)} registers or SRAMs take no clock from clk or ring_clk, such as {unclocked[0]}")
        self.units, self.counts = assign_units(design, self.tree)
        self.groups = {name: group_of(name, cell, self.tree) for name, (cell, _) in design.instances.items()}
        self.mw = {name: [value * 1e3 for value in row[2:6]] for name, row in run.rows.items()}

    # GROUPS
    def group_table(self):
        sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
        for name, group in self.groups.items():
            sums[group][0] += 1
            for index, value in enumerate(self.mw[name]):
                sums[group][index + 1] += value
        srams = sums["SRAMs (view)"][0]
        sums["SRAMs (added)"] = [srams, 0.0, 0.0, 0.0, srams * self.run.adder_mw]
        return sums

    def reconcile(self, sums):
        """Fails unless the instance sum and its parts match report.json. Returns the lines that say so."""
        figures, run = self.run.figures, self.run
        instance = sum(values[4] for group, values in sums.items() if group != "SRAMs (added)")
        added = sums["SRAMs (added)"][4]
        lines = []

        def check(label, mine, key, reference=None):
            theirs = figures[key] if reference is None else reference
            off = abs(mine - theirs) / max(abs(theirs), 1e-9)
            if off > RECONCILE:
                fail(f"{label} does not reconcile: {mine:.4f} mW here, {theirs:.4f} mW from report.json "
                     f"{key}{' less the SRAM adder' if reference is not None else ''} ({off:.2%} apart, "
                     f"at most {RECONCILE:.1%})")
            lines.append((label, mine, key if reference is None else f"{key} - {sums['SRAMs (added)'][0]} x "
                          f"{run.adder_mw:g} mW", theirs, off))

        check("instance sum", instance, "power_mw", figures["power_mw"] - added)
        for index, key in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
            check(key.replace("_power_mw", " power of the instances"),
                  sum(values[index] for group, values in sums.items() if group != "SRAMs (added)"), key)
        spare = {"flop": 0.0, "other": 0.0}
        for name, group in self.groups.items():
            if group == "spare cells":
                spare["flop" if kind_of(self.design.instances[name][0]) == "flop" else "other"] += self.mw[name][3]
        check("clock buffers and clock gates", sums["clock buffers"][4] + sums["clock gates (ICG)"][4],
              "clock_power_mw")
        check("flip-flops (spare flip-flops with them)", sums["flip-flops"][4] + spare["flop"],
              "sequential_power_mw")
        check("combinational cells and hold buffers (and spare logic)",
              sums["combinational cells"][4] + sums["hold buffers"][4] + spare["other"], "combinational_power_mw")
        check("SRAMs, view and added", sums["SRAMs (view)"][4] + added, "macro_power_mw")
        return lines

    # UNITS
    def unit_table(self):
        table = {unit: collections.defaultdict(float) for unit in UNITS}
        cells = collections.Counter()
        for name, (unit, _) in self.units.items():
            group = self.groups[name]
            values = self.mw[name]
            table[unit][group] += values[3]
            table[unit]["dynamic"] += values[0] + values[1]
            table[unit]["leakage"] += values[2]
            table[unit]["total"] += values[3]
            cells[unit] += 1
        return table, cells

    def lane_table(self):
        lanes = collections.defaultdict(float)
        for name, (unit, lane) in self.units.items():
            if lane is not None:
                lanes[unit, lane] += self.mw[name][3]
        return lanes

    # CLOCK TREES
    def clock_levels(self, port):
        levels, sinks, parent = self.trees[port]
        design, run = self.design, self.run
        rows = collections.defaultdict(lambda: {"buffers": collections.Counter(), "gates": 0, "nets": 0,
                                                "wire_ff": 0.0, "buffer_mw": 0.0, "gate_mw": 0.0,
                                                "sinks": 0, "missing": 0})
        nets_at = {0: [port]}
        for name, level in levels.items():
            cell = design.instances[name][0]
            row = rows[level]
            if kind_of(cell) == "icg":
                row["gates"] += 1
                row["gate_mw"] += self.mw[name][3]
            else:
                row["buffers"][cell] += 1
                row["buffer_mw"] += self.mw[name][3]
            nets_at.setdefault(level, []).extend(design.outputs[name])
        for name, level in sinks.items():
            rows[level]["sinks"] += 1
        for level, nets in nets_at.items():
            for net in nets:
                wire, _ = run.net_cap_ff(net)
                rows[level]["nets"] += 1
                if wire is None:
                    fail(f"the clock net {net} has no capacitance in {run.cap_source}")
                rows[level]["wire_ff"] += wire
        depth = collections.Counter(level for name, level in sinks.items()
                                    if kind_of(design.instances[name][0]) == "flop")
        sram_depth = collections.Counter(level for name, level in sinks.items()
                                         if kind_of(design.instances[name][0]) == "sram")
        port_mw = run.switching_w(port)
        return dict(sorted(rows.items())), depth, sram_depth, port_mw

    def sink_unit(self, name):
        return self.units[name][0]

    def clock_by_unit(self, port):
        """Each clock buffer's power split over the units of the clock pins below it (an ICG's pin counts for
        the gate's unit and ends the walk); leaf buffers, which drive clock pins themselves, apart."""
        levels, sinks, parent = self.trees[port]
        design = self.design
        below = {name: collections.Counter() for name in levels}
        for name in list(sinks) + [gate for gate in levels if kind_of(design.instances[gate][0]) == "icg"]:
            unit = self.sink_unit(name)
            node = parent.get(name)
            while node:
                if kind_of(design.instances[node][0]) == "icg":
                    break
                below[node][unit] += 1
                node = parent.get(node)
        leaf, upper, pins = collections.defaultdict(float), collections.defaultdict(float), collections.Counter()
        leaves = collections.Counter()
        for name in list(sinks) + [gate for gate in levels if kind_of(design.instances[gate][0]) == "icg"]:
            pins[self.sink_unit(name)] += 1
        for name, units in below.items():
            if kind_of(design.instances[name][0]) == "icg" or not units:
                continue
            direct = any(load in sinks or (load in levels and kind_of(design.instances[load][0]) == "icg")
                         for net in design.outputs[name] for load, _ in design.loads.get(net, ()))
            total = sum(units.values())
            for unit, count in units.items():
                (leaf if direct else upper)[unit] += self.mw[name][3] * count / total
            if direct:
                for unit in units:
                    leaves[unit] += 1
        return leaf, upper, pins, leaves

    # CLOCK GATES
    def gates(self):
        design, run = self.design, self.run
        levels, sinks, parent = self.trees["clk"]
        ring_levels, ring_sinks, ring_parent = self.trees["ring_clk"]
        parents = {**parent, **ring_parent}
        gates = [name for name, (cell, _) in design.instances.items() if kind_of(cell) == "icg"]
        behind, buffers = collections.defaultdict(list), collections.defaultdict(list)

        def gate_above(name):
            node = parents.get(name)
            while node and kind_of(design.instances[node][0]) != "icg":
                node = parents.get(node)
            return node

        for name in list(sinks) + list(ring_sinks):
            gate = gate_above(name)
            if gate and kind_of(design.instances[name][0]) == "flop":
                behind[gate].append(name)
        for name in self.tree:
            gate = gate_above(name)
            if gate:
                buffers[gate].append(name)
        rows = []
        for gate in gates:
            closed_rate = run.rate(f"{gate}.CLK")[0]
            opened = run.rate(f"{gate}.GCLK")[0] / closed_rate if closed_rate else None
            if opened is None:
                fail(f"the clock pin of {gate} never toggles in activity.tcl")
            busiest, busiest_name = None, None
            for flop in behind[gate]:
                for net in design.outputs[flop]:
                    pin = design.driver[net][1]
                    value = run.rate(f"{flop}.{pin}")[0] / run.clock_hz
                    if busiest is None or value > busiest:
                        busiest, busiest_name = value, flop
            clocked = self.mw[gate][3] + sum(self.mw[name][3] for name in buffers[gate]) + \
                sum(self.mw[flop][0] for flop in behind[gate])
            if opened == 0:
                idle = 0.0                                 # never open: nothing is clocked in vain
            else:
                idle = clocked * max(0.0, opened - busiest) / opened if busiest is not None else None
            rows.append({"gate": gate, "unit": self.units[gate][0], "lane": self.units[gate][1],
                         "flops": len(behind[gate]), "open": opened, "busiest": busiest,
                         "busiest_name": busiest_name, "clocked_mw": clocked, "idle_mw": idle,
                         "buffers": len(buffers[gate])})
        rows.sort(key=lambda row: (-(row["idle_mw"] or 0.0), row["gate"]))
        ungated = collections.Counter(self.units[name][0] for name in list(sinks) + list(ring_sinks)
                                      if kind_of(design.instances[name][0]) == "flop" and not gate_above(name))
        return rows, ungated

    # REGISTERS
    def registers(self):
        table = collections.defaultdict(lambda: [0, 0.0, set()])
        for name, (cell, _) in self.design.instances.items():
            if self.groups[name] != "flip-flops":
                continue
            unit, lane = self.units[name]
            entry = table[unit, register_base(name)]
            entry[0] += 1
            entry[1] += self.mw[name][3]
            if lane is not None:
                entry[2].add(lane)
        return table

    # NETS
    def net_row(self, net):
        run, design = self.run, self.design
        wire, pins = run.net_cap_ff(net)
        rate = run.net_rate(net)
        name, pin = design.driver.get(net, (None, None))
        loads = design.loads.get(net, [])
        load_units = collections.Counter(self.units[load][0] if load else f"port {pin_}" for load, pin_ in loads)
        return {"net": net, "length": run.layout["lengths"][net], "wire_ff": wire, "pin_ff": pins,
                "driver": (f"{name}/{pin} ({design.instances[name][0]})" if name else f"port {pin}")
                if name is not None else "none", "unit": self.units[name][0] if name else "input port",
                "loads": loads, "load_units": load_units, "rate": rate,
                "power_uw": run.switching_w(net) * 1e6 if run.switching_w(net) is not None else None,
                "wire_uw": 0.5 * wire * 1e-15 * run.volts ** 2 * rate[0] * 1e6
                if wire is not None and rate is not None else None}

    def longest_nets(self, count=25):
        layout = self.run.layout
        signal = [net for net, use in layout["uses"].items() if use == "SIGNAL" and net in self.design.driver]
        return [self.net_row(net) for net in sorted(signal, key=lambda net: (-layout["lengths"][net], net))[:count]]

    def through(self, name):
        """A cell that a hop passes: logic or a buffer off the clock trees, and none of the level-3 lanes' own."""
        return name and name not in self.tree and kind_of(self.design.instances[name][0]) in ("logic", "buffer") \
            and not name.startswith("spare_") and self.units[name][0] != L3

    def hop_nets(self, sources, sinks):
        """Nets on the paths through combinational cells and buffers from the source instances (or input
        ports) to the data pins of the sink instances (or output ports); scan inputs and scan enables are no
        sink. A hop into or out of the level-3
        lanes ends at their first cell, register or logic, so the lanes' own nets stay out."""
        design = self.design
        forward, stack = set(), []
        for source in sources:
            stack += [source] if source in design.ports else design.outputs.get(source, [])
        while stack:
            net = stack.pop()
            if net in forward:
                continue
            forward.add(net)
            for load, _ in design.loads.get(net, ()):
                if self.through(load):
                    stack += design.outputs[load]
        backward, stack = set(), []
        for sink in sinks:
            if sink in design.ports:
                stack.append(sink)
            else:
                stack += [net for pin, net in design.instances[sink][1].items()   # functional pins only
                          if pin not in ("CLK", "clk", "SI", "SE") and net not in design.outputs[sink]]
        while stack:
            net = stack.pop()
            if net in backward:
                continue
            backward.add(net)
            name = design.driver.get(net, ("", ""))[0]
            if self.through(name):
                stack += [other for pin, other in design.instances[name][1].items()
                          if other not in design.outputs[name]]
        return forward & backward

    def level3_hops(self):
        design = self.design
        east = self.east_pins()
        names = [name for name, (cell, _) in design.instances.items() if kind_of(cell) in ("flop", "sram")]

        def matching(pattern):
            return [name for name in names if re.match(pattern, name)]

        lanes3 = [name for name, (unit, _) in self.units.items() if unit == L3]     # registers and logic
        sram2 = matching(r"u_stage2\.u_ram_(hi|lo)\.u_macro$")
        ports = lambda pattern: [port for port in east if re.match(pattern, port)]  # noqa: E731
        hops = [
            ("stage-2 pair", "stage-2 SRAM pair (and u_stage2.shared_out) to transport registers",
             sram2 + matching(r"u_stage2\.shared_out"), matching(r"transport_")),
            ("stage-2 pair", "transport registers to stage2_sample and stage2_level1_bits",
             matching(r"transport_"), matching(r"stage2_(sample|level1_bits)")),
            ("stage-2 pair", "stage2_sample and stage2_level1_bits to level-3 lanes",
             matching(r"stage2_(sample|level1_bits)"), lanes3),
            ("east pins", "dec2_bits pins to decision2_port", ports(r"dec2_bits"), matching(r"decision2_port")),
            ("east pins", "decision2_port to level-3 lanes", matching(r"decision2_port"), lanes3),
            ("east pins", "level-3 lanes to level3_repeat", lanes3, matching(r"level3_repeat")),
            ("east pins", "level3_repeat to level3_east", matching(r"level3_repeat"), matching(r"level3_east")),
            ("east pins", "level3_east to llr3_data", matching(r"level3_east"), matching(r"llr3_data")),
            ("east pins", "llr3_data registers to llr3_data pins", matching(r"llr3_data"), ports(r"llr3_data")),
            ("east pins", "level-2 lanes to llr2_data", [name for name, (unit, _) in self.units.items() if unit == L2],
             matching(r"llr2_data")),
            ("east pins", "llr2_data registers to llr2_data pins", matching(r"llr2_data"), ports(r"llr2_data")),
            ("east pins", "controller to llr2/llr3 valid and fs pins", matching(r"u_ctrl\."),
             ports(r"llr[23]_(valid|fs)")),
        ]
        result = []
        for side, label, sources, sinks in hops:
            if not sources or not sinks:
                fail(f"the level-3 path '{label}' finds no {'source' if not sources else 'sink'} in the netlist")
            nets = self.hop_nets(sources, sinks)
            if not nets:
                fail(f"the level-3 path '{label}' has no net")
            result.append((side, label, [self.net_row(net) for net in sorted(nets)]))
        return result, east

    def east_pins(self):
        layout = self.run.layout
        east = sorted(pin for pin, (x, y) in layout["pins"].items()
                      if abs(x - layout["east"]) < 1.0 and pin in self.design.ports)
        if not east:
            fail(f"{self.run.def_path} has no pin on the east edge")
        named = {port for port in self.design.ports if EAST_PINS.match(port)}
        if named != set(east) and not hasattr(self, "_east_noted"):
            self._east_noted = True
            self.run.notes.append(f"The DEF's east edge holds {len(set(east) - named)} pins beyond llr2_*, "
                                  f"llr3_* and dec2_bits, and lacks {len(named - set(east))} of those.")
        return east


# REPORT
def literal(text):
    return f"``{text}``" if text else ""


def number(value, digits=3, missing="n/a"):
    return missing if value is None else f"{value:.{digits}f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def units_summary(counter, limit=3):
    parts = [f"{count} {unit}" for unit, count in counter.most_common(limit)]
    if len(counter) > limit:
        parts.append(f"{sum(counter.values()) - sum(c for _, c in counter.most_common(limit))} other")
    return ", ".join(parts)


def write_report(budget, out_path, argv):
    run = budget.run
    lines, summary = [], []
    sums = budget.group_table()
    reconciled = budget.reconcile(sums)
    hops, east = budget.level3_hops()             # first, as it may add a note for the header
    logic = sum(sums[group][4] for group in LOGIC_GROUPS)
    instance_total = sum(values[4] for group, values in sums.items() if group != "SRAMs (added)")
    lines += [f".. Generated by scripts/power_budget.py; do not edit. Command: {' '.join(argv)}", ""]
    lines += heading(f"Power budget of {run.name}", "=")
    lines += [f"Generated by ``scripts/power_budget.py`` from the sign-off run folder {literal(str(run.signoff))} "
              f"and the netlist {literal(str(run.netlist_path))}, with the DEF {literal(str(run.def_path))} "
              f"(the run's input {literal(run.signed_def)} by its sha256).", ""]
    lines += [f"- Power: {run.conditions}, activity counted {run.window} "
              f"(report.json, power check); instances from ``power/instances.tsv``.",
              f"- Supply {run.volts:g} V: the nom_voltage of the {len(run.libs)} Liberty files that "
              f"``power/power.tcl`` read (the standard-cell files all of corner {run.corner} by their names).",
              f"- Clock: ``clk`` toggles {run.activity['clk'][0]:.6g} times per second in "
              f"``activity/activity.tcl``, so {run.clock_hz / 1e9:.4f} GHz.",
              f"- Wire capacitance: {run.cap_source}.",
              f"- Sign-off adds {run.adder_mw:g} mW for each of the {sums['SRAMs (added)'][0]} {SRAM} SRAMs on top "
              f"of the SRAM view's own power (``power.macro_mw`` in the limits file); the logic is everything "
              f"but the SRAMs.", ""]
    lines += [f"- Note: {note}" for note in run.notes] + ([""] if run.notes else [])

    # 1 GROUPS
    lines += heading("1. Power by group", "-")
    rows = []
    for group in GROUPS:
        count, internal, switching, leakage, total = sums[group]
        dynamic = internal + switching if group != "SRAMs (added)" else None
        share = f"{total / logic:.1%}" if group in LOGIC_GROUPS else ""
        rows.append([group, count, number(internal if dynamic is not None else None, 3, ""),
                     number(switching if dynamic is not None else None, 3, ""), number(dynamic, 3, ""),
                     number(leakage if dynamic is not None else None, 3, ""), number(total), share])
    logic_row = [sum(sums[g][i] for g in LOGIC_GROUPS) for i in range(5)]
    rows.append(["**logic** (all but the SRAMs)", logic_row[0], number(logic_row[1]), number(logic_row[2]),
                 number(logic_row[1] + logic_row[2]), number(logic_row[3]), f"**{logic:.3f}**", "100%"])
    rows.append(["instance sum", sum(sums[g][0] for g in GROUPS if g != "SRAMs (added)"),
                 number(sum(sums[g][1] for g in GROUPS)), number(sum(sums[g][2] for g in GROUPS)),
                 number(sum(sums[g][1] + sums[g][2] for g in GROUPS)), number(sum(sums[g][3] for g in GROUPS)),
                 number(instance_total), ""])
    rows.append(["**sign-off power** (instance sum and SRAMs added)", "", "", "", "", "",
                 f"**{instance_total + sums['SRAMs (added)'][4]:.3f}**", ""])
    lines += list_table("Power by cell group, mW (dynamic is internal and switching)",
                        ["group", "cells", "internal", "switching", "dynamic", "leakage", "total", "share of logic"],
                        rows)
    lines += ["Groups: flip-flops are the registers' cells (spare flip-flops apart); clock buffers are the "
              "buffers and inverters traced from ``clk`` and ``ring_clk`` to the clock pins; clock gates are the "
              "ICG cells; hold buffers are buffers named ``hold*``; combinational cells are all other logic, "
              "repair, port and tie buffers included; spare cells are those named ``spare_*``.", ""]
    lines += list_table("Reconciliation with report.json (each within 0.1%, or the script fails)",
                        ["figure", "here (mW)", "report.json", "there (mW)", "apart"],
                        [[label, number(mine, 4), literal(key), number(theirs, 4), f"{off:.4%}"]
                         for label, mine, key, theirs, off in reconciled])
    summary.append(f"logic {logic:.2f} mW, sign-off total {instance_total + sums['SRAMs (added)'][4]:.2f} mW; "
                   + ", ".join(f"{group} {sums[group][4]:.2f}" for group in LOGIC_GROUPS))

    # 2 UNITS
    lines += heading("2. Power by unit", "-")
    table, cells = budget.unit_table()
    rows = []
    for unit in UNITS:
        values = table[unit]
        share = f"{values['total'] / logic:.1%}" if unit in LOGIC_UNITS else ""
        rows.append([unit, cells[unit], number(values["flip-flops"]), number(values["clock buffers"]),
                     number(values["clock gates (ICG)"]), number(values["combinational cells"]),
                     number(values["hold buffers"]), number(values["dynamic"]), number(values["leakage"]),
                     number(values["total"]), share])
    unit_logic = sum(table[unit]["total"] for unit in LOGIC_UNITS)
    if abs(unit_logic - logic) > 1e-9 * max(1.0, logic):
        fail(f"the units' logic ({unit_logic:.4f} mW) is not the groups' ({logic:.4f} mW)")
    rows.append(["**logic** (units above the SRAMs)", sum(cells[unit] for unit in LOGIC_UNITS),
                 *[number(sum(table[unit][key] for unit in LOGIC_UNITS)) for key in
                   ("flip-flops", "clock buffers", "clock gates (ICG)", "combinational cells", "hold buffers",
                    "dynamic", "leakage")], f"**{unit_logic:.3f}**", "100%"])
    lines += list_table("Power by unit and group, mW (the SRAM rows are the views' power, without the adder)",
                        ["unit", "cells", "flip-flops", "clock buffers", "clock gates", "combinational", "hold",
                         "dynamic", "leakage", "total", "share of logic"], rows)
    walked = collections.Counter(budget.units[name][0] for name in budget.counts)
    fed = sum(1 for tally in budget.counts.values() if "fed by" in tally)
    split = sum(1 for tally in budget.counts.values() if "fed by" not in tally and len(tally) > 1)
    lines += ["Units by name: registers, clock gates, SRAMs and tie cells keep their hierarchy in the flat "
              "netlist (``g_lane[k].u_levelN.``, ``u_bias.``, ``u_stage1.``, ``u_stage2.``, ``u_ctrl.``, "
              "``u_ring.``, ``u_handshake.``); every ``u_*_sync.`` synchronizer goes to the ring and crossings "
              "with the reset synchronizers; top-level registers and gates (``sample_port``, ``level1_repeat``, "
              "``llr1_data``, ``stage1_sample``, ``carry_sample``, ``decision1_port``, ``transport_sample``, "
              "``stage2_sample``, ``level3_repeat``, ``llr3_data`` and the like) are the port and transport "
              "registers; the buffers of the traced clock trees are the clock tree.", "",
              f"Rule for the {len(budget.counts)} cells with generated names (combinational, hold, repair, port "
              "and tie buffers): walk forward from the cell's output through combinational cells and buffers to "
              "the endpoints it reaches (data and scan pins of registers, enable pins of clock gates, SRAM pins, "
              "which count for their stage's logic, and output ports: ``llrN_data`` for the port registers, "
              "``llrN_valid`` and ``llrN_fs`` for the controller, ``ring_out`` for the ring), and give the cell "
              "to the unit that holds most of those endpoints (ties to the unit listed first above); within the "
              "lanes, to the lane that holds most of them. "
              f"{split} of them reach endpoints of more than one unit. {fed} reach no endpoint (a dangling "
              "output or only ``scan_out``) and go to the unit of most of the cells that drive their inputs.", "",
              "Generated cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in
                                                     sorted(walked.items(), key=lambda item: -item[1])) + ".", ""]
    lanes = budget.lane_table()
    rows = []
    for lane in range(LANES):
        values = [lanes[LANE_UNITS[level], lane] for level in (1, 2, 3)]
        rows.append([f"lane {lane}", *[number(value) for value in values], number(sum(values))])
    rows.append(["all lanes", *[number(sum(lanes[LANE_UNITS[level], lane] for lane in range(LANES)))
                                for level in (1, 2, 3)], number(sum(lanes.values()))])
    lines += list_table("Lanes' power by level and lane, mW", ["lane", "level 1", "level 2", "level 3", "total"],
                        rows)
    summary.append("units: " + ", ".join(f"{unit} {table[unit]['total']:.2f}" for unit in LOGIC_UNITS))

    # 3 CLOCK TREE
    lines += heading("3. Clock tree", "-")
    clock_summary = []
    for port in ("clk", "ring_clk"):
        rows_by_level, depth, sram_depth, port_w = budget.clock_levels(port)
        rows = []
        for level, row in rows_by_level.items():
            types = ", ".join(f"{count} {cell.replace('_ASAP7_75t', '')}" for cell, count in
                              sorted(row["buffers"].items(), key=lambda item: -item[1]))
            power = row["buffer_mw"] + row["gate_mw"]
            if level == 0:
                types = f"the ``{port}`` port"
                power_text = f"{number(port_w * 1e3 if port_w is not None else None)} (net, outside the sum)"
            else:
                power_text = number(power)
            rows.append([level, sum(row["buffers"].values()), types, row["gates"], row["nets"],
                         number(row["wire_ff"], 1), number(row["buffer_mw"]), number(row["gate_mw"]), power_text,
                         row["sinks"]])
        total = sum(row["buffer_mw"] + row["gate_mw"] for row in rows_by_level.values())
        rows.append(["all", sum(sum(row["buffers"].values()) for row in rows_by_level.values()), "",
                     sum(row["gates"] for row in rows_by_level.values()),
                     sum(row["nets"] for row in rows_by_level.values()),
                     number(sum(row["wire_ff"] for row in rows_by_level.values()), 1),
                     number(sum(row["buffer_mw"] for row in rows_by_level.values())),
                     number(sum(row["gate_mw"] for row in rows_by_level.values())), number(total),
                     sum(row["sinks"] for row in rows_by_level.values())])
        lines += list_table(f"The {port} tree by level from the port (level n: the cells n stages from the "
                            f"port and the nets they drive); power in mW, wire capacitance in fF",
                            ["level", "buffers", "cell types", "clock gates", "nets", "wire C (fF)",
                             "buffers (mW)", "gates (mW)", "power (mW)", "clock pins driven"], rows)
        depths = ", ".join(f"{count} at {level}" for level, count in sorted(depth.items()))
        srams = ", ".join(f"{count} at {level}" for level, count in sorted(sram_depth.items()))
        lines += [f"Insertion depth of ``{port}`` (buffers and gates between the port and the clock pin): "
                  f"flip-flops {depths}" + (f"; SRAM clock pins {srams}" if srams else "") +
                  f"; at most {max(depth)} levels.", ""]
        clock_summary.append((port, rows_by_level, depth, total))
    leaf, upper, pins, leaves = collections.Counter(), collections.Counter(), collections.Counter(), \
        collections.Counter()
    for port in ("clk", "ring_clk"):
        a, b, c, d = budget.clock_by_unit(port)
        leaf.update(a), upper.update(b), pins.update(c), leaves.update(d)
    rows = [[unit, pins[unit], leaves[unit], number(leaf[unit]), number(upper[unit]),
             number(leaf[unit] + upper[unit])] for unit in UNITS if pins[unit] or leaf[unit] or upper[unit]]
    rows.append(["all", sum(pins.values()), "", number(sum(leaf.values())), number(sum(upper.values())),
                 number(sum(leaf.values()) + sum(upper.values()))])
    lines += list_table("Clock buffers' power by the unit of the clock pins they drive, mW (both trees)",
                        ["unit", "clock pins (flip-flops, gates, SRAMs)", "leaf buffers serving it",
                         "leaf buffers (mW)", "upper buffers (mW)", "clock tree for it (mW)"], rows)
    lines += ["A leaf buffer drives clock pins itself; its power is split over the units of those pins by their "
              "count. An upper buffer's power is split the same way over the clock pins below it, a clock gate's "
              "pin ending the walk (the gate's unit). The gates' own power stays with their units in section 2.",
              ""]
    summary.append("clk tree by level (mW): " + ", ".join(
        f"L{level} {row['buffer_mw'] + row['gate_mw']:.3f}" for level, row in clock_summary[0][1].items()
        if level) + f"; insertion depth {dict(sorted(clock_summary[0][2].items()))}")

    # 4 CLOCK GATES
    lines += heading("4. Clock gates", "-")
    gates, ungated = budget.gates()
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for row in gates:
        entry = by_unit[row["unit"]]
        entry[0] += 1
        entry[1] += row["flops"]
        entry[2] += row["open"] * row["flops"]
        entry[3] += row["clocked_mw"]
        entry[4] += row["idle_mw"] or 0.0
    rows = []
    for unit in UNITS:
        if unit in by_unit or ungated.get(unit):
            count, flops, weighted, clocked, idle = by_unit.get(unit, [0, 0, 0.0, 0.0, 0.0])
            rows.append([unit, count, flops, f"{weighted / flops:.1%}" if flops else "", ungated.get(unit, 0),
                         number(clocked), number(idle)])
    lines += list_table("Clock gates by unit: flip-flop-weighted open share", [
        "unit", "gates", "flip-flops behind them", "open share (flip-flop weighted)", "flip-flops on no gate",
        "clocked power behind the gates (mW)", "idle-open bound (mW)"], rows)
    valid_lines = []
    for level in (1, 2, 3):
        unit = LANE_UNITS[level]
        count, flops, weighted, clocked, idle = by_unit[unit]
        valid = run.rate(f"llr{level}_valid")[1]
        opened = weighted / flops
        waste = clocked * max(0.0, opened - valid) / opened
        valid_lines.append(f"- {unit}: open in {opened:.1%} of the cycles (flip-flop weighted, {flops} flip-flops "
                           f"behind {count} gates), while ``llr{level}_valid`` is high in {valid:.1%} of the window; "
                           f"at least {max(0.0, opened - valid):.1%} of the cycles clock the lanes with no valid "
                           f"data, about {waste:.3f} mW of the {clocked:.3f} mW clocked behind their gates.")
        summary.append(f"{unit}: open share {opened:.1%} (valid {valid:.1%}), ~{waste:.3f} mW clocked without data")
    lines += ["Each level's lanes against the share of the window in which their output is valid:", ""] + \
        valid_lines + [""]
    idle_gates = [row for row in gates if row["open"] >= 0.5 and row["busiest"] is not None and
                  row["busiest"] < 0.05]
    lines += [f"Gates open in at least half the cycles whose busiest flip-flop changes in under 5% of them "
              f"({len(idle_gates)}): " + ", ".join(
                  f"{literal(row['gate'])} ({row['flops']} flip-flops, open {row['open']:.1%}, busiest "
                  f"{row['busiest']:.2%})" for row in idle_gates) + ".", ""]
    summary.append("open while their registers hold: " + ", ".join(
        f"{row['gate']} ({row['flops']} ff, open {row['open']:.0%}, busiest {row['busiest']:.2%})"
        for row in idle_gates))
    lines += ["Open share: the gate's ``GCLK`` transitions over its ``CLK`` pin's (activity.tcl). Busiest: the "
              "largest ``Q``/``QN`` transition rate of the flip-flops behind the gate over the clock frequency, "
              "the share of cycles in which that flip-flop changes. Clocked power: the gate, the clock buffers "
              "after it and the internal power of its flip-flops. The idle-open bound is the clocked power "
              "times (open - busiest) / open: at most that share of the open cycles can leave every flip-flop "
              "behind the gate as it was, so it bounds the power clocked into holding registers from above. "
              "Sorted by that bound.", ""]
    rows = [[literal(row["gate"]), row["unit"] + (f", lane {row['lane']}" if row["lane"] is not None else ""),
             row["flops"], row["buffers"], f"{row['open']:.1%}",
             "n/a" if row["busiest"] is None else f"{row['busiest']:.2%}", number(row["clocked_mw"]),
             number(row["idle_mw"])] for row in gates]
    lines += list_table("Each clock gate, by its idle-open bound", [
        "gate", "unit", "flip-flops", "clock buffers after it", "open share", "busiest flip-flop's change rate",
        "clocked power (mW)", "idle-open bound (mW)"], rows)

    # 5 REGISTERS
    lines += heading("5. Flip-flops by unit and register", "-")
    registers = budget.registers()
    rows = []
    for unit in UNITS:
        entries = sorted(((base, value) for (u, base), value in registers.items() if u == unit),
                         key=lambda item: (-item[1][1], item[0]))
        if not entries:
            continue
        bits = sum(value[0] for _, value in entries)
        power = sum(value[1] for _, value in entries)
        rows.append([f"**{unit}**", f"**{bits}**", "", f"**{power:.3f}**", f"{power / bits * 1e3:.2f}"])
        for base, (count, mw, lanes_seen) in entries:
            per_lane = f"{count // len(lanes_seen)} x {len(lanes_seen)} lanes" if lanes_seen else ""
            rows.append([literal(base), count, per_lane, number(mw), f"{mw / count * 1e3:.2f}"])
    lines += ["Register bits grouped by base name: the cell suffix (``$_DFF_P_`` and the like) and the bit "
              "indices at the end stripped, other indices shown as ``[*]``.", ""]
    lines += list_table("Flip-flops by unit and register (pipeline cut)", [
        "unit / register", "bits", "per lane", "power (mW)", "per bit (uW)"], rows)

    # 6 NETS
    lines += heading("6. Switching power of the longest nets", "-")
    volts = run.volts

    def net_rows(entries):
        result = []
        for row in entries:
            rate = row["rate"]
            loads = len(row["loads"])
            result.append([literal(row["net"]), number(row["length"], 1), number(row["wire_ff"], 2),
                           number(row["pin_ff"], 2), literal(row["driver"]), row["unit"],
                           f"{loads}: {units_summary(row['load_units'], 2)}",
                           "n/a" if rate is None else f"{rate[0] / run.clock_hz:.4f} / {rate[1]:.3f}",
                           number(row["power_uw"], 3), number(row["wire_uw"], 3)])
        return result

    header = ["net", "length (um)", "wire C (fF)", "pin C (fF)", "driver", "driver's unit", "loads",
              "toggles per cycle / duty", "switching (uW)", "of it, wire (uW)"]
    longest = budget.longest_nets()
    lines += [f"Switching power is 0.5 C V^2 times the net's transition rate, with V = {volts:g} V, C the wire "
              "capacitance and the load pins' (Liberty, and the output ports' ``set_load``), and the rate of "
              "the driver's output pin in activity.tcl; it is the switching power that sign-off gives the "
              "driver. Nets of the clock trees (``USE CLOCK``) are in section 3.", ""]
    lines += list_table("The 25 longest signal nets by routed length (DEF)", header, net_rows(longest))
    rows = []
    side_totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    picked = []
    for side, label, entries in hops:
        length = sum(row["length"] for row in entries)
        wire = sum(row["wire_ff"] or 0.0 for row in entries)
        pins_ff = sum(row["pin_ff"] for row in entries)
        power = sum(row["power_uw"] for row in entries if row["power_uw"] is not None)
        longest_hop = max(entries, key=lambda row: row["length"])
        rows.append([side, label, len(entries), number(length, 1), number(wire, 1), number(pins_ff, 1),
                     number(power, 2), f"{literal(longest_hop['net'])} {longest_hop['length']:.1f} um"])
        for index, value in enumerate((len(entries), length, wire, power, pins_ff)):
            side_totals[side][index] += value
        picked += entries
    for side, values in side_totals.items():
        rows.append([f"**{side}**", "total", values[0], number(values[1], 1), number(values[2], 1),
                     number(values[4], 1), number(values[3], 2), ""])
    all_power = sum(row["power_uw"] or 0.0 for row in picked)
    rows.append(["**both**", "total", len(picked), number(sum(row["length"] for row in picked), 1),
                 number(sum(row["wire_ff"] or 0.0 for row in picked), 1),
                 number(sum(row["pin_ff"] for row in picked), 1), f"**{all_power:.2f}**", ""])
    lines += [f"The level-3 lanes stand in the south-west, away from the stage-2 SRAM pair that feeds them and "
              f"from their pins on the east edge. The east edge (x = {run.layout['east']:.3f} um in the DEF) holds "
              f"{len(east)} pins: " + ", ".join(sorted({re.sub(r'\[\d+\]$', '', pin) for pin in east})) + ". The "
              "nets picked out are those on the paths, through combinational cells and buffers, of each hop "
              "below.", ""]
    lines += list_table("Nets of the level-3 lanes to the stage-2 pair and to the east-edge pins", [
        "side", "hop", "nets", "length (um)", "wire C (fF)", "pin C (fF)", "switching (uW)", "longest net"], rows)
    lines += list_table("The 25 longest of these nets", header,
                        net_rows(sorted(picked, key=lambda row: (-row["length"], row["net"]))[:25]))
    summary.append(f"level-3 long nets: {len(picked)} nets, {sum(r['length'] for r in picked):.0f} um, "
                   f"{all_power:.1f} uW switching")
    pathlib.Path(out_path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(out_path).write_text("\n".join(lines).rstrip() + "\n")
    return summary


# SELFTEST
def damaged_copy(args, folder, damage):
    """A copy of the run and the layout in folder: links to the inputs, a real copy of the one damaged."""
    run, signed = folder / "run", folder / "signed"
    source_run = pathlib.Path(args.signoff)
    spef = pathlib.Path(read_power_tcl(source_run / "power" / "power.tcl")[1]).name
    files = {run / "report.json": source_run / "report.json",
             run / "power" / "instances.tsv": source_run / "power" / "instances.tsv",
             run / "power" / "power.tcl": source_run / "power" / "power.tcl",
             run / "power" / "ports.sdc": source_run / "power" / "ports.sdc",
             run / "activity" / "activity.tcl": source_run / "activity" / "activity.tcl",
             run / "parasitics" / spef: source_run / "parasitics" / spef,
             signed / "mld_slice.v": pathlib.Path(args.netlist),
             signed / "mld_slice.def": pathlib.Path(args.def_path)}
    for lib in (source_run / "power").glob("*.lib"):
        files[run / "power" / lib.name] = lib
    for target, source in files.items():
        target.parent.mkdir(parents=True, exist_ok=True)
        os.symlink(source.resolve(), target)
    if damage:
        damage(files, run, signed, spef)
    return run, signed


def rewrite(path, change):
    text = path.read_text()
    path.unlink()
    new = change(text)
    if new == text:
        raise RuntimeError(f"the damage left {path} as it was")
    path.write_text(new)


def selftest(args):
    def bad_line(files, run, signed, spef):
        rewrite(run / "power" / "instances.tsv",
                lambda text: re.sub(r"(\n[^\t\n]+\tINVx1_ASAP7_75t_L\t)[^\t]+", r"\1zero", text, count=1))

    def bad_activity_line(files, run, signed, spef):
        rewrite(run / "activity" / "activity.tcl",
                lambda text: re.sub(r'(\nset "::so::activity\([^)]*\.Y\)" \{)\S+', r"\1fast", text, count=1))

    def unreconciled(files, run, signed, spef):
        # One flip-flop 0.1 mW busier, its row still the sum of its parts: the sum is 0.27% over.
        def change(text):
            match = re.search(r"\n([^\t\n]*\$_DFF_P_)\t(\S+)\t(\S+)\t(\S+)\t(\S+)\t(\S+)", text)
            internal, total = float(match[3]) + 1e-4, float(match[6]) + 1e-4
            row = f"\n{match[1]}\t{match[2]}\t{internal!r}\t{match[4]}\t{match[5]}\t{total!r}"
            return text[:match.start()] + row + text[match.end():]
        rewrite(run / "power" / "instances.tsv", change)

    def report_off(files, run, signed, spef):
        def change(text):
            report = json.loads(text)
            report["figures"]["power_mw"] += 0.1
            return json.dumps(report)
        rewrite(run / "report.json", change)

    def gate_clock(files, run, signed, spef):
        rewrite(run / "activity" / "activity.tcl",
                lambda text: re.sub(r'\nset "::so::activity\(u_ctrl\.u_level1_gate\.u_icg\.CLK\)" \{[^}]*\}', "",
                                    text))

    def spef_net(files, run, signed, spef):
        def change(text):
            key = re.search(r"^(\*\d+) clknet_0__\S+$", text, re.M)[1]
            return re.sub(rf"\*D_NET {re.escape(key)} .*?\*END\n", "", text, count=1, flags=re.S)
        rewrite(run / "parasitics" / spef, change)

    def def_net(files, run, signed, spef):
        def change(text):
            return re.sub(r"\n    - clknet_0__\S+ .*?;(?=\n)", "", text, count=1, flags=re.S)
        rewrite(signed / "mld_slice.def", change)
        digest = hashlib.sha256((signed / "mld_slice.def").read_bytes()).hexdigest()

        def rehash(text):      # the run lists the damaged DEF as its own, so the net is what fails
            report = json.loads(text)
            report["inputs"] = {**report["inputs"], "damaged/mld_slice.def": digest}
            return json.dumps(report)
        rewrite(run / "report.json", rehash)

    def def_nets_section(files, run, signed, spef):
        rewrite(signed / "mld_slice.def",
                lambda text: re.sub(r"\nNETS \d+ ;.*?\nEND NETS", "", text, count=1, flags=re.S))
        digest = hashlib.sha256((signed / "mld_slice.def").read_bytes()).hexdigest()
        rewrite(run / "report.json", lambda text: json.dumps(
            {**json.loads(text), "inputs": {**json.loads(text)["inputs"], "damaged/mld_slice.def": digest}}))

    def other_def(files, run, signed, spef):
        rewrite(signed / "mld_slice.def", lambda text: text.replace("\nEND DESIGN", "\n# another\nEND DESIGN"))

    def missing_instance(files, run, signed, spef):
        rewrite(run / "power" / "instances.tsv",
                lambda text: re.sub(r"\nhold\d+\t[^\n]*", "", text, count=1))

    def liberty_gone(files, run, signed, spef):
        rewrite(run / "power" / "power.tcl",
                lambda text: text.replace("asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "gone_INVBUF_TT.lib.gz"))

    def no_spef(files, run, signed, spef):
        (run / "parasitics" / spef).unlink()

    cases = [("a line of instances.tsv that cannot be parsed", bad_line, "cannot parse"),
             ("a line of activity.tcl that cannot be parsed", bad_activity_line, "cannot parse"),
             ("an instance 0.1 mW over, so the sum does not reconcile", unreconciled, "does not reconcile"),
             ("report.json's power_mw 0.1 mW over", report_off, "does not reconcile"),
             ("activity.tcl without the CLK pin of a clock gate", gate_clock, "no activity for"),
             ("a SPEF without the *D_NET section of a clock net", spef_net, "no *D_NET section"),
             ("a DEF without the section of a clock net", def_net, "no section in the DEF"),
             ("a DEF without its NETS section", def_nets_section, "no NETS section"),
             ("a DEF that the run did not sign", other_def, "none of the DEF files"),
             ("instances.tsv without one hold buffer", missing_instance, "differ"),
             ("a Liberty file that power.tcl read and that is gone", liberty_gone, "cannot be read")]
    passing = [("the run without its SPEF, which falls back to the DEF's length", no_spef, "fF/um")]
    workdir = pathlib.Path(args.workdir)
    workdir.mkdir(parents=True, exist_ok=True)
    failures = []
    with tempfile.TemporaryDirectory(dir=workdir) as scratch:
        jobs = []
        for index, (label, damage, expect) in enumerate([("the clean copy", None, None)] + cases + passing):
            folder = pathlib.Path(scratch) / f"case{index}"
            run, signed = damaged_copy(args, folder, damage)
            command = [sys.executable, __file__, "--signoff", str(run), "--netlist", str(signed / "mld_slice.v"),
                       "--def", str(signed / "mld_slice.def"), "--limits", args.limits,
                       "--out", str(folder / "budget.rst")]
            jobs.append((label, damage, expect, folder, subprocess.Popen(
                command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)))
            while sum(job[4].poll() is None for job in jobs) >= args.jobs:
                jobs[[job[4].poll() is None for job in jobs].index(True)][4].wait()
        for label, damage, expect, folder, process in jobs:
            output = process.communicate()[0]
            last = (output.strip().splitlines() or ["(no output)"])[-1]
            must_pass = damage is None or (label, damage, expect) in passing
            if must_pass:
                text = (folder / "budget.rst").read_text() if (folder / "budget.rst").exists() else ""
                good = process.returncode == 0 and (expect is None or expect in text)
                print(f"selftest: {label}: exit {process.returncode}, {'passes' if good else 'FAILS'}: {last}")
            else:
                good = process.returncode == 1 and expect in output
                print(f"selftest: {label}: exit {process.returncode}, "
                      f"{'fails as it must' if good else 'DOES NOT FAIL AS IT MUST'}: {last}")
            if not good:
                failures.append(label)
    if failures:
        print(f"selftest: {len(failures)} of {len(cases) + len(passing) + 1} cases went wrong: {', '.join(failures)}")
        return 1
    print(f"selftest: the clean copy and the run without a SPEF pass, and {len(cases)} damaged copies fail")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="the sign-off run folder")
    parser.add_argument("--signed", help="the signed layout's folder, holding mld_slice.v and mld_slice.def")
    parser.add_argument("--netlist", help="the signed netlist (default SIGNED/mld_slice.v)")
    parser.add_argument("--def", dest="def_path", help="the signed DEF (default SIGNED/mld_slice.def)")
    parser.add_argument("--limits", default=str(power_groups.LIMITS), help="limits file with [power] macro_mw")
    parser.add_argument("--out", help="reStructuredText file to write")
    parser.add_argument("--workdir", default="build/budget_work", help="scratch folder of the self-test")
    parser.add_argument("--jobs", type=int, default=4, help="self-test cases run at once")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not (args.netlist and args.def_path) and not args.signed:
        parser.error("give --signed, or --netlist and --def")
    args.netlist = args.netlist or str(pathlib.Path(args.signed) / f"{TOP}.v")
    args.def_path = args.def_path or str(pathlib.Path(args.signed) / f"{TOP}.def")
    try:
        if args.selftest:
            return selftest(args)
        if not args.out:
            parser.error("give --out")
        budget = Budget(Run(args.signoff, args.netlist, args.def_path, args.limits))
        summary = write_report(budget, args.out, [pathlib.Path(sys.argv[0]).name] + sys.argv[1:])
        for line in summary:
            print(f"power_budget: {line}")
        print(f"power_budget: wrote {args.out}")
    except (Failure, OSError) as error:
        print(f"power_budget: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
