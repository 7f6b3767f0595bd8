# Wadmal-ACQ

Wadmal-ACQ is the burst-mode equalizer and clock acquisition engine of a 50G-PON OLT
receiver. In each upstream burst's preamble it locks the sampling phase through the receive
DSP's interpolator, then trains the DSP's 16-tap feed-forward equalizer by block least
squares (LDL^T on eight single-port SRAM banks) against the known preamble pattern. It is one
flat block, `wadmal_acq`, on ASAP7 at 1.125 GHz, delivered as a hard macro of which the OLT
chip places four copies.

![routed design](runs/images/route_small.png)

The picture is the routed design of run full-7 (`make readme-image`: M2 blue, M3 green, M4
yellow, M5 orange, M6 magenta, M7 cyan, the M8 and M9 grid hatched grey; the eight banks
stand in two columns near the east edge).

**Status.** Release 1.0 is signed off: commit af79a5b, run full-7 (runs/signoff_full7.rst).
Main holds the work towards release 1.1, which recovers area in the solver
(runs/solver_1_1.rst). Its RTL meets both size targets and passes the locked testbench at
1.0's figures, the solver regression, the mutants and coverage, and the flow through
placement. It is not signed off yet. The picture and the second table are release 1.0's until
1.1 is signed off.

## Release 1.1 against 1.0, so far

| figure | target | 1.0 (full-7) | 1.1 | run |
|---|---|---|---|---|
| solver cells, hierarchy kept | at most 50,000 | 72,538 | 47,123 | `make units` |
| block cells, flat synthesis | at most 80,000 | 98,861 | 78,526 | `make synth` |
| burst, solve, phase cycles | 1,800, 640, 7 | 1,118, 530, 7 | 1,118, 530, 7 | locked testbench |
| solver regression | bit exact | not run | 2,000 of 2,000 solves, done 523 cycles after start | `make solver-regress` |
| setup slack at SS, placed | near 0 or better | +9.4 ps (place-2) | +11.4 ps, TNS 0 | `make place` |
| core, die | 1.4:1, 54% at the start; die at most 26,755 um2 | 187.488 x 133.920 um, 26,754 um2 | 169.344 x 120.960 um, 21,973 um2 | `make floorplan` |
| idle over full-load power, synthesis | at most 15% | 12.5% | 11.4% | `make check-power_ratio` on 1_synth.v |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 26, 18; 100%, 99.1% | 27, 17 (27, 16 by the locked bench alone); 100%, 99.3% | `make mutants coverage` |

## Targets and results of release 1.0

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty, extracted | 888.889 ps | setup +4.8 ps at SS (+240.0 at TT, +322.5 at FF), `func` | sign-off, full-7 |
| hold, extracted | 0 ps | +25.1 / +14.4 / +6.3 ps at SS / TT / FF, `func`; +6.3 ps at FF in `shift` | sign-off, full-7 |
| `rst_core_n` falling to `mac_in_tready` low | 1.615 ns | 0.657 ns at SS (+928.5 ps of slack on the 1.585 ns left after uncertainty) | sign-off, full-7 |
| burst: first preamble beat to tap load | 1,800 cycles | 1,118 cycles on RTL and on the final netlist | sign-off bench; `make check-latency`, full-7 |
| solve: last window beat to tap load | 640 cycles | 530 cycles on RTL and on the final netlist | same |
| sample pins to phase pins | 7 cycles | 7 cycles on RTL and on the final netlist | same |
| placed cells | about 99,000 planned (doc/spec.rst, Planned size; first estimate about 50,000) | 98,861 cells after synthesis at `CORR_LANES` = 2, 99,394 placed | sign-off, full-7 |
| outline | 1.4:1, 54% starting utilization; die at most 26,755 um2 | 187.488 um x 133.920 um core, die 26,754.4 um2, 54% at the start, 57.8% routed | sign-off, full-7 |
| SLVT share | at most 35% of cells | 9.3% (9,279 of 99,394) | `make check-slvt_share`, full-7 |
| idle over full-load cell power at TT | at most 15% | 12.1% (2.198 over 18.103 mW), routed, extracted | `make check-power_ratio`, full-7 |
| static IR drop | 3% | 1.14% (8.0 mV) at 28.4 mW | sign-off, full-7 |
| mutants | 26 of 30, 14 of 20 in control | 86.7% and 90.0%; the six survivors are analysed in runs/mutants.rst | sign-off, full-7 |
| coverage | 90% of lines and branches | 100.0% of lines, 99.1% of branches | sign-off, full-7 |
| routing | no marker | 0 after the router's last pass and in sign-off's routing check | full-7 |
| DRC, LVS | no marker beyond the stock blocks' | 0 beyond stock on the deck's sampled windows (185 of 280 over 5 draws on full-7; 275 over 31 draws on full-6); LVS clean | sign-off, full-7 |
| slew, clock slew | Liberty's, 60 ps on clocks | 0 pins over at any corner; worst clock pin 52.9 ps at TT | sign-off, full-7 |
| scan shift, four-state after reset, scripted places, hand-off views | pass | pass on the final netlist, database and views; each check fails on its fault case | `make own-checks`, full-7 |

