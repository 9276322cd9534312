"""Run chosen bench runs of a patched bench on an older release's RTL, and read which of them failed."""

import argparse
import json
import re
import sys


def prepare(options):
    with open(options.design) as handle:
        design = json.load(handle)
    design["files"] = [re.sub(r"^.*?/rtl/", options.rtl.rstrip("/") + "/", path) for path in design["files"]]
    design["bench"]["plusargs"] = options.run
    with open(f"{options.out}/design.json", "w") as handle:
        json.dump(design, handle, indent=2)

    # The configuration names the new design file and leaves out the extra benches, so that only the
    # chosen runs are made.
    lines = open(options.config).read().split("\n")
    kept = []
    skipping = False
    for line in lines:
        if line.startswith("[[extra_bench]]"):
            skipping = True
            continue
        if skipping and (line.startswith("[") or line.startswith("#")):
            skipping = False
        if skipping:
            continue
        if line.startswith("design = "):
            line = f'design = "{options.out}/design.json"'
        kept.append(line)
    with open(f"{options.out}/config.toml", "w") as handle:
        handle.write("\n".join(kept))
    print(f"bench_on_release: {len(design['files'])} RTL files from {options.rtl}, runs {', '.join(options.run)}")


def verdict(options):
    with open(options.report) as handle:
        report = json.load(handle)
    items = report["checks"]["bench"]["items"]
    runs = {item["name"][len("run/"):]: item for item in items if item["name"].startswith("run/")}
    missed = 0
    for test in options.fail:
        found = [name for name in runs if re.search(rf"(^|,)test={re.escape(test)}(,|$)", name)]
        if not found:
            print(f"bench_on_release: no run of test={test} in the report")
            missed += 1
            continue
        for name in found:
            status = runs[name]["status"]
            print(f"bench_on_release: {name} {status}: {runs[name].get('text', '')[:160]}")
            if status != "fail":
                missed += 1
    if missed:
        print(f"bench_on_release: {missed} of the runs that must fail did not")
        sys.exit(1)
    print("bench_on_release: every chosen run fails, as it must")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--design", required=True, help="the patched copy's design.json")
    setup.add_argument("--config", required=True, help="the release's sign-off configuration")
    setup.add_argument("--rtl", required=True, help="the folder of the older release's RTL")
    setup.add_argument("--run", action="append", required=True, help="plusargs of a run to make")
    setup.add_argument("--out", required=True)
    check = commands.add_parser("verdict")
    check.add_argument("--report", required=True)
    check.add_argument("--fail", action="append", required=True, help="a test name whose runs must fail")
    options = parser.parse_args()
    prepare(options) if options.command == "prepare" else verdict(options)


if __name__ == "__main__":
    main()
