#!/usr/bin/env python3

import argparse
import gzip
import os
import sys
import tempfile

CAP_LIMIT_PCT = 2.0
SLACK_LIMIT_PS = 2.0

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("total", "ground", "coupling", "resistance", "partners")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.partners = set()


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_spef(path):
    """Nets by name, in farads and ohms."""
    names = {}
    nets = {}
    pins = {}
    cap_scale = res_scale = None
    delimiter = ":"
    section = "header"
    net = None
    net_name = None
    with open_text(path) as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            fields = line.split()
            keyword = fields[0]
            try:
                if keyword == "*C_UNIT":
                    cap_scale = float(fields[1]) * UNITS[fields[2].upper()]
                elif keyword == "*R_UNIT":
                    res_scale = float(fields[1]) * UNITS[fields[2].upper()]
                elif keyword == "*DELIMITER":
                    delimiter = fields[1]
                elif keyword == "*NAME_MAP":
                    section = "names"
                elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif keyword == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        raise SpefError("no *C_UNIT or *R_UNIT before the first net")
                    net_name = names.get(fields[1], fields[1])
                    if net_name in nets:
                        raise SpefError(f"net {net_name} is given twice")
                    net = Net(float(fields[2]) * cap_scale)
                    nets[net_name] = net
                    section = "net"
                elif keyword == "*R_NET":
                    raise SpefError("reduced nets (*R_NET) are not read")
                elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    if net is None:
                        raise SpefError(f"{keyword} outside a net")
                    section = keyword[1:].lower()
                elif keyword == "*END":
                    net = None
                    section = "between"
                elif keyword.startswith("*") and section == "names" and len(fields) == 2:
                    names[keyword] = fields[1]
                elif section == "conn":
                    if keyword in ("*I", "*P"):
                        pins[fields[1]] = net_name
                elif section == "cap":
                    if len(fields) == 3:
                        net.ground += float(fields[2]) * cap_scale
                    elif len(fields) == 4:
                        net.coupling += float(fields[3]) * cap_scale
                        net.partners.update(fields[1:3])
                    else:
                        raise SpefError("a *CAP line has neither 3 nor 4 fields")
                elif section == "res":
                    if len(fields) != 4:
                        raise SpefError("a *RES line has not 4 fields")
                    net.resistance += float(fields[3]) * res_scale
                elif section in ("ports", "header", "names", "induc"):
                    pass
                else:
                    raise SpefError("line not understood")
            except (ValueError, IndexError, KeyError) as error:
                raise SpefError(f"{path}:{number}: cannot read '{line[:80]}' ({error})") from None
            except SpefError as error:
                raise SpefError(f"{path}:{number}: {error}") from None
    if not nets:
        raise SpefError(f"{path}: no nets")

    # Coupled nodes to the nets that own them: an inner node *12:3 is on net *12, a pin by the *CONN lists.
    for name, net in nets.items():
        partners = set()
        for node in net.partners:
            owner = pins.get(node)
            if owner is None:
                owner = names.get(node.rpartition(delimiter)[0], node.rpartition(delimiter)[0])
            if owner != name:
                partners.add(owner)
        net.partners = partners
    return nets


def mirrored_share(nets):
    """Share of coupled pairs that both nets list: 1 where each coupling is written on both sides."""
    pairs = both = 0
    for name, net in nets.items():
        for other in net.partners:
            pairs += 1
            partner = nets.get(other)
            if partner is not None and name in partner.partners:
                both += 1
    return both / pairs if pairs else 1.0


def totals(nets):
    ground = sum(net.ground for net in nets.values())
    coupling = sum(net.coupling for net in nets.values())
    return {
        "nets": len(nets),
        "ground_pf": ground * 1e12,
        "coupling_pf": coupling * 1e12,
        "wire_pf": (ground + coupling) * 1e12,
        "header_pf": sum(net.total for net in nets.values()) * 1e12,
        "resistance_mohm": sum(net.resistance for net in nets.values()) * 1e-6,
        "mirrored": mirrored_share(nets),
    }


