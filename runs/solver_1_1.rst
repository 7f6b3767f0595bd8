Release 1.1: solver area recovery
=================================

Release 1.1 takes cells out of the solver and keeps everything that the block does at its
pins, cycle for cycle. The solver now runs one column template in all four lanes, decoded
from a slot counter, a step counter and block and position counters, in place of 1.0's
per-lane programs with their stalls, scoreboards and the 32-entry pivot file. The matrix
loader normalizes one lag at a time through one shifter. The lanes and the reciprocal keep
1.0's pipeline and lose only the logic that the template makes redundant; the tap rounding
and the bank wrappers are 1.0's.

Release 1.0's commit
--------------------

A plain ``make signoff`` on commit 763a017 fails on ``record`` alone, because that commit's
``runs/signoff.csv`` still holds run full-6's figures. Commit af79a5b holds run full-7's
record with the same RTL, flow and views, so it is release 1.0's commit from now on. On a
clean clone of af79a5b, with an empty build folder and the current lock, ``signoff lock``
gave LOCK PASS (0 of 87 locked files missing or changed) and ``make ci THREADS=4`` exited
with 0: 13 model tests, lock, design and bench, mutants 26 of 30 and coverage passed, the
flow placed the design, the floorplan check passed and rejected its fault case, and the
early sign-off passed with 39 exceptions and 1,436 excepted endpoints.

Schedule
--------

``model/schedule.py`` replays the template cycle by cycle with 1.0's lane latencies and
prints the slots. Every slot lasts at least 19 steps, the column chain of the chain row's
scaling (step 0), its last term (step 6) and the reciprocal (13 cycles). Slots 2 to 9 are
longer, because one lane has three or four rows that take part and up to 16 bank terms.

.. code-block:: text

   slot  length  scale  last  fwd  bank terms  new-L terms
      0      19      0     4    4           0            0
      5      28      3     3    3          12            3
      9      27      2     2    2          16            2
     15      19      1     1    1           0            0
     16       1      0     0    0           0            0
   loading                   43 cycles, with a cycle to enter the wait and one to start
   factorization            358 cycles, slots 0 (from step 6) to 16
   back substitution        106 cycles, after 5 of drain
   last tap                   5 cycles
   schedule                 517 cycles, start to done
   fixed wait ahead of the loader  6 cycles, for 523 in all

The first template put the diagonal's terms among the bank terms, as an entry like any
other. The replay then found the pivot reader and the diagonal's own bank terms on one bank
in every step of slots 11 to 14, where each lane has a single row in the bank terms. The
diagonal now collects its terms from the row's newest ``u`` and ``L`` in the slot that makes
them, without bank reads. A first reader that always read in the last position of a block
met lane 0's row 8 in slot 6 (``bank 1 cycle 179: bulk(8,0) lane 0 slot 6, reader u(7,1)``).
It now reads in the position before when the pivot row's bank partner is read there, and the
replay with the old rule (``model/schedule.py --conflict``) fails with those four conflicts.
The replay counts 37 cycles in which a result meets a read of its bank and waits one cycle
in the bank's write buffer, and none in which a second result finds the buffer full.

The RTL's start to done is 523 cycles on every solve, the figure that the wait gives, and
``model/test_model.py`` holds the RTL's wait to the model's.

Verification
------------

=========================================  ===================================================
check                                      result
=========================================  ===================================================
locked testbench, 12 runs                  all pass; burst 1,118, solve 530, phase 7 cycles
solver regression, 2,000 solves            bit exact, done exactly 523 cycles after start
solver regression on a planted tie fault   fails, 81 of 2,000 solves
loader against 1.0's loader                equal bank images, exponent and flag on 2,000 lag
                                           sets at one, two and three correlator lanes
mutants, with the extra bench              27 of 30, 17 of 20 in control (runs/mutants.rst)
coverage                                   100% of lines, 99.3% of branches
model tests                                13 pass, the template's three fault cases fail
bench with assertions on                   13 runs pass; the reader fault fires the bank
                                           assertion
=========================================  ===================================================

The solver regression (``make solver-regress``, ``tb/solver_tb.sv`` with cases from
``model/solver_cases.py``) runs random channels with noise, band-limited channels at the
pivot floor, faint signals, every exponent and lags built to clip each quantity. At 2,000
solves it reached every load and tap shift, 779 solves at the pivot floor and clips of D
(526), u (502), L (626), z (349), y (460), w (477) and the taps (866). Its planted fault
rounds every product tie upwards; the twelve locked bench cases do not see it, since the
model gives the same case files with it.

