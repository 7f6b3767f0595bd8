# Wadmal-ACQ

Wadmal-ACQ is the burst-mode equalizer and clock acquisition engine of a 50G-PON OLT
receiver. In each upstream burst's preamble it locks the sampling phase through the receive
DSP's interpolator, then trains the DSP's 16-tap feed-forward equalizer by block least
squares (LDL^T on eight single-port SRAM banks) against the known preamble pattern. It is one
flat block, `wadmal_acq`, on ASAP7 at 1.125 GHz, delivered as a hard macro of which the OLT
chip places four copies.

![routed design](runs/images/route_small.png)

The picture is the routed design of run full-12, release 1.4 (`make readme-image`: M2 blue, M3
green, M4 yellow, M5 orange, M6 magenta, M7 cyan, the M8 and M9 grid hatched grey; the eight
banks stand in two columns near the east edge).

**Status: signed off, release 1.4.** Run full-12 took release 1.4's RTL (351d177) from
synthesis to GDS, and `make signoff THREADS=14 SIGNOFF_ARGS=--record` on that tree (f97a1da)
gave SIGNOFF PASS in both modes at SS, TT and FF, with 30 checks passed; its record is the
release commit 2323ddf (runs/port_flop_1_4.rst). The own checks pass on the final database,
netlist and hand-off views, the solver regression and the reset crossing bench pass, and each
fails on its fault case. A plain `make signoff` on a clean clone of 2323ddf was not run.
`make ci` on 2323ddf fails at `model-test`, whose case generator did not yet give the locked
`reset_core` case; e4afc8b mends the model and the generator and touches nothing that the
flow or sign-off reads.
After the release, a test was added and nothing else: the extra bench case `lock_threshold`
with its planted fault (`make bench-case-fault`, in `make ci` and `make signoff`), which
catches a lock detector that takes an error of exactly `-lock_threshold` as outside the
threshold, a fault that passed every test of release 1.4 (runs/mutants.rst). Run full-13
repeated full-12 on that tree (a73c195) from an empty build folder, and a plain `make signoff
THREADS=14` there gave SIGNOFF PASS with 31 checks, the record among them, and the same
figures.
`signoff/pending` is empty. Releases 1.3 (e8a1cdf, run full-11), 1.2 (62a7979, run full-10),
1.1 (9e7bf4c, run full-9) and 1.0 (af79a5b, run full-7) stay buildable from their own commits.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty, extracted | 888.889 ps | setup +13.5 ps at SS (+236.3 at TT, +335.2 at FF), `func` | sign-off, full-12 |
| hold, extracted | 0 ps | +19.4 / +13.2 / +6.6 ps at SS / TT / FF, `func` and `shift` | sign-off, full-12 |
| `rst_core_n` to the port's open flop | 0.889 ns (doc/interface.rst, Resets) | met in both modes at every corner (773.2 ps at SS in `func`) | sign-off; `scripts/timing_paths.tcl`, full-12 |
| `mac_in_tready` still within 1.6 ns before a rising edge | every change, a core reset included | met: every path to the port starts at `u_fifo_in.wr_open` on a `clk_mac` rising edge, no latch or reset pin in its fan-in; setup slack 1,377.6 / 1,442.4 / 1,478.1 ps at SS / TT / FF in `func` | `scripts/timing_paths.tcl`, full-12 |
| burst: first preamble beat to tap load | 1,800 cycles | 1,118 cycles on RTL and on the final netlist | sign-off bench; `make check-latency`, full-12 |
| solve: last window beat to tap load | 640 cycles | 530 cycles on RTL and on the final netlist | same |
| sample pins to phase pins | 7 cycles | 7 cycles on RTL and on the final netlist | same |
| cells | about 78,500 planned (doc/spec.rst, Planned size); 1.1's targets: solver at most 50,000 kept-hierarchy, block at most 80,000 flat | 78,287 after flat synthesis, 79,859 placed; solver 47,123 (1.1, unchanged since) | sign-off, full-12; `make units` at full-9 |
| outline | 1.4:1, 54% starting utilization; die at most 26,755 um2 | 169.344 um x 120.960 um core, die 21,973.1 um2, 54% at the start | sign-off, full-12 |
| SLVT share | at most 35% of cells | 10.6% (8,431 of 79,859) | `make check-slvt_share`, full-12 |
| idle over full-load cell power at TT | at most 15% | 13.1% (2.196 over 16.722 mW), routed, extracted | `make check-power_ratio`, full-12 |
| static IR drop | 3% | 1.70% (11.9 mV) at 27.0 mW | sign-off, full-12 |
| solver regression | bit exact | 2,000 of 2,000 solves, done 523 cycles after start; the planted fault fails | `make solver-regress solver-fault`, full-12 |
| mutants | 26 of 30, 14 of 20 in control | 90.0% and 85.0%, the six survivors of 1.2, analysed in runs/mutants.rst | sign-off, full-12 |
| coverage | 90% of lines and branches | 100.0% of lines, 99.1% of branches | sign-off, full-12 |
| routing | no marker | 0 after the router's last pass, after the ECO's route and in sign-off's routing check | full-12 |
| DRC, LVS | no marker beyond the stock blocks' | 0 beyond stock on sign-off's draw (47 of 234 windows); LVS clean | sign-off, full-12 |
| slew, clock slew | Liberty's, 60 ps on clocks | sign-off's electrical and clocks checks pass at every corner | sign-off, full-12 |
| scan shift, four-state after reset, scripted places, hand-off views, assertions | pass | pass on the final netlist, database and views, and the benches with assertions on; each check fails on its fault case | `make own-checks bench-assertions`, full-12 |
| MAC input across a core reset | the block and every MAC register in the 1.6 ns budget agree on every transfer, and the port moves only on `clk_mac` rising edges (doc/interface.rst, Resets) | 410 of 410 runs: five kinds of cut packet, 21 fall times, MAC registers at the edge and 0.5, 1.0 and 1.6 ns before it; fails on the RTL of 1.2 and 1.3 and on the planted fault; zero-delay | `make reset-crossing reset-crossing-fault`, full-12 |

