# Wadmal-ACQ

Wadmal-ACQ is the burst-mode equalizer and clock acquisition engine of a 50G-PON OLT
receiver. In each upstream burst's preamble it locks the sampling phase through the receive
DSP's interpolator, then trains the DSP's 16-tap feed-forward equalizer by block least
squares (LDL^T on eight single-port SRAM banks) against the known preamble pattern. It is one
flat block, `wadmal_acq`, on ASAP7 at 1.125 GHz, delivered as a hard macro of which the OLT
chip places four copies.

![routed design](runs/images/route_small.png)

The picture is the routed design of run full-5 (`make readme-image`: M2 blue, M3 green, M4
yellow, M5 orange, M6 magenta, M7 cyan, the M8 and M9 grid hatched grey; the eight banks
stand in two columns near the east edge).

**Status: not signed off, because the size target is missed.** Run full-5 took the design
from synthesis to GDS, and the whole sign-off in both modes at SS, TT and FF gave SIGNOFF PASS
(runs/signoff_full5.rst). Run full-6, `make signoff` on a clean clone of commit e0fdfe0 with
an empty build folder, rebuilt every stage and gave SIGNOFF PASS again, with views and
recorded figures equal to full-5's (runs/signoff_full6.rst), and so did a whole sign-off run
of commit d6d85bc, with a stricter bench, on the same database. The own checks pass on the
final database and netlist. The one open item is the size: 98,861 cells after synthesis against
about 50,000, listed in `signoff/pending`. Three attempts at a smaller netlist missed it
(86,203 cells at best), and the specified units alone come to about 50,000
(runs/corr_lanes.rst), so the hand-off views are those of the full-5 database.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty, extracted | 888.889 ps | setup +3.2 ps at SS (+239 at TT, +314 at FF), `func` | sign-off, full-5, f20eaa0 |
| hold, extracted | 0 ps | +22.5 / +14.7 / +6.7 ps at SS / TT / FF, the same in `func` and `shift` | sign-off, full-5 |
| burst: first preamble beat to tap load | 1,800 cycles | 1,118 cycles on RTL and on the final netlist | sign-off bench; `make check-latency`, full-5 |
| solve: last window beat to tap load | 640 cycles | 530 cycles on RTL and on the final netlist | same |
| sample pins to phase pins | 7 cycles | 7 cycles on RTL and on the final netlist | same |
| placed cells | about 50,000 | 98,861 cells after synthesis at `CORR_LANES` = 2 (miss) | full-5, f20eaa0 |
| outline | 1.4:1, 54% starting utilization | 187.488 um x 133.920 um core, 54% at the start, 58% routed | full-5 |
| SLVT share | at most 35% of cells | 9.3% (9,292 of 100,420) | `make check-slvt_share`, full-5 |
| idle over full-load cell power at TT | at most 15% | 12.3% (2.232 over 18.151 mW), routed, extracted | `make check-power_ratio`, full-5 |
| static IR drop | 3% | 1.15% (8.1 mV) at 28.5 mW | sign-off, full-5 |
| mutants | 26 of 30, 14 of 20 in control | 86.7% and 90.0%; the six survivors are analysed in runs/mutants.rst | `make mutants`, bench of c881855 |
| coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | sign-off, full-5 |
| routing | no marker | 0 after the router's 7 passes and in sign-off's routing check | full-5 |
| DRC, LVS | no marker beyond the stock blocks' | 0 beyond stock on the deck's sampled windows (275 of 280 over 31 draws); LVS clean | sign-off, full-5; drc draws on full-6 |
| slew, clock slew | Liberty's, 60 ps on clocks | 0 pins over at any corner; worst clock pin 52.5 ps at TT | sign-off, full-5 |
| scan shift, four-state after reset, scripted places | pass | pass on the final netlist and database; each check fails on its fault case | `make own-checks`, full-5 |

Figures marked sign-off come from the sign-off of run full-5 (`runs/signoff.csv` holds its
recorded figures), and run full-6 reproduced them. The bank timing and power in them rest on
the banks' typical-only view and are estimates.

## RTL freeze

The RTL is frozen at commit f20eaa0. From there on, an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message. The last change
before the freeze came from the sign-off `rtl` check run on the stitched placement: the
status FIFO now stores only its 57 varying bits, the reciprocal's constant Booth digits
are logic instead of flops, and synthesis keeps the sequencer's state binary. With these,
`rtl` and `equiv` pass on the synthesized netlist (one compare point,
`u_solver.u_matrix_loader.shift_q[5]`, rests on random cycles). Runs full-3 to full-5 are
built from this commit.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface, design review table, integration notes |
| `model/` | bit-exact Python reference model, the planned solver schedule, bench case generator |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench, a player of the cases in `tests/cases/` |
| `constraints/` | `func.sdc`, `func_scan.sdc` (scan ports in functional use) and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` and `flow/backend.mk` |
| `scripts/` | floorplan check and its fault case |
| `tests/` | bench cases (generated by `model/gen_cases.py`), own checks' fault inputs, planted faults |
| `checks/` | own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records and layout pictures |
| `views/` | hand-off views (LEF, Liberty at SS, TT and FF, SDCs), generated by `make views-commit` |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

This runs the model's self-tests, the bench, the mutants, coverage, the flow through detailed
placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal bank placement or an unconnected supply), the floorplan check with its fault case,
and `signoff run --early` on the placed database. `.ci/run` calls it on a clean clone.
`make place` alone rebuilds the placed database; a stage runs again only when the content of
its inputs changes. `make signoff` goes on through the back end and runs the whole sign-off
(`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) and the own checks (`make own-checks`,
`make check-faults`).

## Open items

- Size: the solver alone is about 71,000 cells, against a plan of about 50,000 for the whole
  block. With one correlator lane the block would still be 87,205 cells, and with area
  mapping as well 86,203, so `CORR_LANES` stays at 2 (runs/corr_lanes.rst, `signoff/pending`).
  The specified units come to about 50,000 cells before the solver's sums and control.
  Sign-off's size check passes, because the locked limits plan 100,000 cells (90,388 counted
  in full-5, buffers and ties aside); the requirements' figure is about 50,000, and that is
  the one we hold the design to.
- The DRC deck of each sign-off run covers 56 of the die's 280 windows. On the full-6
  layout, 30 more draws (`--seed 2` to `--seed 31`) passed too, and together the draws
  covered 275 windows. Five windows at the east edge were in none of them and are
  unchecked (runs/signoff_full6.rst).
- The ECO's `repair_design` runs inside incremental global routing without parasitic
  estimates, so it works on wire load models (EST-0027). In full-5 it buffered four nets and
  sign-off found no slew violation, but the repair does not see the routed wires.
- Known weaknesses: the clock gates' enables reach the gates about 250 ps after the gated
  clock's root; six mutants survive, and none of them shows at the ports within the
  specification's limits (runs/mutants.rst); the specification gives no delay limit from
  `rst_core_n` to `mac_in_tready` in nanoseconds, and the set-to-output part of that path
  is not timed; sign-off does not search shift-mode crossings; `make -n signoff` runs the
  recipe, since it calls `$(MAKE)`.