Size
----

Cells by unit from ``make units`` (flow/synth.tcl with the hierarchy kept), against 1.0's
table in corr_lanes.rst. The flat synthesis of the flow counts the design without the banks.
The first attempt is the template and the serial loader (commit dc86105). The second keeps
both and trims the lane, the reciprocal and the control where the template makes logic
redundant (commit 7d4fefd), each removal with an assertion of the template fact it rests on,
which ``model/schedule.py`` also checks.

===============================================  ===========  ===========  ===========
unit                                             1.0          attempt 1    attempt 2
===============================================  ===========  ===========  ===========
solver control, broadcast registers              19,900       6,406        6,174
four solver lanes                                35,737       35,898       30,513
matrix loader                                    9,001        3,452        3,452
reciprocal                                       4,414        4,414        3,498
tap rounding                                     1,782        1,782        1,782
eight bank wrappers                              1,704        1,704        1,704
solver                                           72,538       53,656       47,123
block, kept hierarchy                            110,598      91,642       85,143
block, flat synthesis of the flow                98,861       80,921       78,526
===============================================  ===========  ===========  ===========

The first attempt missed both targets, the solver by 3,656 cells (target 50,000) and the flat
block by 921 (target 80,000). The lanes then held two thirds of the solver: 1.0's pipeline (a
21x18 Booth multiply over three stages, accumulation and clip) and sixteen 29-bit sums per
lane, two entry sums per row taken by column parity because a slot starts the next column's
bank terms before its own last terms, a diagonal sum and a forward sum per row. The replay
shows what one entry sum per row would cost: the bank terms of steps ``N`` to 5 move behind
the forward terms, and the schedule grows by 39 cycles, against a wait of 6, so the sums stay.

The second attempt meets both targets. Its changes, with the cells they saved in the kept
hierarchy, measured step by step:

* The lane reads a sum in P2 instead of P1, so one of the two registers that carried it
  forward goes, and it forwards only accumulations, because the template never starts a sum
  or ends it with its last term while a later operation on that sum is in P2 or P2H. Sums and
  entries share one subtract (about 1,180 cells in four lanes).
* Back substitution starts only sums 0 and 1, and every sum is 28 bits wide: a term is at
  most 2^23 in size, and a sum has at most 15 terms and one 21-bit entry (about 3,980).
* The reciprocal keeps only its input stage, because the template sends one pivot a column,
  at least 19 cycles apart (about 420).
* The rounding shift is carried as ``bD - 10`` in four bits (about 990 in lanes and
  reciprocal).

Two more changes were tried and taken back: one write buffer for a lane's two banks saved
108 flops but put a gate on the write data's enable, which was the placed design's worst path
in 1.0, and the tap rounding's enables saved nothing.

Placement
---------

Each attempt was placed on its own outline, derived from its netlist, before any routing.

============================  ====================  ====================  ====================
figure                        1.0 (place-2)         attempt 1 (place-8)   attempt 2 (place-9)
============================  ====================  ====================  ====================
core                          186.732 x 133.380     172.368 x 123.120     169.344 x 120.960
setup slack at SS, placed     +9.4 ps               +10.5 ps, TNS 0       +11.4 ps, TNS 0
cell area, placed             13,873 um2            11,706 um2            11,373 um2
idle over full-load power     12.5% (synthesis)     11.4% (synthesis)     11.4% (synthesis)
============================  ====================  ====================  ====================

The idle ratio is taken by ``checks/power_ratio.py`` on the synthesized netlist without
parasitics, as 1.0's first figure was (attempt 2: idle 0.854 mW, full load 7.522 mW). On the
routed and extracted design of full-9 it is 13.0%, against 12.1% in full-7.

First routed pass (run full-8)
------------------------------

Run full-8 took the first attempt's RTL (dc86105) from synthesis to GDS with ``make final
THREADS=10`` on an empty build folder, and ran ``make signoff THREADS=4`` on a clone of
d952432, which builds the same design. The flow needed no change on the way.