Every figure of run full-12 comes from `make signoff` on the tree of f97a1da; those marked
sign-off are from its sign-off (`runs/signoff.csv` holds the recorded figures). The bank timing and
power in them rest on the banks' typical-only view and are estimates.

## Release 1.4 against 1.3

| figure | 1.3 (full-11) | 1.4 (full-12) |
|---|---|---|
| cells after flat synthesis | 78,811 | 78,287 |
| cell area, die | 11,404 um2, 22,162.9 um2 | 11,315.8 um2, 21,973.1 um2 |
| setup slack at SS, TT, FF | +2.2, +249.6, +329.3 ps | +13.5, +236.3, +335.2 ps |
| hold slack at SS, TT, FF | +18.8, +15.1, +8.0 ps | +19.4, +13.2, +6.6 ps |
| power at TT, idle ratio | 27.03 mW, 12.7% | 27.04 mW, 13.1% |
| static drop | 1.93% | 1.70% |
| wire length | 505,138 um | 501,474 um |
| `mac_in_tready` after a core reset | up to 151.7 ps inside the MAC's budget (SS) | only on rising edges |

The record (runs/port_flop_1_4.rst) gives the cause and the fix, the bench results before
and after, the stages of run full-12, the worst paths and the port launch check.

## Releases

| release | commit | run | record |
|---|---|---|---|
| 1.4 | 2323ddf | full-12 | runs/port_flop_1_4.rst |
| 1.3 | e8a1cdf | full-11 | runs/port_latch_1_3.rst |
| 1.2 | 62a7979 | full-10 | runs/reset_crossing_1_2.rst |
| 1.1 | 9e7bf4c | full-9 | runs/solver_1_1.rst |
| 1.0 | af79a5b | full-7 | runs/signoff_full7.rst |

### After release 1.4

- New case `lock_threshold` (tests/cases/README.rst): errors of exactly `-T`, `T`,
  `-(T + 1)` and `T + 1` before the lock, so that either edge of the lock detector moved by
  one step moves the lock beat. Sign-off plays it as an extra bench, and `make
  bench-assertions` with the other runs.
- `make bench-case-fault` plays it on the RTL with `tests/faults/lock_threshold_low.patch`
  (`>= -threshold` made `> -threshold`, which passed the twelve locked cases and
  `integrator_clip`) and fails unless it fails with a mismatch at the pins; it fails there
  with the lock beat 16 in place of 12.
- The RTL, constraints and flow are release 1.4's. Run full-13 (runs/mutants.rst) repeated
  full-12 on a73c195 and signed off with the same figures.

### Release 1.4

Release 1.4 mends the port of `mac_in_tready`. In 1.3 it came from a latch open while
`clk_mac` was high, so a core reset that reached the latch in its last 151.7 ps before it
closed (SS, run full-11) moved the port inside the MAC's 1.6 ns budget, and a MAC register
near the full budget could retire a beat that the block did not take.

