import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import cells
import netlist_bench

LIMITS = {"burst_cycles": 1800, "solve_cycles": 640, "phase_cycles": 7}


def result(passed, figure):
    print(f"CHECK latency {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="netlist on which the bench's workload run is made")
    source.add_argument("--log", help="output of a workload run made beforehand")
    parser.add_argument("--out", default="build/checks/bench")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        if arguments.netlist:
            if not Path(arguments.netlist).exists():
                result(False, f"{arguments.netlist} does not exist")
            folder = Path(arguments.out) / Path(arguments.netlist).stem
            text, _ = netlist_bench.run(arguments.netlist, folder, "workload", arguments.timeout)
            origin = Path(arguments.netlist).name
        else:
            text = Path(arguments.log).read_text()
            origin = Path(arguments.log).name
    except (cells.SetupError, OSError) as error:
        result(False, str(error))

    # The figures count only if the run itself passed. Verilator's own closing lines start with "- ".
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS":
        result(False, f"the workload run on {origin} did not end with BENCH PASS")
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M))
    missing = [name for name in LIMITS if name not in figures]
    if missing:
        result(False, f"the workload run on {origin} printed no {', '.join(missing)}")
    over = [name for name, limit in LIMITS.items() if not 0 <= int(figures[name]) <= limit]
    summary = ", ".join(f"{name} {figures[name]} (limit {limit})" for name, limit in LIMITS.items())
    result(not over, f"{summary} on {origin}")


if __name__ == "__main__":
    main()