==================  ==========  ==================================================
stage               full-8 s    result
==================  ==========  ==================================================
synthesis           161         80,929 cells with the banks
floorplan, grid     54          core 172.368 um by 123.120 um
scan, columns       52
global placement    425         setup +11.2 ps
detailed placement  66          setup +10.5 ps, TNS 0
scan stitching      104         16 chains
clock tree          254         2,312 hold buffers, setup +8.2 ps, hold +2.6 ps
global route        598         no overflow, setup -0.9 ps (TNS -1.0 ps), hold +8.3 ps
detailed route      2,052       21,174 markers after the first pass, 0 after the last
extraction          57
ECO                 94          setup +11.2 ps, hold +4.3 ps, no slew or load
                                violation: nothing changed
finish              138
==================  ==========  ==================================================

The whole sign-off gave SIGNOFF FAIL with 29 checks passed and two failed, ``rebuilt`` and
``record``, which compare with the committed views and figures of release 1.0 and so must
fail for a new design. Among the figures: setup +11.2 ps at SS (+249.4 ps at TT, +319.8 ps
at FF), hold +4.3 ps at FF in both modes, 82,057 placed cells, die 22,737 um2, 27.2 mW,
wire length 499,752 um, and no DRC marker beyond the stock blocks' on the deck's draw.

The static drop doubled against 1.0:

.. code-block:: text

   drop/VSS  2.0806 % (at most 3), 14.6 mV at hold12196 (3.267, 93.96)
   drop/VDD  2.2454 % (at most 3), 15.7 mV at u_ingress.sample_q[153]$_DFF_P_ (3.807, 85.59)

against 1.14% in full-7, with 14 pin shapes a rail on M9 in place of 16. The worst points
sit at the west edge, by the ingress registers. It passes, but it leaves the chip's grid
0.75% of the 3% where 1.0 left 1.86%. We have not yet looked at the grid's strap positions
on the narrower die.

Release run (full-9)
--------------------