Closed in this release:

- `mac_in_tready` is the input FIFO's open flop (`u_fifo_in.wr_open`), a `clk_mac`
  rising-edge flop that takes the `clk_mac` copy of the core reset at its D input, so the
  port moves only just after rising edges (review R20). A fall closes the port just after
  the first rising edge that finds the copy at the flop, and the beat that both sides take
  there is flushed with its packet (R14). The flop opens one edge after the FIFO has room.
- The latch, its `[[allow]]` entry and its timing bound are gone; the open flop is a scan
  flop, and `rst_core_n` is bounded to its D pin in both modes.
- `scripts/timing_paths.tcl` fails when a latch or a reset pin is in the fan-in of
  `mac_in_tready` or a path to it starts elsewhere than a `clk_mac` rising-edge flop. It
  passes on full-12 at every corner and in both modes, and fails on release 1.3's routed
  design (runs/port_flop_1_4.rst).
- `make reset-crossing` requires every change of the port to fall on a `clk_mac` rising
  edge, the port low at every rising edge in core reset but the first after the fall and at
  the first four edges after the core leaves reset. It fails on the RTL of 1.2 (1,649 failed
  checks) and 1.3 (569), and on its planted fault, `tests/faults/port_follows_reset.patch`.
  The last check catches a mutant that the first sign-off of full-12 left alive.
- The ECO routes again every net whose pins its repairs changed. In the first sign-off of
  full-12 a buffer that `repair_timing` removed left its load on the driver's net with the
  old wire, and routing, LVS and parasitics failed on that open.
- The released testbench and the `reset_core` case, changed in the lock, pass with all 16
  runs.
- The outline is 1.2's again (175.392 um by 125.280 um), with 1.2's pins and straps.

Open, with the reasons in runs/port_flop_1_4.rst:

- The open flop takes the reset copy asynchronously and can go metastable. It has 1.378 ns of
  slack at SS to settle before the MAC's budget, which we judge ample, but no MTBF figure is
  computed.
- The benches are zero-delay. A fall that reaches the flop after a rising edge closes the port
  one edge later than the bench's rule, which the interface states from the routed delays
  (0.642 ns before an edge at SS).
- The port opens exactly at the fourth `clk_mac` edge after the core leaves reset, on the
  specification's limit of four.
- Only sign-off's own DRC draw (47 of 234 windows) ran on full-12's GDS.
- A plain `make signoff` on a clean clone of the release commit was not run.
- The items left open at release 1.2 stand: the `rst_mac_n` timing on `clk_core` derived and
  not simulated, the static drop, the unknown cause of DRT-1231, six surviving mutants, no
  search of shift-mode crossings and no shift timing model, models without OCV, typical-only
  banks, and `make -n signoff` running recipes.

The ECO stage's script changed in this release and ran on full-12 (9 buffers, 1 buffer removed,
11 hold buffers, 0 markers after its route); no ECO or metal-change script became unneeded.

### Release 1.3

Release 1.3 mends the first `clk_mac` edge after a core reset. In 1.2 the block counted a
transfer from `mac_in_tready`'s level at the falling edge, while the port itself fell with
`rst_core_n` at any time, so a MAC register that takes the port after the falling edge saw
it low where the block had taken the beat. A configuration sent after the reset was lost, or
its re-sent last beat became a phantom descriptor.

Closed in this release:

- `mac_in_tready` comes from a latch open while `clk_mac` is high (`u_ready_latch`), which
  holds the port from each falling edge to the next rising edge; the block counts a
  transfer from that level, so every MAC register in the 1.6 ns budget agrees with it in
  simulation (review R20). A reset that reaches the latch while `clk_mac` is high closes the
  port for the next rising edge (R14, released case `reset_core`); one that comes later
  closes it just after that edge, whose beat both sides take and the flush drops.
- The falling-edge register of 1.2 is gone, so no functional flop is left out of the scan
  chains but the synchronizers' flops with asynchronous pins; the latch has no scan twin.
- `make reset-crossing` has MAC registers at the edge and 0.5, 1.0 and 1.6 ns before it, and
  the two configuration cases of the fault, in 410 runs. It fails on 1.2's RTL (750 failed
  checks) and on its planted fault, `tests/faults/ready_latch_bypassed.patch`.
- The released testbench's input ready check, changed in the lock, passes with all 16 runs.
- The interface, the specification, the integration notes, review rows R14, R19 and R20, the
  crossing entries and the constraints' reasons state the latch's behaviour.

