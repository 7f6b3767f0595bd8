import json
import os
import subprocess
from pathlib import Path

import cells

TRACE_TOP = Path(__file__).parent / "bench_trace.sv"
BUILD_SECONDS = 3600


def newest(paths):
    return max(Path(path).stat().st_mtime for path in paths)


def build(netlist, folder):
    """Verilator model of the testbench around the netlist, rebuilt when an input is newer. Netlist
    names start with an underscore, which Verilator leaves out of its traces unless told."""
    design = json.loads(Path("design.json").read_text())
    bench = [Path(name) for name in design["bench"]["files"]]
    inputs = [Path(netlist), TRACE_TOP, Path(__file__), Path(cells.__file__)] + bench
    binary = folder / "obj" / "bench_trace"
    if binary.exists() and binary.stat().st_mtime > newest(inputs):
        return binary
    files = cells.prepare(netlist, folder / "cells", "verilator")
    threads = os.environ.get("CHECK_THREADS", "2")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "bench_trace", "--Mdir", str(folder / "obj"), "-o", "bench_trace",
               "-j", threads, "--build-jobs", threads]
    command += [str(name) for name in bench] + [str(TRACE_TOP)] + [str(name) for name in files]
    with open(folder / "build.log", "w") as log:
        try:
            built = subprocess.run(command, stdout=log, stderr=log, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            raise cells.SetupError(f"Verilator build passed its {BUILD_SECONDS} s limit")
    if built.returncode or not binary.exists():
        raise cells.SetupError(f"Verilator build failed, see {folder / 'build.log'}")
    return binary


def run(netlist, folder, test, timeout):
    """Runs one bench test on the netlist from the project root and returns its log and activity file."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    binary = build(netlist, folder)
    log = folder / f"{test}.log"
    saif = folder / f"{test}.saif"
    cases = list(Path("tests/cases", test).glob("*"))
    if log.exists() and saif.exists() and log.stat().st_mtime > newest([binary] + cases):
        return log.read_text(), saif
    period = json.loads(Path("design.json").read_text())["clocks"][0]["period_ns"]
    command = [str(binary), f"+test={test}", f"+saif={saif}", f"+period_ns={period}"]
    try:
        finished = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise cells.SetupError(f"bench run {test} passed its {timeout} s limit")
    if finished.returncode:
        failed = folder / f"{test}.failed.log"
        failed.write_text(finished.stdout + finished.stderr)
        raise cells.SetupError(f"bench run {test} ended with code {finished.returncode}, see {failed}")
    log.write_text(finished.stdout + finished.stderr)
    return log.read_text(), saif
