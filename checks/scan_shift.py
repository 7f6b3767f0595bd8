import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import cells
import netlist

CHAINS = 16
PATTERN_BITS = 64
HALF_PERIOD_NS = 2.5


def result(passed, figure):
    print(f"CHECK scan_shift {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", cell)


# CHAIN TRACE
# From scan_out[i] back through buffers, inverters and each flop's SI pin to scan_in[i].
def trace(design, drivers, chain):
    bit = f"scan_out[{chain}]"
    flops = []
    inverted = 0
    for _ in range(len(design.cells) + 2):
        if bit == f"scan_in[{chain}]":
            return list(reversed(flops)), inverted
        if bit.startswith("1'b"):
            raise netlist.NetlistError(f"chain {chain} is tied to {bit}")
        source = drivers.get(bit)
        if source is None:
            raise netlist.NetlistError(f"chain {chain}: {bit} has no driver")
        if source[0] == "port":
            raise netlist.NetlistError(f"chain {chain} starts at {bit}")
        if source[0] == "assign":
            bit = source[1]
            continue
        instance = source[1]
        cell, pins = design.cells[instance]
        base = base_name(cell)
        if base.startswith("SDF"):
            flops.append(instance)
            inverted ^= 1
            bit = pins["SI"][0]
        elif base.startswith(("BUF", "HB")):
            bit = pins["A"][0]
        elif base.startswith("INV"):
            inverted ^= 1
            bit = pins["A"][0]
        else:
            raise netlist.NetlistError(f"chain {chain} passes through {instance} ({cell})")
    raise netlist.NetlistError(f"chain {chain} loops")


# TESTBENCH
def testbench(design, steps):
    connections = []
    for port in design.inputs:
        if port in ("clk_core", "clk_mac"):
            connections.append(f".{port}(clock)")
        elif port in ("rst_core_n", "rst_mac_n", "scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{port}({{{width(design.inputs[port])}{{1'b0}}}})")
    connections.append(".scan_out(scan_out)")
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{CHAINS - 1}:0] scan_in = 0;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] stimulus [0:{steps - 1}];
  reg [{CHAINS - 1}:0] expected [0:{steps - 1}];
  reg [{CHAINS - 1}:0] compared [0:{steps - 1}];
  integer misses [0:{CHAINS - 1}];
  integer step;
  integer chain;

  wadmal_acq dut ({', '.join(connections)});

  always #{HALF_PERIOD_NS} clock = ~clock;

  initial begin
    $readmemb("stimulus.mem", stimulus);
    $readmemb("expected.mem", expected);
    $readmemb("compared.mem", compared);
    for (chain = 0; chain < {CHAINS}; chain = chain + 1)
      misses[chain] = 0;
    for (step = 0; step < {steps}; step = step + 1) begin
      scan_in = stimulus[step];
      @(posedge clock);
      #1;
      for (chain = 0; chain < {CHAINS}; chain = chain + 1)
        if (compared[step][chain] && scan_out[chain] !== expected[step][chain])
          misses[chain] = misses[chain] + 1;
    end
    for (chain = 0; chain < {CHAINS}; chain = chain + 1)
      $display("CHAIN %0d MISSES %0d", chain, misses[chain]);
    $finish;
  end
endmodule
"""


def width(span):
    return 1 if span is None else abs(span[0] - span[1]) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="wadmal_acq")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    if not Path(arguments.netlist).exists():
        result(False, f"{arguments.netlist} does not exist")
    try:
        design = netlist.Netlist(arguments.netlist, arguments.top)
        outputs = {name: found for name, (_, found) in cells.cell_ports().items()}
        outputs["fakeram7_64x21"] = {"rd_out"}
        drivers = design.drivers(lambda cell: outputs.get(re.sub(r"_(L|SL)$", "_R", cell), ()))
        chains = [trace(design, drivers, chain) for chain in range(CHAINS)]
    except (netlist.NetlistError, cells.SetupError, KeyError, OSError) as error:
        result(False, f"trace failed: {error}")

    lengths = [len(flops) for flops, _ in chains]
    if min(lengths) == 0:
        result(False, f"chain {lengths.index(0)} holds no flop")
    chained = [flop for flops, _ in chains for flop in flops]
    scan_flops = [name for name, (cell, _) in design.cells.items() if cell.startswith("SDF")]
    if len(set(chained)) != len(chained) or set(chained) != set(scan_flops):
        result(False, f"{len(set(scan_flops) - set(chained))} scan flops on no chain, "
                      f"{len(chained) - len(set(chained))} on two chains")

    # PATTERNS
    # The bit applied before edge t leaves the chain after edge t + length - 1.
    steps = max(lengths) + PATTERN_BITS
    generator = random.Random(2024)
    stimulus = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(steps)]
    expected = [[0] * CHAINS for _ in range(steps)]
    compared = [[0] * CHAINS for _ in range(steps)]
    for chain, (flops, inverted) in enumerate(chains):
        for step in range(len(flops) - 1, steps):
            expected[step][chain] = stimulus[step - len(flops) + 1][chain] ^ inverted
            compared[step][chain] = 1
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("compared", compared)):
        (out / f"{name}.mem").write_text("".join("".join(map(str, reversed(row))) + "\n" for row in rows))
    (out / "scan_shift_tb.v").write_text(testbench(design, steps))

    # SIMULATION
    try:
        files = cells.prepare(arguments.netlist, out / "cells", "icarus")
    except (cells.SetupError, OSError) as error:
        result(False, f"model setup failed: {error}")
    compile_log = out / "compile.log"
    with open(compile_log, "w") as log:
        built = subprocess.run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v"]
                               + [str(Path(name).resolve()) for name in files], cwd=out, stdout=log, stderr=log)
    if built.returncode:
        result(False, f"iverilog failed, see {compile_log}")
    try:
        run = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=out, capture_output=True, text=True,
                             timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        result(False, f"simulation passed its {arguments.timeout} s limit")
    (out / "simulation.log").write_text(run.stdout + run.stderr)
    misses = {int(chain): int(count) for chain, count in re.findall(r"^CHAIN (\d+) MISSES (\d+)$", run.stdout, re.M)}
    if run.returncode or len(misses) != CHAINS:
        result(False, f"simulation ended without a result for every chain, see {out / 'simulation.log'}")

    failing = [f"{chain} ({misses[chain]} of {steps - lengths[chain] + 1} bits)" for chain in range(CHAINS) if misses[chain]]
    if failing:
        result(False, f"chains failing to shift: {', '.join(failing)}")
    result(True, f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({len(chained)} in all) shift "
                 f"{PATTERN_BITS} or more bits each at 200 MHz")


if __name__ == "__main__":
    main()