Open, with the reasons in runs/port_latch_1_3.rst:

- The port latch window: after a core reset that reaches the latch in its last 151.7 ps
  before it closes at SS (100.3 ps at TT, 73.9 ps at FF), `mac_in_tready` changes inside the
  MAC's 1.6 ns budget, and a MAC register near the full budget can disagree with the block
  on that edge. The port's valid window is 7.5 ps longer than half a period, less 38 ps of
  uncertainty, so no placement of one latch closes it; the timer cannot time the
  asynchronous fall, and the figure comes from `scripts/timing_paths.tcl`.
- The outline grew by 0.756 um by 0.540 um with the netlist, so the pins and the M9 straps
  moved (doc/integration.rst).
- Only sign-off's own DRC draw (47 of 234 windows) ran on full-11's GDS.
- A plain `make signoff` on a clean clone of the release commit was not repeated.
- The items left open at release 1.2 stand, but for the MAC path length, which the latch
  replaces with the window above.

No ECO or metal-change script of 1.2 became unneeded: the ECO stage is the flow's own scripted
repair, and it repaired full-11 too (2 buffers, 13 hold buffers, 0 markers after its route).

### Release 1.2

Release 1.2 mends the crossing of the core reset into the `clk_mac` side. In 1.1 the packet
filter and the input FIFO's write pointer decided a transfer at the first `clk_mac` edge
after `rst_core_n` fell from the asynchronous fall of `mac_in_tready` itself, while the MAC
decides it from the port through its 1.6 ns input path. A configuration's last beat taken by
the MAC on that edge was not taken by the block, so the next descriptor was dropped as the
rest of a cut packet, and the tail of a packet whose first beat was cut this way was queued.
The status FIFO's read side and the `dropped` and `bad_count` counters took the other
domain's reset asynchronously in their D logic in the same way.

Closed in this release:

- The block counts a transfer from `mac_in_tready`'s level at the `clk_mac` falling edge
  before each rising edge, the level that the MAC's input register sees through its 1.6 ns
  budget (doc/interface.rst, Resets). The port still falls with the pin.
- No flop that keeps its value through a reset takes the other domain's reset
  asynchronously: the `clk_mac` side takes the core reset through `acq_flush_sync`, and the
  `clk_core` side takes the MAC reset through a two-flop synchronizer (review R19).
- `make reset-crossing` cuts packets with `rst_core_n` at seven fall times around a `clk_mac`
  edge against a MAC that sees the port 1.6 ns late. It fails on 1.1's RTL and on its
  planted fault, and passes on 1.2's.
- The specification and the interface state the reset timing at the MAC ports, and a set
  of sentences that were false or left a rule to guess are corrected.
- The ECO repaired a routed design for the first time since its route was made single
  (3 cells resized, 37 buffers), and that route ended with no marker.

The release commit 62a7979 holds only the record of run full-10, and a plain sign-off on a clean clone
ran on it. The commits after it add only the run's record, figures, pictures and notes.

Open, with the reasons in runs/reset_crossing_1_2.rst:

- Agreement on the first `clk_mac` edge after `rst_core_n` falls rests on the MAC's register
  seeing `mac_in_tready` at the end of its 1.6 ns budget. A MAC with a shorter input path can
  see the port low where the block took the beat (doc/interface.rst, Resets;
  doc/integration.rst).
- The `rst_mac_n` timing on `clk_core` edges in the specification was derived from the RTL
  and has no test of its own.
- The DRC deck has checked 223 of the 234 windows of the full-10 GDS in 18 draws (213 after
  twelve). The 11 windows left, five of them in the east column over the outer banks, are
  listed in runs/reset_crossing_1_2.rst.
- The items left open at release 1.1 stand: the static drop with the first M9 pair near the
  west edge, the unknown cause of DRT-1231, six surviving mutants, no search of shift-mode
  crossings and no shift timing model, models without OCV, typical-only banks, and
  `make -n signoff` running recipes.

### Release 1.1

Release 1.1 recovers area in the solver without changing anything at the pins. The solver
runs one column template in all four lanes (doc/spec.rst, Schedule), the matrix loader
normalizes one lag at a time, and the lanes, the reciprocal and the control lose the logic
that the template makes redundant. The release commit 9e7bf4c holds its own record, and a
plain sign-off ran on it (runs/solver_1_1.rst). The commits after it added only the run's
record, figures, pictures and notes.

Closed in this release:

- The solver is 47,123 cells with the hierarchy kept (72,538 in 1.0) and the block 78,526
  after flat synthesis (98,861), both within the plan's targets of 50,000 and 80,000.
