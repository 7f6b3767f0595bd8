import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import cells
import netlist_bench


def result(passed, figure):
    print(f"CHECK power_ratio {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="routed database, or a netlist for a figure without parasitics")
    parser.add_argument("--netlist", required=True, help="netlist on which the bench runs give the activity")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    # ACTIVITY
    # Both runs must pass on the netlist, or their activity is not the design's.
    if not Path(arguments.netlist).exists():
        result(False, f"{arguments.netlist} does not exist")
    folder = Path(arguments.out) / "bench" / Path(arguments.netlist).stem
    activity = {}
    for test in ("idle", "workload"):
        try:
            text, activity[test] = netlist_bench.run(arguments.netlist, folder, test, arguments.timeout)
        except (cells.SetupError, OSError) as error:
            result(False, str(error))
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        if not lines or lines[-1].strip() != "BENCH PASS":
            result(False, f"the {test} run on {Path(arguments.netlist).name} did not end with BENCH PASS")

    # POWER
    log = Path(arguments.out) / "power" / "power_ratio.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    settings = dict(os.environ, POWER_DESIGN=arguments.design, POWER_IDLE=str(activity["idle"]),
                    POWER_WORKLOAD=str(activity["workload"]),
                    POWER_SPEF=str(log.parent / f"{Path(arguments.design).stem}.spef"))
    with open(log, "w") as output:
        try:
            finished = subprocess.run(["openroad", "-no_splash", "-exit", "checks/power_ratio.tcl"], env=settings,
                                      stdout=output, stderr=output, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            result(False, f"power analysis passed its {arguments.timeout} s limit")
    line = re.search(r"^CHECK power_ratio (PASS|FAIL) (.*)$", log.read_text(), re.M)
    if not line:
        result(False, f"power analysis gave no result, see {log}")
    result(finished.returncode == 0 and line.group(1) == "PASS", line.group(2))


if __name__ == "__main__":
    main()
