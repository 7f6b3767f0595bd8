#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import cells

RUN_SECONDS = 120


# Extra benches of their own top and the make target that runs them with assertions
OWN_RUNNERS = {"reset_crossing_tb": "reset-crossing"}


def plusargs():
    """The bench's own runs, then those of sign-off's extra benches of the same top."""
    design = json.loads(Path("design.json").read_text())
    runs = list(design["bench"]["plusargs"])
    config = Path("signoff/wadmal_acq.toml").read_text()
    for block in re.findall(r"\[\[extra_bench\]\](.*?)(?=\n\[|\Z)", config, re.S):
        top = re.search(r'top\s*=\s*"([^"]+)"', block)
        if top is not None and top.group(1) in OWN_RUNNERS:
            print(f"extra bench {top.group(1)} runs with assertions in make {OWN_RUNNERS[top.group(1)]}")
            continue
        if top is None or top.group(1) != design["bench"]["top"]:
            raise cells.SetupError("an extra bench of another top cannot run here")
        runs += re.findall(r'"(\+[^"]+)"', re.search(r"plusargs\s*=\s*\[(.*?)\]", block, re.S).group(1))
    return design, runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL files named in design.json")
    parser.add_argument("--out", default="build/checks/assertions")
    parser.add_argument("--runs", nargs="*", help="only these runs (plusargs, such as +test=workload)")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # BUILD
    # The locked bench as sign-off builds it, with Verilator's assertions on.
    design, runs = plusargs()
    if args.runs:
        unknown = [run for run in args.runs if run not in runs]
        if unknown:
            raise cells.SetupError(f"no such run: {' '.join(unknown)}")
        runs = args.runs
    sources = [str(Path(args.rtl) / Path(name).name) for name in design["files"]]
    models = [str(path) for path in cells.prepare_rtl(out / "models")]
    threads = os.environ.get("CHECK_THREADS", "2")
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
               "--Mdir", str(out / "obj"), "-o", "bench", "-j", threads]
    command += design["bench"]["files"] + sources + models
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=log).returncode:
            print(f"BENCH ASSERTIONS FAIL the bench does not build, see {out / 'build.log'}")
            return 1

    # RUNS
    period = design["clocks"][0]["period_ns"]
    failed = 0
    for run in runs:
        name = run.lstrip("+").replace("=", "_")
        log = out / f"{name}.log"
        try:
            finished = subprocess.run([str(out / "obj" / "bench")] + run.split() + [f"+period_ns={period}"],
                                      capture_output=True, text=True, timeout=RUN_SECONDS)
            text = finished.stdout + finished.stderr
        except subprocess.TimeoutExpired:
            text = f"time-out after {RUN_SECONDS} s"
            finished = None
        log.write_text(text)
        lines = [line for line in text.strip().splitlines() if not line.startswith("- ")]
        asserted = [line for line in lines if "Assertion failed" in line or "%Error" in line]
        passed = finished is not None and finished.returncode == 0 and not asserted \
            and bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
        verdict = "pass" if passed else "FAIL " + (asserted[0] if asserted else lines[-1] if lines else "no output")
        print(f"  {run}: {verdict}")
        failed += not passed
    print(f"BENCH ASSERTIONS {'PASS' if not failed else 'FAIL'} {len(runs) - failed} of {len(runs)} runs")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except cells.SetupError as error:
        print(f"BENCH ASSERTIONS FAIL {error}")
        sys.exit(1)
