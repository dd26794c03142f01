#!/usr/bin/env python3
# usage: extra_bench.py DESIGN_JSON OUTPUT_FOLDER [PLUSARGS...]
# The extra bench of extra_bench.toml on the sources and bench that a design file names, built by Verilator
# much as sign-off builds its bench, with models of the macros and the clock gate cell. A run passes when it
# ends with BENCH PASS and no failed assertion; the default runs are those of the toml file.

import json
import os
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "gating")
MODELS = ["sim/fakeregfile_128x64.v", "sim/fakeregfile_64x64.v", "tests/gating/icg_model.v"]


def extra():
    return tomllib.load(open(os.path.join(HERE, "extra_bench.toml"), "rb"))["extra_bench"][0]


# the locked bench's files come from the design file, so that a mutated copy runs with its own
def build(design_file, out):
    design = json.load(open(design_file))
    bench = design["bench"]
    own = [path for path in extra()["files"] if not path.startswith("$build")]
    files = MODELS + design["files"] + bench["files"] + own
    includes = [f"-I{folder}" for folder in bench["inc"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", extra()["top"], "--Mdir", os.path.join(out, "obj"), "-o",
               "bench", "-j", "1"] + includes + files
    with open(os.path.join(out, "build.log"), "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode == 0


# runs that fail, or None when the bench does not build
def run(design_file, out, runs):
    os.makedirs(out, exist_ok=True)
    if not build(design_file, out):
        return None
    failed = []
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        # a run that hangs is caught like one that fails
        with open(os.path.join(out, f"run.{name}.log"), "w") as log:
            try:
                status = subprocess.run([os.path.join(out, "obj", "bench"), "+verilator+seed+1"] + plusargs.split()
                                        + ["+period_ns=0.678"], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=600).returncode
            except subprocess.TimeoutExpired:
                status = -1
        lines = open(os.path.join(out, f"run.{name}.log")).read().split("\n")
        printed = [line for line in lines if line.strip() and not line.startswith("- ")]
        if status != 0 or not printed or printed[-1] != "BENCH PASS":
            failed.append(name)
    return failed


def main():
    design_file, out = sys.argv[1], os.path.abspath(sys.argv[2])
    runs = sys.argv[3:] or extra()["plusargs"]
    failed = run(design_file, out, runs)
    if failed is None:
        print(f"the gating bench does not build; see {out}/build.log")
        return 1
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        print(f"{name}: {'FAIL' if name in failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