# TIMING
def signoff_worst(tsv, side):
    """Worst slack of one side (setup or hold) in ps, from a sign-off timing file (sta.tsv)."""
    key = {"setup": "max", "hold": "min"}[side]
    with open(tsv) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) >= 3 and fields[1] == key:
                return float(fields[2]) * 1e3
    raise SpefError(f"{tsv}: no 'worst {key}' line")


def flow_worst(reports, label):
    """Worst slack in ps from the flow's timing files, a line 'LABEL SLACK_PS'."""
    found = None
    for report in reports:
        with open(report) as text:
            for line in text:
                fields = line.split()
                if len(fields) == 2 and fields[0] == label:
                    found = float(fields[1])
    if found is None:
        raise SpefError(f"{' '.join(reports)}: no '{label}' line")
    return found


# REPORT
def compare(flow, signoff, worst_count):
    failures = []
    ours = totals(flow)
    theirs = totals(signoff)
    print(f"{'':22s} {'flow':>12s} {'sign-off':>12s} {'difference':>11s}")
    for key, label, unit in (("nets", "nets", ""), ("ground_pf", "ground capacitance", "pF"),
                             ("coupling_pf", "coupling capacitance", "pF"), ("wire_pf", "wire capacitance", "pF"),
                             ("header_pf", "sum of *D_NET totals", "pF"), ("resistance_mohm", "resistance", "MOhm")):
        a, b = ours[key], theirs[key]
        share = f"{100 * (a - b) / b:+10.2f}%" if b else ""
        if key == "nets":
            print(f"{label:22s} {a:12d} {b:12d} {a - b:+11d}")
        else:
            print(f"{label:22s} {a:12.4f} {b:12.4f} {share} {unit}")
    print(f"couplings on both nets {ours['mirrored']:12.3f} {theirs['mirrored']:12.3f}")

    only_flow = sorted(set(flow) - set(signoff))
    only_signoff = sorted(set(signoff) - set(flow))
    if only_flow or only_signoff:
        print(f"nets only in the flow's file: {len(only_flow)} (first: {' '.join(only_flow[:3])})")
        print(f"nets only in sign-off's file: {len(only_signoff)} (first: {' '.join(only_signoff[:3])})")
        missing = sum(signoff[name].ground + signoff[name].coupling for name in only_signoff) * 1e12
        print(f"  sign-off's capacitance on them: {missing:.4f} pF")
        failures.append(f"{len(only_flow) + len(only_signoff)} nets are not in both files")

    common = [name for name in flow if name in signoff]
    differences = []
    for name in common:
        a, b = flow[name], signoff[name]
        cap = (a.ground + a.coupling) - (b.ground + b.coupling)
        differences.append((cap, name, a, b))
    differences.sort(key=lambda item: abs(item[0]), reverse=True)

    print("distribution of the difference in wire capacitance by net (flow less sign-off, fF):")
    bounds = [-1e9, -10, -1, -0.1, -0.01, 0.01, 0.1, 1, 10, 1e9]
    labels = ["under -10", "-10 to -1", "-1 to -0.1", "-0.1 to -0.01", "within 0.01",
              "0.01 to 0.1", "0.1 to 1", "1 to 10", "over 10"]
    counts = [0] * len(labels)
    sums = [0.0] * len(labels)
    for cap, _, _, _ in differences:
        femto = cap * 1e15
        for index in range(len(labels)):
            if bounds[index] <= femto < bounds[index + 1]:
                counts[index] += 1
                sums[index] += femto
                break
    for label, count, total in zip(labels, counts, sums):
        print(f"  {label:14s} {count:7d} nets {total / 1e3:+10.4f} pF")

    print(f"worst {worst_count} nets by wire capacitance (fF) and resistance (ohm), flow against sign-off:")
    for cap, name, a, b in differences[:worst_count]:
        print(f"  {(a.ground + a.coupling) * 1e15:9.3f} {(b.ground + b.coupling) * 1e15:9.3f} {cap * 1e15:+9.3f}"
              f"  {a.resistance:9.1f} {b.resistance:9.1f}  {name}")

    gap = 100 * (ours["wire_pf"] - theirs["wire_pf"]) / theirs["wire_pf"]
    if abs(gap) > CAP_LIMIT_PCT:
        failures.append(f"wire capacitance {gap:+.2f}% from sign-off's (limit {CAP_LIMIT_PCT}%)")
    return failures


