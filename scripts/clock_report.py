"""Clock skew, insertion delay and clock-pin slew of a routed layout, by mode and corner.

Fails where a register clock pin is over the clock-path slew limit that the constraints set, or the one
given by --max-slew, and where a measurement did not run to its end.
"""

import argparse
import concurrent.futures
import math
import os
import pathlib
import statistics
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def measure(args, mode, corner):
    """Run one OpenROAD session and return its parsed lines."""
    environment = dict(os.environ,
                       CLOCK_PLATFORM=str(args.platform), CLOCK_CORNER=corner, CLOCK_DEF=str(args.def_file),
                       CLOCK_MODE=mode, CLOCK_SDC=str(args.sdc_dir / "mld_slice.sdc"),
                       CLOCK_SPEF=str(args.spef_dir / f"{corner}.spef"))
    run = subprocess.run([args.openroad, "-no_init", "-exit", str(HERE / "clock_report.tcl")],
                         env=environment, capture_output=True, text=True)
    limits, registers, untimed = [], [], []
    finished = False
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "limit":
            limits.append(float(fields[1]))
        elif fields[0] in ("port_register", "sink"):
            if len(fields) != 6:
                raise RuntimeError(f"{mode} {corner}: unparsed line {line!r}")
            kind, clock, pin, early, late, slew = fields
            entry = (kind, clock, pin, float(early), float(late), float(slew))
            if all(math.isfinite(value) for value in entry[3:]):
                registers.append(entry)
            else:
                untimed.append(entry)
        elif line == "done":
            finished = True
    if run.returncode or not finished or not registers:
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-10:])
        raise RuntimeError(f"{mode} {corner}: the measurement did not finish (exit {run.returncode})\n{tail}")
    return limits, registers, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--spef-dir", required=True, type=pathlib.Path)
    parser.add_argument("--sdc-dir", required=True, type=pathlib.Path)
    parser.add_argument("--max-slew", type=float, help="clock-pin slew limit in ps, in place of the SDC's")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    for path in [args.def_file] + [args.spef_dir / f"{corner}.spef" for corner in CORNERS]:
        if not path.is_file():
            sys.exit(f"clock_report: {path} is missing")

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {job: pool.submit(measure, args, *job) for job in jobs}
        try:
            results = {job: future.result() for job, future in futures.items()}
        except RuntimeError as error:
            sys.exit(f"clock_report: {error}")

    lines = [f"clock report of {args.def_file}, parasitics from {args.spef_dir}", "",
             "times in ps; arrival is midway between early and late, derates included; sinks are flip-flops and",
             "clock gates, without the SRAMs", ""]
    header = (f"{'mode':6} {'corner':6} {'clock':9} {'sinks':>6} {'insertion min/mean/max':>24} {'skew':>7} "
              f"{'port regs':>9} {'port skew':>9} {'off mean':>8} {'slew max':>8} {'limit':>6}")
    lines.append(header)
    lines.append("-" * len(header))
    over = []
    notes = []
    for mode, corner in jobs:
        limits, registers, untimed = results[(mode, corner)]
        limit = args.max_slew if args.max_slew is not None else (min(limits) if limits else None)
        for clock in sorted({entry[1] for entry in registers}):
            # The SRAMs are clocked early on purpose and have a table of their own below.
            sinks = [entry for entry in registers if entry[1] == clock and not entry[2].endswith("u_macro/clk")]
            arrivals = [(early + late) / 2 for _, _, _, early, late, _ in sinks]
            ports = [(early + late) / 2 for kind, _, _, early, late, _ in sinks if kind == "port_register"]
            worst = max(sinks, key=lambda entry: entry[5])
            mean = statistics.fmean(arrivals)
            if ports:
                port_mean = statistics.fmean(ports)
                port_text = (f"{len(ports):9d} {max(ports) - min(ports):9.1f} "
                             f"{max(abs(value - port_mean) for value in ports):8.1f}")
            else:
                port_text = f"{0:9d} {'-':>9} {'-':>8}"
            lines.append(f"{mode:6} {corner:6} {clock:9} {len(sinks):6d} "
                         f"{min(arrivals):7.1f} /{mean:6.1f} /{max(arrivals):6.1f} "
                         f"{max(arrivals) - min(arrivals):7.1f} {port_text} {worst[5]:8.1f} "
                         f"{limit if limit is not None else '-':>6}")
            if limit is not None:
                over += [(mode, corner, entry[2], entry[5], limit) for entry in sinks if entry[5] > limit]
        if untimed:
            notes.append(f"{mode} {corner}: {len(untimed)} register clock pins get no clock edge from the timer "
                         f"and are left out, such as {untimed[0][2]}")

    # SRAM clock pins against the mean arrival at the flip-flops of their clock, functional mode.
    lines += ["", "SRAM clock arrival and its lead on the mean flip-flop arrival of clk, functional mode (ps)", ""]
    srams = sorted({entry[2] for job in jobs for entry in results[job][1] if entry[2].endswith("u_macro/clk")})
    if not srams:
        sys.exit("clock_report: no SRAM clock pin was timed")
    sram_header = f"{'SRAM clock pin':34}" + "".join(f" {corner + ' at':>8} {'lead':>6}" for corner in CORNERS)
    lines += [sram_header, "-" * len(sram_header)]
    for pin in srams:
        row = f"{pin:34}"
        for corner in CORNERS:
            registers = results[("func", corner)][1]
            flops = [(early + late) / 2 for _, clock, name, early, late, _ in registers
                     if clock == "clk" and not name.endswith("u_macro/clk")]
            found = [(early + late) / 2 for _, _, name, early, late, _ in registers if name == pin]
            if not found:
                sys.exit(f"clock_report: {pin} has no arrival at {corner}")
            row += f" {found[0]:8.1f} {statistics.fmean(flops) - found[0]:6.1f}"
        lines.append(row)

    lines.append("")
    lines += notes
    if over:
        lines.append(f"{len(over)} clock pins over the slew limit, the worst:")
        for mode, corner, pin, slew, limit in sorted(over, key=lambda entry: -entry[3])[:20]:
            lines.append(f"  {mode} {corner} {pin} {slew:.1f} ps > {limit:g} ps")
    elif args.max_slew is None and not any(results[job][0] for job in jobs):
        lines.append("the constraints set no clock-path slew limit; slews are reported only")
    else:
        lines.append("every clock pin meets the slew limit")
    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
