#!/usr/bin/env python3
# usage: mutants.py [--jobs N] [--only NAME...] [--append FILE] [--extra] [--list] OUTPUT_FOLDER
# Three mutants of every clock gate that release 2.0 adds to release 1.2: its enable stuck at 1 (on), at 0
# (off), and taken one cycle late through a register on the gate's own clock (late). A gate written once
# in a generate loop is one gate, and its mutant changes every copy. Each mutant is a patch on release
# 2.0's sources, and sign-off's bench check runs on the mutated copy with a copy of the configuration, or with
# --extra the extra bench of extra_bench.toml (extra_bench.py), which sign-off's bench check does not run.

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import extra_bench
import gates as gating

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def mutant_name(gate, kind):
    return f"{gating.name_of(gate)}.{kind}" if gate else "none"


def prepare(gate, kind, release, config, append, out):
    name = mutant_name(gate, kind)
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "src")
    moved = gating.copy_sources(release, source)
    if gate:
        gating.edit_copy([gate], kind, moved)
        relative = os.path.relpath(gate["file"], release)
        patch = subprocess.run(["diff", "-u", "--label", "a/" + relative, "--label", "b/" + relative,
                                gate["file"], moved(gate["file"])], capture_output=True, text=True).stdout
        with open(os.path.join(out, name + ".patch"), "w") as handle:
            handle.write(patch)

    lines = [f'design = "{os.path.join(source, "design.json")}"' if line.startswith("design =") else line
             for line in open(config).read().splitlines()]
    if append:
        lines += ["", open(append).read()]
    with open(os.path.join(folder, "mutant.toml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return name, folder


def run_extra(name, folder):
    start = time.time()
    failed = extra_bench.run(os.path.join(folder, "src", "design.json"), os.path.join(folder, "extra"),
                             extra_bench.extra()["plusargs"])
    seconds = time.time() - start
    if failed is None:
        return name, "error", "the extra bench does not build", seconds
    if failed:
        return name, "caught", " ".join(failed), seconds
    return name, "survived", f"{len(extra_bench.extra()['plusargs'])} runs pass", seconds


# the bench check on one copy: the runs that fail, or why there is no verdict
def run(name, folder):
    start = time.time()
    result = os.path.join(folder, "signoff")
    with open(os.path.join(folder, "signoff.log"), "w") as log:
        subprocess.run(["signoff", "run", os.path.join(folder, "mutant.toml"), "-j", "1", "--only", "bench",
                        "--out", result], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    seconds = time.time() - start
    try:
        report = json.load(open(os.path.join(result, "report.json")))
    except (OSError, ValueError):
        return name, "error", "no report", seconds
    items = [item for check in report.get("checks", {}).values() for item in check.get("items", [])
             if item.get("name", "").startswith("run/")]
    if not items:
        return name, "error", "no run reached a verdict", seconds
    failed = [item["name"][4:] for item in items if item.get("status") != "pass"]
    if failed:
        return name, "caught", " ".join(failed), seconds
    return name, "survived", f"{len(items)} runs pass", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--release", default="build/vlane_2_0/src")
    parser.add_argument("--base", default="build/vlane_eco_1_2/src")
    parser.add_argument("--config", default="signoff/vlane_2_0.toml")
    parser.add_argument("--append", help="TOML text added to every mutant's configuration")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*", help="mutant names; none is the copy without a mutant")
    parser.add_argument("--extra", action="store_true", help="run the extra bench instead of the bench check")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()
    os.chdir(ROOT)

    added = gating.added_gates(args.release, args.base)
    mutants = [(None, "")] + [(gate, kind) for gate in added for kind in gating.KINDS]
    if args.only:
        mutants = [(gate, kind) for gate, kind in mutants if mutant_name(gate, kind) in args.only]
    if args.list:
        for gate, kind in mutants:
            if gate:
                print(f"{mutant_name(gate, kind)}\t{gate['enable'][2]}")
        return 0

    os.makedirs(args.out, exist_ok=True)
    prepared = [prepare(gate, kind, args.release, args.config, args.append, args.out) for gate, kind in mutants]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, verdict, runs, seconds in pool.map(lambda item: (run_extra if args.extra else run)(*item), prepared):
            results[name] = (verdict, runs, seconds)
            print(f"{name}\t{verdict}\t{runs}\t{seconds:.0f} s", flush=True)

    table = os.path.join(args.out, "mutants.tsv")
    with open(table, "w") as handle:
        handle.write("mutant\tenable in release 2.0\tverdict\truns that fail\tseconds\n")
        for gate, kind in mutants:
            verdict, runs, seconds = results[mutant_name(gate, kind)]
            enable = gate["enable"][2] if gate else ""
            handle.write(f"{mutant_name(gate, kind)}\t{enable}\t{verdict}\t{runs}\t{seconds:.0f}\n")

    # the copy without a mutant must pass, and a mutant without a verdict is not caught
    status = 0
    if "none" in results and results["none"][0] != "survived":
        print("the copy without a mutant fails the bench")
        status = 1
    errors = sorted(name for name, result in results.items() if result[0] == "error")
    if errors:
        print("no verdict: " + " ".join(errors))
        status = 1
    survivors = sorted(name for name, result in results.items() if result[0] == "survived" and name != "none")
    print(f"{len(results) - ('none' in results)} mutants, {len(survivors)} survived, "
          f"{len(errors)} without a verdict; table in {table}")
    for name in survivors:
        print("survived: " + name)
    return status


if __name__ == "__main__":
    sys.exit(main())
