#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import shutil
import sys
import tomllib

VALIDS = ("llr1_valid", "llr2_valid", "llr3_valid")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
PLUSARG = re.compile(r"\+(so_from_ns|so_to_ns|period_ns)=(\S+)")
CLOCK_LINE = re.compile(r"SIGNOFF clock clk (\S+) \d+$")
FIGURE_LINE = re.compile(r"FIGURE (\S+) (\S+)$")

# The duty is printed to six digits, so one idle cycle shows in any window shorter than this.
MAX_CYCLES = 100000


class Failure(Exception):
    pass


# CONFIGURATION
def configured_window(config):
    with open(config, "rb") as source:
        power = tomllib.load(source).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        raise Failure(f"{config} has no [power] from_ns and to_ns")
    return power["from_ns"], power["to_ns"]


# THE RUN'S WINDOW AND CLOCK
def run_window(activity, config):
    command = (activity / "run.log.cmd").read_text()
    plusargs = dict(PLUSARG.findall(command))
    if set(plusargs) != {"so_from_ns", "so_to_ns", "period_ns"}:
        raise Failure(f"{activity / 'run.log.cmd'} lacks the window or the period: {sorted(plusargs)}")
    from_ns, to_ns, period_ns = (float(plusargs[key]) for key in ("so_from_ns", "so_to_ns", "period_ns"))

    figures, clock_ns = {}, None
    for line in (activity / "run.log").read_text().splitlines():
        if match := FIGURE_LINE.match(line):
            figures[match.group(1)] = float(match.group(2))
        elif match := CLOCK_LINE.match(line):
            clock_ns = float(match.group(1))
    if clock_ns is None:
        raise Failure(f"{activity / 'run.log'} gives no period of clk")
    if abs(clock_ns - period_ns) > 0.0005:
        raise Failure(f"clk ran at {clock_ns} ns in a run given +period_ns={period_ns}")

    for name, value, used in (("from_ns", config[0], from_ns), ("to_ns", config[1], to_ns)):
        if isinstance(value, str):
            if value not in figures:
                raise Failure(f"the run prints no figure {value}")
            value = figures[value]
        if abs(float(value) - used) > 0.0005:
            raise Failure(f"the activity was counted with {name} {used}, the configuration gives {value}")
    return from_ns, to_ns, period_ns


# DUTY OF THE VALIDS
def read_activity(path):
    found = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.strip())
            if not match:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:100]!r}")
            name = match.group(1)
            if name in VALIDS:
                if name in found:
                    raise Failure(f"{path}:{number}: {name} appears twice")
                try:
                    found[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed figures: {line.strip()!r}")
    missing = [name for name in VALIDS if name not in found]
    if missing:
        raise Failure(f"{path} has no activity for {', '.join(missing)}")
    return found


def check(run, config):
    activity = run / "activity"
    from_ns, to_ns, period_ns = run_window(activity, configured_window(config))
    cycles = (to_ns - from_ns) / period_ns
    if not 0 < cycles < MAX_CYCLES:
        raise Failure(f"the window {from_ns} to {to_ns} ns holds {cycles:.1f} cycles, not 1 to {MAX_CYCLES}")

    lines = [f"window {from_ns} to {to_ns} ns, {cycles:.1f} cycles of {period_ns} ns ({activity})"]
    idle = []
    for name, (rate, duty) in read_activity(activity / "activity.tcl").items():
        toggles = rate * (to_ns - from_ns) * 1e-9
        lines.append(f"{name:11} duty {duty:.6f}, high in {duty * cycles:.1f} of {cycles:.1f} cycles, "
                     f"{toggles:.0f} toggles")
        if duty != 1.0 or rate != 0.0:
            idle.append(name)
    return lines, idle


# FIGURES
def figures(run):
    report = json.loads((run / "report.json").read_text())
    values = report["figures"]
    lines = []
    for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                   "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
                   "workload_energy_nj", "ir_drop_pct", "ir_drop_mv"):
        if figure not in values:
            raise Failure(f"{run / 'report.json'} has no figure {figure}")
        lines.append(f"{figure:23} {values[figure]:.3f}")
    rails = [item for item in report["checks"].get("ir", {}).get("items", []) if item["name"].startswith("drop/")]
    if not rails:
        raise Failure(f"{run / 'report.json'} has no drop by rail")
    lines += [f"{item['name']:23} {item['text']} ({item['status']})" for item in rails]
    return lines


# SELF-TEST
# The workload run, whose window holds the workload's start and drain, must fail on the valids' duty. Copies of
# the line-rate run without a valid's activity, or with a window other than the configuration's, must fail too.
def damaged_copy(run, workdir, name, edit):
    copy = workdir / name / "activity"
    if copy.parent.exists():
        shutil.rmtree(copy.parent)
    copy.mkdir(parents=True)
    for file in ("activity.tcl", "run.log", "run.log.cmd"):
        shutil.copy(run / "activity" / file, copy / file)
    edit(copy)
    return copy.parent


def drop_valid(activity):
    path = activity / "activity.tcl"
    path.write_text("".join(line for line in path.read_text().splitlines(True)
                            if "::so::activity(llr2_valid)" not in line))


def shift_window(activity):
    path = activity / "run.log.cmd"
    path.write_text(re.sub(r"\+so_to_ns=(\S+)", lambda match: f"+so_to_ns={float(match.group(1)) + 9.09:.3f}",
                           path.read_text()))


def selftest(run, config, workload_run, workload_config, workdir):
    lines, idle = check(run, config)
    if idle:
        raise Failure(f"the line-rate run itself fails: {', '.join(idle)}")
    print(f"selftest: {run} passes")

    lines, idle = check(workload_run, workload_config)
    print("\n".join(lines))
    if idle != list(VALIDS):
        raise Failure(f"the workload's window was not refused on every valid's duty: {idle}")
    print(f"selftest: the workload's window fails on the duty of {', '.join(idle)}, as it must")

    for name, edit, reason in (("no_llr2_valid", drop_valid, "no activity for llr2_valid"),
                               ("shifted_window", shift_window, "the activity was counted with to_ns")):
        try:
            check(damaged_copy(run, workdir, name, edit), config)
        except Failure as error:
            if reason not in str(error):
                raise Failure(f"{name} failed for another reason: {error}")
            print(f"selftest: {name} fails ({error}), as it must")
            continue
        raise Failure(f"{name} passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=pathlib.Path, required=True)
    parser.add_argument("--config", type=pathlib.Path, required=True)
    parser.add_argument("--figures", action="store_true")
    parser.add_argument("--workload", action="store_true", help="a run over the whole workload: no duty is required")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--workload-run", type=pathlib.Path)
    parser.add_argument("--workload-config", type=pathlib.Path)
    parser.add_argument("--workdir", type=pathlib.Path)
    args = parser.parse_args()
    label = "workload power" if args.workload else "line rate check"

    try:
        if args.selftest:
            if not (args.workload_run and args.workload_config and args.workdir):
                raise Failure("--selftest needs --workload-run, --workload-config and --workdir")
            selftest(args.run, args.config, args.workload_run, args.workload_config, args.workdir)
            print("line rate check selftest: PASS")
            return 0
        lines, idle = check(args.run, args.config)
        print("\n".join(lines))
        if args.figures:
            print("\n".join(figures(args.run)))
    except (Failure, OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"{label}: FAIL: {error}")
        return 1
    if args.workload:
        print(f"{label}: PASS")
        return 0
    if idle:
        print(f"line rate check: FAIL: {', '.join(idle)} not high in every cycle of the window")
        return 1
    print("line rate check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