- The model's schedule script replays the template with 1.0's lane latencies and fails on a
  bank conflict, a value read after reuse, a missed term and the two facts that the lanes
  and the reciprocal rely on; the RTL waits exactly what it gives (review R15 to R18).
- A solver-level regression of 2,000 random solves checks the solver bit exactly against the
  model, and the locked bench also runs with the RTL's assertions on.
- Surviving mutant 110 of the first draw is caught by a new extra bench case,
  `integrator_clip`.
- The ECO routes at most once, and a route that stops on a pin without access point is
  routed afresh once by the next stage.
- Release 1.0's commit is af79a5b, which holds its own record.

Open, with the reasons in runs/solver_1_1.rst:

- The static drop rose from 1.14% to 1.65%: the first M9 pair now lies 8.8 um in from the
  west edge, where the worst points are, leaving the chip's grid 1.35% of the 3%.
- The ECO had nothing to repair in full-8 and full-9, so its new single route has not run on
  1.1, and the cause of DRT-1231 on untouched scan pins is still not known.
- The DRC deck has checked 216 of the 234 windows of the full-9 GDS in 13 draws, and the map
  was still growing (193 after nine draws). The 18 windows left, six of them in the east
  column over the outer banks, are listed in runs/solver_1_1.rst.
- Six mutants survive, none visible at the ports (runs/mutants.rst).
- Sign-off does not search shift-mode crossings, and the hand-off has no shift timing model.
- The timing models carry no on-chip variation.
- The banks have only a typical view, so every figure through them is an estimate.
- `make -n signoff` runs the recipe, since it calls `$(MAKE)`.

### Release 1.0

Release 1.0 is the design as signed off in run full-7. The run itself was made on a clean
clone of commit 763a017 with `SIGNOFF_ARGS=--record`, which renews `runs/signoff.csv`
without comparing it, so 763a017 still holds full-6's record, and a plain `make signoff`
there fails on `record` alone. Commit af79a5b holds full-7's record and nothing else that
the build reads, and it is the release commit. A clean checkout of af79a5b under the current
lock passes `signoff lock` and `make ci` (runs/solver_1_1.rst). From 1.1 on, the record is
committed before a release commit is named, and the release run is a plain `make signoff`.

Closed in release 1.0:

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

Open at release 1.0, with the reasons in runs/signoff_full7.rst:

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

Release 1.4's RTL is frozen at commit 351d177, whose first full pass (run full-12) has routed.
Its change against 1.3 came from a listed miss of 1.3 (the port latch window), review finding
R20 and a failing test (the reset crossing bench's edge check), and touches only the input
FIFO's write side and the port of `mac_in_tready`.

Release 1.3's RTL is frozen at commit 2265ec4, whose first full pass (run full-11) has routed.
Its change against 1.2 came from a failing test (the extended reset crossing bench) and
review finding R20, and touches only the port of `mac_in_tready` and the stream receiver's
handshake.

Release 1.2's RTL is frozen at commit 080a04b, whose first full pass (run full-10) has
routed. Its change against 1.1 came from a failing test (the reset crossing bench) and review
finding R19, and touches only the reset crossings and the stream receiver's handshake.

Release 1.1's RTL is frozen at commit 7d4fefd, the second size attempt, whose first full pass
(run full-9) has routed. From there on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. The first attempt's RTL (dc86105)
routed in run full-8. Both changed the solver and the matrix loader for the area targets of
release 1.1's plan; every other module is 1.0's.

Release 1.0's RTL was frozen at commit f20eaa0. From there on, an RTL change needed a reason from a
report, a review finding or a failing test, named in its commit message. The last change
before the freeze came from the sign-off `rtl` check run on the stitched placement: the
status FIFO now stores only its 57 varying bits, the reciprocal's constant Booth digits
are logic instead of flops, and synthesis keeps the sequencer's state binary. With these,
`rtl` and `equiv` pass on the synthesized netlist (one compare point,
`u_solver.u_matrix_loader.shift_q[5]`, rests on random cycles). Runs full-3 to full-7 are
built from this commit.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface, design review table, integration notes |
| `model/` | bit-exact Python reference model, the solver's column template and its replay, bench and solver case generators |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench, a player of the cases in `tests/cases/`, the solver-level bench and the reset crossing bench |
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
(sign-off builds it without them) and a planted fault that they must catch, the
`lock_threshold` case on its planted fault (`make bench-case-fault`), the mutants,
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

