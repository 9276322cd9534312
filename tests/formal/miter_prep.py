import argparse
import fnmatch
import json
import sys

ICG_CELL = "ICGx2_ASAP7_75t_L"
FLOPS = ("$dff",)


def fail(message):
    print(f"miter_prep: {message}", file=sys.stderr)
    sys.exit(1)


def ungate_clocks(module):
    # A flip-flop on a clock gate becomes one on the gate's clock with the gate's enable. The gate's latch
    # holds the enable of the low phase, which in a cycle model is the enable at the rising edge.
    cells = module["cells"]
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != ICG_CELL:
            continue
        pins = cell["connections"]
        if pins["SE"] != ["0"]:
            fail(f"clock gate {name} has scan_en not tied low")
        gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
        del cells[name]

    converted = 0
    for name, cell in cells.items():
        pins = cell["connections"]
        if cell["type"] in FLOPS and pins["CLK"][0] in gates:
            clock, enable = gates[pins["CLK"][0]]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            pins["CLK"] = [clock]
            pins["EN"] = [enable]
            cell.setdefault("port_directions", {})["EN"] = "input"
            converted += 1
            continue
        for port, bits in pins.items():
            if any(bit in gates for bit in bits):
                fail(f"gated clock reaches port {port} of {name} ({cell['type']})")
    return len(gates), converted


def register_path(name):
    # The front end names a register's flip-flop $driver$PATH, and memory_map names those of a small array
    # $memory\PATH[INDEX]$NUMBER.
    if name.startswith("$driver$"):
        return name[len("$driver$"):]
    if name.startswith("$memory\\"):
        return name[len("$memory\\"):].rsplit("$", 1)[0]
    return None


def register_pairs(module, left, right, exclude):
    # Registers of the left instance with their twins in the right one, by the path of their declaration.
    registers = {}
    for name, cell in module["cells"].items():
        path = register_path(name) if cell["type"] in ("$dff", "$dffe") else None
        if path is not None:
            registers[path] = cell["connections"]["Q"]
    pairs = []
    for path in sorted(registers):
        if not path.startswith(left + "."):
            continue
        inner = path[len(left) + 1:]
        twin = registers.get(f"{right}.{inner}")
        if twin is None or len(twin) != len(registers[path]):
            fail(f"no twin for register {path}")
        excluded = any(fnmatch.fnmatchcase(inner, pattern) for pattern in exclude)
        pairs.append((inner, registers[path], twin, excluded))
    return pairs


class Builder:
    def __init__(self, module, clock):
        self.module = module
        self.clock = module["ports"][clock]["bits"]
        self.next_bit = 1 + max(
            [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
            + [bit for cell in module["cells"].values() for bits in cell["connections"].values()
               for bit in bits if isinstance(bit, int)])
        self.cells = 0

    def bit(self, name=None, init=None):
        bit = self.next_bit
        self.next_bit += 1
        if name:
            attributes = {} if init is None else {"init": init}
            self.module["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": attributes}
        return bit

    def cell(self, kind, parameters, directions, connections, source):
        self.cells += 1
        self.module["cells"][f"$miter_prep${self.cells}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {"src": source},
            "port_directions": directions, "connections": connections,
        }

    def net(self, name):
        net = self.module["netnames"].get(name)
        if net is None or len(net["bits"]) != 1:
            fail(f"no one-bit net {name}")
        return net["bits"][0]

    def check(self, flavor, path, left, right, enable):
        equal = self.bit()
        width = f"{len(left):032b}"
        self.cell("$eq", {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": width, "B_WIDTH": width,
                          "Y_WIDTH": f"{1:032b}"},
                  {"A": "input", "B": "input", "Y": "output"},
                  {"A": left, "B": right, "Y": [equal]}, f"register {path}")
        self.cell("$check", {"ARGS_WIDTH": f"{0:032b}", "FLAVOR": flavor, "FORMAT": "",
                             "PRIORITY": f"{self.cells:032b}", "TRG_ENABLE": f"{1:032b}", "TRG_POLARITY": "1",
                             "TRG_WIDTH": f"{1:032b}"},
                  {"A": "input", "ARGS": "input", "EN": "input", "TRG": "input"},
                  {"A": [equal], "ARGS": [], "EN": [enable], "TRG": self.clock}, f"register {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--first-cycle", default="first_cycle")
    parser.add_argument("--left", default="original")
    parser.add_argument("--right", default="mutant")
    parser.add_argument("--exclude", action="append", default=[])
    parser.add_argument("--list", help="file that receives the paired registers")
    options = parser.parse_args()

    with open(options.source) as handle:
        design = json.load(handle)
    design["modules"].pop(ICG_CELL, None)
    module = design["modules"][options.top]
    gates, converted = ungate_clocks(module)
    pairs = register_pairs(module, options.left, options.right, options.exclude)
    builder = Builder(module, options.clock)

    # Both copies start from one arbitrary state, and every pair not excluded stays equal. The miter's own
    # flag of the first cycle enables the start, so that its lemmas tie that state to the reset.
    first = builder.net(options.first_cycle)
    asserted = []
    for path, left, right, excluded in pairs:
        builder.check("assume", path, left, right, first)
        if not excluded:
            builder.check("assert", path, left, right, "1")
            asserted.append(path)
    for pattern in options.exclude:
        if not any(excluded and fnmatch.fnmatchcase(path, pattern) for path, _, _, excluded in pairs):
            fail(f"exclusion {pattern} matches no register")

    with open(options.target, "w") as handle:
        json.dump(design, handle)
    if options.list:
        with open(options.list, "w") as handle:
            for path, bits, _, _ in pairs:
                handle.write(f"{path} {len(bits)} {'asserted' if path in asserted else 'excluded'}\n")
    print(f"miter_prep: {gates} clock gates, {converted} flip-flops on an enable, {len(pairs)} register pairs, "
          f"{len(asserted)} asserted equal")


if __name__ == "__main__":
    main()