Run full-9 built the second attempt's RTL (7d4fefd). Its synthesis, floorplan and placement
ran with ``make place THREADS=4`` in a second checkout of the same commit, which judged the
candidate at placement, and the back end went on from that build folder with ``make final
THREADS=10`` in the main checkout. ``make views`` and ``make views-commit`` gave commit
4538a01. ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` then gave SIGNOFF PASS with 30
checks passed (record not compared), every own check passed and failed on its fault case, and
``make`` exited with 0. The renewed ``runs/signoff.csv`` was committed alone as 9e7bf4c, the
release commit. On a clean clone of 9e7bf4c with the build folder reused (every stage found
up to date by the content of its inputs), a plain ``make signoff THREADS=10`` gave SIGNOFF
PASS with 31 checks passed, ``record`` among them with 18 of 18 figures equal. The own
checks, the solver regression and the bench with assertions passed, each fault case was
rejected, and ``make`` exited with 0. The sign-off and the own checks took 30 minutes with
other runs beside them.

==================  ==========  ==========  ==================================================
stage               full-7 s    full-9 s    full-9 result
==================  ==========  ==========  ==================================================
global placement    520         432         setup +12.3 ps
detailed placement  90          69          setup +11.4 ps, TNS 0
scan stitching      125         98          16 chains
clock tree          259         233         2,537 hold buffers, setup +11.5 ps, hold +6.7 ps
global route        725         593         no overflow, setup +2.4 ps, hold +8.2 ps
detailed route      2,255       1,971       20,021 markers after the first pass, 0 after the
                                            last
extraction          64          62
ECO                 3,607       98          setup +9.9 ps, hold +5.2 ps, no slew or load
                                            violation: nothing changed
ECO route afresh    2,482       9           not needed
finish              151         141
views               441         360
==================  ==========  ==========  ==================================================

.. image:: images/route_full9.png

Release 1.1 against 1.0, from the two release runs' sign-off unless named:

================================  ======================  ======================
figure                            1.0 (full-7)            1.1 (full-9)
================================  ======================  ======================
solver cells, hierarchy kept      72,538                  47,123 (``make units``)
cells after flat synthesis        98,861                  78,526
placed cells                      99,394                  80,167
cell area                         13,925.5 um2            11,359.2 um2
die                               26,754.4 um2            21,973.1 um2
setup slack, func, SS / TT / FF   +4.8 / +240.0 / +322.5  +9.9 / +239.3 / +323.5 ps
hold slack, func, SS / TT / FF    +25.1 / +14.4 / +6.3    +16.0 / +12.5 / +5.2 ps
hold slack, shift, FF             +6.3 ps                 +5.2 ps
power at TT                       28.41 mW                27.10 mW
idle over full-load, routed       12.1%                   13.0% (``make check-power_ratio``)
static drop                       1.14%                   1.65%
wire length                       617,102 um              502,897 um
hold buffers by the clock tree    2,381                   2,537
SLVT share                        9.3%                    9.8% (``make check-slvt_share``)
================================  ======================  ======================

The worst setup path at SS in ``func`` (``scripts/timing_paths.tcl``) runs from a lane's
result-stage position register through the selection of the pivot ``D(j)`` into the
reciprocal's normalization, 16 logic levels:

.. code-block:: text

   setup clk_core: slack 9.9 ps, u_solver.gen_lane[3].x_q[0][19]$_DFF_P_/QN to u_solver.u_reciprocal.mant_q[6]$_SDFFCE_PP0P_/D, 16 logic levels
   setup clk_mac: slack 583.4 ps, u_fifo_out.storage[1][41]$_DFFE_PP_/QN to u_status_tx.mac_out_tdata[44]$_SDFFE_PP0P_/D, 4 logic levels
   hold: slack 5.2 ps (FF), u_correlator.gen_lane[0].u_lane.samples_q[87]$_DFF_P_/QN to u_solver.gen_lane[0].u_lane.valid4_q$_SDFF_PP0_/SI

1.0's worst path, from the pivot row into a bank's write data, is gone with the pivot file.
Among the clock-gate enables the smallest slack at SS is 76.2 ps, on the stream parser's gate.
The clock tree stage counted, at FF, 952 endpoints under 10 ps of hold slack (549 port
inputs, 240 ordinary data, 163 scan shift) against 981 in full-7. The idle ratio rose from
12.1% to 13.0%, as the plan expected: most of the removed cells were in the solver, which is
clock-gated in idle.

DRC windows
-----------

Sign-off's own draw and twelve more (``signoff run --only drc --seed N`` for N from 2 to 13,
each into its own folder, beside the other runs) ran on full-9's GDS. All passed with no
marker beyond the stock blocks' rules. Together they cover 216 of the die's 234 windows
(``scripts/drc_windows.py``); nine draws had covered 193, so the map was still growing when
we stopped for the release.

.. code-block:: text

   216 of 234 windows checked in 13 runs
   #################.
   ####.############.
   .########.########
   ##################
   #############.###.
   #################.
   ####.#############
   #########.########
   #############.###.
   .#################
   ##################
   .############.###.
   #############.#.##

The 18 windows that no draw reached, as x and y ranges in um (windows of 9.7 um by 9.6 um):

* the east column, x 165.6 to 175.4, over the outer banks and the die margin: y 9.6 to 19.3,
  38.5 to 48.2, 67.5 to 86.7, 106.0 to 125.3 (six windows);
* x 126.7 to 136.4, by the inner bank column: y 0.0 to 19.3, 38.5 to 48.2, 77.1 to 86.7
  (four windows);
* the west edge, x 0.0 to 9.7: y 9.6 to 19.3, 28.9 to 38.5, 96.4 to 106.0;
* x 39.0 to 48.7: y 57.8 to 67.5 and 106.0 to 115.6; x 87.7 to 97.4: y 48.2 to 57.8 and
  96.4 to 106.0; x 146.2 to 155.9: y 0.0 to 9.6.

As on 1.0's layouts, the east column over the outer banks is the least often drawn.

ECO stage
---------

In run full-7 the ECO's detailed route stopped on a scan pin without access point (DRT-1231)
on a flop that the repairs had not touched, a second route in the same session routed every
net again for about an hour and ended at 128 markers, and the clean stage then routed every
net afresh in 41 minutes. We have not found why the router loses those access points when it
starts from routed wires; the pins sat beside new or moved cells, so the router's pin access
for an untouched cell seems to change with its neighbours, but this was not checked. The ECO
now routes once. When that route stops on such a pin, it writes the pins to
``reports/5_eco_stopped.txt`` and the clean stage routes afresh, so the design is routed at
most once after the ECO's own pass.

Not done
--------

* The static drop rose to 1.65% with the first M9 pair 8.8 um in from the west edge, where the
  worst points lie, and the grid script still derives the strap offset from the bank
  columns alone.
* The ECO had nothing to repair in full-8 and full-9, so its single route and the afresh
  route after DRT-1231 have not been exercised on 1.1.
* The hold margin at FF is 5.2 ps, on a scan shift path into a lane's pipeline register.
