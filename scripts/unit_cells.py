#!/usr/bin/env python3
import re
import sys

# UNIT ROWS
# Rows and their modules as in the 1.0 cells-by-unit table. The first six rows make up the solver, and
# a row label counts the instances of its last module. The correlator's own lane selects (16 cells in
# 1.0) count with the top level, as they did in the 1.0 table.
ROWS = [
    ("solver control, broadcast file, operand select", ["acq_solver"]),
    ("{} solver lanes (acq_mac_lane)", ["acq_mac_lane"]),
    ("matrix loader", ["acq_matrix_loader"]),
    ("reciprocal", ["acq_reciprocal"]),
    ("tap rounding", ["acq_tap_round"]),
    ("{} bank wrappers", ["acq_bank"]),
    ("{} correlator lanes (acq_corr_lane)", ["acq_corr_lane"]),
    ("timing recovery", ["acq_timing_recovery"]),
    ("stream receiver, FIFOs, status, sequencer", ["acq_stream_rx", "acq_async_fifo", "acq_status_tx", "acq_sequencer"]),
    ("preamble generator, ingress", ["acq_preamble_gen", "acq_ingress"]),
    ("synchronizers, clock gates, top level", ["acq_sync", "acq_reset_sync", "acq_clock_gate", "acq_correlator", "wadmal_acq"]),
]
SOLVER_ROWS = 6
SOLVER_MODULE = "acq_solver"

# Flops are told from the other cells by their ASAP7 names. Latches (DHL, DLL) and clock gates (ICG)
# are not flops.
FLOP = re.compile(r"^(DFF|ASYNC_DFF|SDF)")


class ReportError(Exception):
    pass


def base_name(module):
    # read_slang names each instance's module after its path (acq_bank$wadmal_acq.u_solver.gen_bank[7].u_bank),
    # and Yosys names a parameterized one $paramod\acq_sync\WIDTH=...
    name = module.lstrip("\\")
    if name.startswith("$paramod"):
        name = name.split("\\")[1] if "\\" in name else name
    return name.split("$")[0]


def parse(text):
    modules = {}
    total_cells = None
    top = None
    sections = re.split(r"^=== (.+) ===$", text, flags=re.M)
    if len(sections) < 3:
        raise ReportError("no module sections")

    for header, body in zip(sections[1::2], sections[2::2]):
        if header == "design hierarchy":
            match = re.search(r"^\s*(\d+)\s+(?:\S+\s+)?cells$", body, flags=re.M)
            top_match = re.search(r"Chip area for top module '\\?([^']+)'", body)
            if not match or not top_match:
                raise ReportError("hierarchy section without cell total or top module")
            total_cells = int(match.group(1))
            top = top_match.group(1)
            continue

        module = {"cells": None, "types": {}, "children": {}}
        group = None
        for line in body.splitlines():
            fields = line.split()
            if not fields or not fields[0].isdigit():
                group = None
                continue
            count = int(fields[0])
            if fields[-1] == "cells" and len(fields) in (2, 3):
                module["cells"] = count
                group = "types"
            elif fields[-1] == "submodules" and len(fields) in (2, 3):
                group = "children"
            elif group and len(fields) in (2, 3):
                name = fields[-1].lstrip("\\")
                module[group][name] = module[group].get(name, 0) + count
        if module["cells"] is None and not module["children"]:
            raise ReportError(f"module {header} has neither cells nor submodules")
        if module["cells"] is not None and sum(module["types"].values()) != module["cells"]:
            raise ReportError(f"module {header}: cell types do not add up to {module['cells']}")
        modules[header.lstrip("\\")] = module

    if total_cells is None:
        raise ReportError("no design hierarchy section")
    if top not in modules:
        raise ReportError(f"top module {top} has no section")
    return modules, top, total_cells


def instance_counts(modules, top):
    counts = {}

    def visit(name, multiplier):
        if name not in modules:
            return
        counts[name] = counts.get(name, 0) + multiplier
        for child, number in modules[name]["children"].items():
            visit(child, multiplier * number)

    visit(top, 1)
    return counts


def own_cells(module):
    cells = module["cells"] or 0
    flops = sum(number for cell, number in module["types"].items() if FLOP.match(cell))
    return cells, flops


def subtree_cells(modules, name):
    cells = own_cells(modules[name])[0]
    for child, number in modules[name]["children"].items():
        if child in modules:
            cells += number * subtree_cells(modules, child)
    return cells


def table(modules, top, total_cells):
    row_of = {module: index for index, (_, names) in enumerate(ROWS) for module in names}
    counts = instance_counts(modules, top)
    cells = [0] * len(ROWS)
    flops = [0] * len(ROWS)
    instances = [0] * len(ROWS)
    for name, number in counts.items():
        base = base_name(name)
        if base not in row_of:
            raise ReportError(f"module {name} belongs to no unit row")
        index = row_of[base]
        module_cells, module_flops = own_cells(modules[name])
        cells[index] += number * module_cells
        flops[index] += number * module_flops
        if base == ROWS[index][1][-1]:
            instances[index] += number

    if sum(cells) != total_cells:
        raise ReportError(f"unit rows add up to {sum(cells)} cells, the hierarchy total is {total_cells}")

    # The solver target covers acq_solver and everything under it, so the first six rows must hold
    # exactly that subtree. A module of a later row placed under the solver would otherwise be left out.
    solvers = [name for name in counts if base_name(name) == SOLVER_MODULE]
    if len(solvers) != 1:
        raise ReportError(f"expected one {SOLVER_MODULE}, found {len(solvers)}")
    solver_cells = sum(cells[:SOLVER_ROWS])
    subtree = subtree_cells(modules, solvers[0])
    if solver_cells != subtree:
        raise ReportError(f"solver rows hold {solver_cells} cells, {solvers[0]} and its submodules {subtree}")

    lines = [(label.format(instances[index]), cells[index], flops[index]) for index, (label, _) in enumerate(ROWS)]
    lines.append(("solver total (rows 1 to 6)", solver_cells, sum(flops[:SOLVER_ROWS])))
    lines.append(("block total", total_cells, sum(flops)))
    return lines


def main():
    if len(sys.argv) != 2:
        print("usage: unit_cells.py SYNTH_STAT", file=sys.stderr)
        return 1
    path = sys.argv[1]
    try:
        with open(path) as report:
            text = report.read()
        lines = table(*parse(text))
    except OSError as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        return 1
    except ReportError as error:
        print(f"unit_cells: {path}: {error}", file=sys.stderr)
        return 1

    # REPORT
    width = max(len(label) for label, _, _ in lines)
    rule = f"{'=' * width}  {'=' * 9}  {'=' * 7}"
    print(rule)
    print(f"{'unit':<{width}}  {'cells':<9}  flops")
    print(rule)
    for index, (label, cells, flops) in enumerate(lines):
        if index == len(ROWS):
            print(rule)
        print(f"{label:<{width}}  {cells:<9,}  {flops:,}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
