import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import cells

OUTPUTS = ["dsp_tap_load", "mac_in_tready", "mac_out_tvalid", "mac_out_tlast", "dsp_phase", "dsp_tap"]
BENCH = Path(__file__).parent / "xprop_tb.v"


def result(passed, figure):
    print(f"CHECK xprop {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def sources(design, folder):
    """Files that make up one design: "rtl" for the sources in design.json, else a netlist."""
    if design == "rtl":
        files = json.loads(Path("design.json").read_text())["files"]
        return [Path(name).resolve() for name in files] + cells.prepare_rtl(folder)
    if not Path(design).exists():
        raise cells.SetupError(f"{design} does not exist")
    return cells.prepare(design, folder, "icarus")


def simulate(design, folder, timeout):
    """Unknown samples of each output after reset, or an error text."""
    folder.mkdir(parents=True, exist_ok=True)
    try:
        files = sources(design, folder / "cells")
    except (cells.SetupError, OSError, KeyError, ValueError) as error:
        return f"setup failed: {error}"
    with open(folder / "compile.log", "w") as log:
        built = subprocess.run(["iverilog", "-g2012", "-o", str(folder / "xprop.vvp"), "-s", "xprop_tb", str(BENCH)]
                               + [str(name) for name in files], stdout=log, stderr=log)
    if built.returncode:
        return f"iverilog failed, see {folder / 'compile.log'}"
    try:
        run = subprocess.run(["vvp", "-n", str(folder / "xprop.vvp")], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"simulation passed its {timeout} s limit"
    (folder / "simulation.log").write_text(run.stdout + run.stderr)
    counts = {name: int(count) for name, count in re.findall(r"^XPROP (\w+) (\d+)$", run.stdout, re.M)}
    if run.returncode or any(name not in counts for name in OUTPUTS + ["cycles"]):
        return f"simulation ended without a count for every output, see {folder / 'simulation.log'}"
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", help='"rtl" or netlist paths')
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    figures = []
    passed = True
    for design in arguments.designs:
        label = "rtl" if design == "rtl" else Path(design).name
        counts = simulate(design, Path(arguments.out) / Path(label).stem, arguments.timeout)
        if isinstance(counts, str):
            passed = False
            figures.append(f"{label}: {counts}")
            continue
        unknown = [f"{name} in {counts[name]} cycles" for name in OUTPUTS if counts[name]]
        passed = passed and not unknown
        figures.append(f"{label}: " + (", ".join(unknown) + " unknown" if unknown
                                       else f"no output unknown over {counts['cycles']} cycles after reset"))
    result(passed, "; ".join(figures))


if __name__ == "__main__":
    main()