Every figure of run full-7 comes from `make signoff` on commit 763a017 (the record landed as
af79a5b); those marked sign-off
are from its sign-off (`runs/signoff.csv` holds the recorded figures). The bank timing and power in them rest on the banks' typical-only view
and are estimates.

## Releases

| release | commit | run | state |
|---|---|---|---|
| 1.0 | af79a5b | full-7 (runs/signoff_full7.rst) | signed off |
| 1.1 | not yet | not yet | RTL and flow through placement on main (runs/solver_1_1.rst) |

### Release 1.0

Release 1.0 is the design as signed off in run full-7. The run itself was made on a clean
clone of commit 763a017 with `SIGNOFF_ARGS=--record`, which renews `runs/signoff.csv`
without comparing it, so 763a017 still holds full-6's record, and a plain `make signoff`
there fails on `record` alone. Commit af79a5b holds full-7's record and nothing else that
the build reads, and it is the release commit. A clean checkout of af79a5b under the current
lock passes `signoff lock` and `make ci` (runs/solver_1_1.rst). From 1.1 on, the record is
committed before a release commit is named, and the release run is a plain `make signoff`.

Closed in this release:

- The outline is in the locked limits as a goal, die area at most 26,755 um2, and the design
  meets it (26,754.4 um2).
- The planned size is corrected in the specification (doc/spec.rst, Planned size): about
  99,000 cells after synthesis at `CORR_LANES` = 2, against a first estimate of about 50,000.
  Nothing is pending.
- `mac_in_tready` falls at most 1.615 ns after `rst_core_n` (doc/interface.rst, Resets), and
  the path is bounded in both modes (+928.5 ps of slack at SS).
- The ECO repairs from the routed parasitics, no longer from wire load models.
- Scan chains follow the clock leaves, which took clock tree hold buffers from 3,225 to
  2,381.
- The hand-off views are built into one folder, the SDCs are plain SDC, and
  `make check-views` reads them as the chip's top level will (doc/integration.rst).

Open, with the reasons in runs/signoff_full7.rst:

- The DRC deck has checked 185 of the 280 windows of the full-7 GDS in five draws. Five
  windows of the east column, over the east banks, were in none of 36 draws on the full-6
  and full-7 layouts; the deck's choice of windows is not documented.
- After the ECO the detailed router lost the access points of scan pins on untouched flops
  (DRT-1231) when it started from routed wires, so the stage after the ECO routes the whole
  design afresh from the global routes. We have not found the cause.
- Six mutants survive, and none of them shows at the ports within the specification's
  limits (runs/mutants.rst).
- Sign-off does not search shift-mode crossings, and the hand-off has no shift timing model.
- The timing models carry no on-chip variation; checked against flat timing on a few ports,
  they read 30 to 60 ps more slack (runs/signoff_full7.rst).
- The clock gates' enables reach the gates about 250 ps after the gated clock's root
  (timing met, 66.6 ps of slack at worst).
- The banks have only a typical view, so every figure through them is an estimate.
- `make -n signoff` runs the recipe, since it calls `$(MAKE)`.

## RTL freeze

The RTL is frozen at commit f20eaa0. From there on, an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message. The last change
before the freeze came from the sign-off `rtl` check run on the stitched placement: the
status FIFO now stores only its 57 varying bits, the reciprocal's constant Booth digits
are logic instead of flops, and synthesis keeps the sequencer's state binary. With these,
`rtl` and `equiv` pass on the synthesized netlist (one compare point,
`u_solver.u_matrix_loader.shift_q[5]`, rests on random cycles). Runs full-3 to full-7 are
built from this commit.

Release 1.1 changes the solver and the matrix loader for the area targets of its plan. Its RTL
is not frozen yet; the freeze is declared here, with its commit, once the first full pass of
the new RTL has routed.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface, design review table, integration notes |
| `model/` | bit-exact Python reference model, the solver's column template and its replay, bench and solver case generators |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench, a player of the cases in `tests/cases/`, and the solver-level bench |
| `constraints/` | `func.sdc`, `func_scan.sdc` (scan ports in functional use) and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` and `flow/backend.mk` |
| `scripts/` | floorplan check and its fault case, DRC window map, scripts for the run records |
| `tests/` | bench cases (generated by `model/gen_cases.py`), own checks' fault inputs, planted faults |
| `checks/` | own checks of targets that sign-off does not measure, and the hand-off views check |
| `signoff/` | sign-off configuration, locked limits, pending items (none) |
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

This runs the model's self-tests, the bench, the bench again with Verilator's assertions on
(sign-off builds it without them) and a planted fault that they must catch, the mutants,
coverage, a short solver regression (50 solves) and its planted fault, the flow through detailed
placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal bank placement or an unconnected supply), the floorplan check with its fault case,
and `signoff run --early` on the placed database. `.ci/run` calls it on a clean clone.
`make place` alone rebuilds the placed database; a stage runs again only when the content of
its inputs changes. `make signoff` goes on through the back end and the hand-off views and
runs the whole sign-off (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the own checks
(`make own-checks`, the views check among them), the full solver regression (2,000 solves)
and the fault cases (`make check-faults`, `make solver-fault`). `make units` gives the cells
by unit from a synthesis that keeps the hierarchy.