def compare_timing(reports, tsv_setup, tsv_hold):
    failures = []
    for label, side, tsv in (("setup_SS", "setup", tsv_setup), ("hold_FF", "hold", tsv_hold)):
        ours = flow_worst(reports, label)
        theirs = signoff_worst(tsv, side)
        print(f"worst {side:5s} {label[-2:]}: flow {ours:+8.2f} ps, sign-off {theirs:+8.2f} ps, "
              f"difference {ours - theirs:+6.2f} ps")
        if abs(ours - theirs) > SLACK_LIMIT_PS:
            failures.append(f"worst {side} slack {ours - theirs:+.2f} ps from sign-off's (limit {SLACK_LIMIT_PS} ps)")
    return failures


# SELF-TEST
def scaled_copy(source, target, factor):
    """A copy of a SPEF file with every capacitance, and each net's total, scaled by factor."""
    section = None
    with open_text(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            if fields and fields[0] == "*D_NET":
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif fields and fields[0].startswith("*"):
                section = fields[0] if fields[0] in ("*CAP", "*RES", "*CONN", "*END") else section
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", help="the flow's SPEF file")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF file of the same layout and corner")
    parser.add_argument("--flow-timing", nargs="+", help="the flow's worst slacks (lines setup_SS and hold_FF, ps)")
    parser.add_argument("--signoff-setup", help="sign-off's sta.tsv of func/SS")
    parser.add_argument("--signoff-hold", help="sign-off's sta.tsv of func/FF")
    parser.add_argument("--worst", type=int, default=15)
    parser.add_argument("--selftest", action="store_true",
                        help="compare a copy of sign-off's file with capacitances scaled by 1.05, and sign-off's "
                             "slacks less 3 ps, which must both fail")
    args = parser.parse_args()
    if not args.selftest and not args.flow:
        parser.error("--flow is needed, except with --selftest")

    timing = [args.flow_timing, args.signoff_setup, args.signoff_hold]
    if not args.selftest and any(timing) and not all(timing):
        parser.error("--flow-timing, --signoff-setup and --signoff-hold go together")

    try:
        signoff = read_spef(args.signoff)
        if args.selftest:
            if not all(timing[1:]):
                print("selftest: sign-off's timing files are needed")
                return 1
            with tempfile.TemporaryDirectory() as scratch:
                damaged = os.path.join(scratch, "damaged.spef")
                scaled_copy(args.signoff, damaged, 1.05)
                cap_failures = compare(read_spef(damaged), signoff, 5)
                late = os.path.join(scratch, "timing.txt")
                with open(late, "w") as out:
                    out.write(f"setup_SS {signoff_worst(args.signoff_setup, 'setup') - 3.0:.3f}\n")
                    out.write(f"hold_FF {signoff_worst(args.signoff_hold, 'hold') - 3.0:.3f}\n")
                slack_failures = compare_timing([late], args.signoff_setup, args.signoff_hold)
            passed = []
            if not any(failure.startswith("wire capacitance") for failure in cap_failures):
                passed.append("a copy with capacitances scaled by 1.05")
            if len(slack_failures) != 2:
                passed.append("slacks 3 ps below sign-off's")
            if passed:
                print(f"selftest: the comparison passed {' and '.join(passed)}")
                return 1
            print("selftest: the comparison failed a copy with capacitances scaled by 1.05 and slacks 3 ps "
                  "below sign-off's, as it must")
            return 0

        failures = compare(read_spef(args.flow), signoff, args.worst)
        if all(timing):
            failures += compare_timing(*timing)
        else:
            print("timing: not compared (no timing files given)")
            failures.append("timing not compared")
    except (OSError, SpefError) as error:
        print(f"compare_parasitics: {error}")
        return 2

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print("PASS parasitics within 2% of sign-off's wire capacitance and slack within 2 ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
