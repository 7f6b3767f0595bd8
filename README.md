# Wadmal-ACQ

Wadmal-ACQ is the burst-mode equalizer and clock acquisition engine of a 50G-PON OLT
receiver. In each upstream burst's preamble it locks the sampling phase through the receive
DSP's interpolator, then trains the DSP's 16-tap feed-forward equalizer by block least
squares (LDL^T on eight single-port SRAM banks) against the known preamble pattern. It is one
flat block, `wadmal_acq`, on ASAP7 at 1.125 GHz, delivered as a hard macro of which the OLT
chip places four copies.

![placed design](runs/images/place_small.png)

The picture is the placed design of run place-3 (flops by unit: banks blue, solver lanes red,
correlator green, clock recovery dark blue; combinational cells grey).

**Status: not signed off.** The design is placed and meets setup at placement. Scan
chains, the clock tree and global routing have run once (runs/backend_first.rst); detailed
routing, GDS, the hand-off views and the full sign-off run are not done yet. The open items
are listed in `signoff/pending` and below.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 888.889 ps | WNS +11.8 ps, TNS 0 at placement, ideal clocks | place-3, e149d75 |
| burst: first preamble beat to tap load | 1,800 cycles | 1,118 cycles (`bench_burst_cycles`, workload) | RTL bench, e149d75 |
| solve: last window beat to tap load | 640 cycles | 530 cycles (`bench_solve_cycles`) | RTL bench, e149d75 |
| sample pins to phase pins | 7 cycles | 7 cycles (`bench_phase_cycles`) | RTL bench, e149d75 |
| placed cells | about 50,000 | 98,904 cells after synthesis at `CORR_LANES` = 2 (miss) | place-3, e149d75 |
| outline | 1.4:1, 54% starting utilization | 187.488 um x 133.920 um core, 54% | place-3, e149d75 |
| SLVT share | at most 35% of cells | 8.7% at placement | place-3, e149d75 |
| idle over full-load cell power at TT | at most 15% | 12.5% (0.930 over 7.467 mW) on the synthesized netlist, no clock tree or parasitics | `make check-power_ratio`, e149d75 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | signoff mutants, e149d75 |
| coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | signoff coverage, e149d75 |
| setup and hold after global route | 0 ps | setup -27.7 ps, hold -4.6 ps on global-route parasitics, no overflow | route-1, e149d75 |
| routing, static IR drop, DRC, LVS, sign-off timing | sign-off | not run yet | |

Bench figures come from `signoff run signoff/wadmal_acq.toml --only lock,design,bench`
on the RTL. The slack comes from the flow's placement stage and is not a sign-off figure.

## RTL freeze

The RTL is frozen at commit f20eaa0. From there on, an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message. The last change
before the freeze came from the sign-off `rtl` check run on the stitched placement: the
status FIFO now stores only its 57 varying bits, the reciprocal's constant Booth digits
are logic instead of flops, and synthesis keeps the sequencer's state binary. With these,
`rtl` and `equiv` pass on the synthesized netlist (one compare point,
`u_solver.u_matrix_loader.shift_q[5]`, rests on random cycles). The layout of run full-1
predates this change and must be rebuilt from it.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface, design review table, integration notes |
| `model/` | bit-exact Python reference model, the planned solver schedule, bench case generator |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench, a player of the cases in `tests/cases/` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk` and `flow/backend.mk` |
| `scripts/` | floorplan check and its fault case |
| `checks/` | own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

This runs the model's self-tests, the bench, the mutants, the flow through detailed
placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal bank placement or an unconnected supply), the floorplan check with its fault case,
and `signoff run --early` on the placed database. `.ci/run` calls it on a clean clone.
`make place` alone rebuilds the placed database; a stage runs again only when the content of
its inputs changes.

## Open items

- Size: the solver alone is about 71,000 cells, against a plan of about 50,000 for the whole
  block. With one correlator lane the block would still be 87,888 cells, so `CORR_LANES`
  stays at 2 until the solver's area is reduced (runs/corr_lanes.rst, `signoff/pending`).
- Idle power is measured only on the synthesized netlist, without clock tree or parasitics.
- Detailed routing, fill, GDS, hand-off views and the full sign-off run are not done.
  `make cts`, `make route`, `make final` and `make views` exist (`flow/backend.mk`), but
  only the stages through global route have completed a run. `make signoff` does not exist
  yet.
- The scripted register places are held only at placement; the 0.5 um check after routing
  cannot run until there is a routed database.
