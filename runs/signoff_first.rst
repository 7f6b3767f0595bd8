First routed design and first whole sign-off run
================================================

Run full-3 takes the RTL of commit f20eaa0 from synthesis to GDS with the flow of commit
8bc2c9b (grid stacks of two cut columns), all through ``make`` into ``build/flow`` with
``THREADS=8`` for detailed routing (6 before it). ``make signoff SIGNOFF_ARGS=--record
THREADS=6`` then ran the whole sign-off in both modes at SS, TT and FF with the configuration
of commit 1d89532, and the own checks with their fault cases. The sign-off verdict is
SIGNOFF FAIL: 24 checks pass, and routing, drc, lvs, slack, clocks and electrical fail.
Run full-4, at the end of this record, repeats it from the grid on with the fixes that
full-3 called for; routing and LVS are clean there.

Grid via stacks
---------------

Runs full-1 and full-2 did not get through detailed routing: the router's first pass left
about 71,000 markers, most of them M3 shorts in stripes at the M9 strap pitch
(full_first.rst). The grid's stacks from the M2 rails to the M9 straps were as wide as the
1.6 um strap, 44 cuts of VIA23 at each rail, so every M3 track under a strap was cut each
0.54 um. The global router counted this as a small loss of capacity. With two cut columns a
stack (``add_pdn_connect -max_columns 2``), the M3 pad is 80 nm wide.

The stacks were first redrawn on full-2's routed-ready database (``pdngen -ripup``, same
placement and global routes) and the router run for two passes: 42,685 markers after the
first pass (71,529 before), M3 shorts 195 (20,276 before), and 2,449 after the second
(23,139 before). The change went into ``flow/pdn.tcl``.

Static drop was estimated before the run with ``analyze_power_grid`` on the clock-tree
database, fed at the M9 straps, with the activity of the ``workload`` run on the synthesized
netlist (62% of pins annotated): 0.61% on VDD and 0.51% on VSS at 20.8 mW. The default
activity (161 mW) gave 11% and 18%, against 8% and 11% with the wide stacks; the workload's
activity is the one that the sign-off uses.

Stages
------

========================  =========  ==================================================
stage                     seconds    result
========================  =========  ==================================================
grid                      61         M9 pitch 12.169 um, both nets in one piece
scan insertion            61
register columns          7          2,220 flops fixed
global placement          642
detailed placement        90         setup +15.5 ps (placement parasitics)
scan stitching            132        16 chains
clock tree                284        3,229 hold buffers, setup +10.7 ps, hold +8.3 ps
global route              1,141      0 overflow, 780,459 um, setup +5.2 ps, hold +8.0 ps
detailed route            3,002      0 markers after pass 4, 618,742 um, 1,060,447 vias
ECO                       134        nothing to repair: setup +0.16 ps, hold +3.30 ps
finish                    162        fill, DEF, netlist, GDS
views                     about 100  one session a corner
========================  =========  ==================================================

Global route usage after the two repair passes:

========  ==========  ========
layer     usage       overflow
========  ==========  ========
M2        60.3%       0
M3        48.2%       0
M4        40.7%       0
M5        16.2%       0
M6        13.2%       0
M7        0.2%        0
========  ==========  ========

Detailed route, eight threads:

=========  ==========  =========  =========
pass       markers     minutes    peak GB
=========  ==========  =========  =========
0          26,730      14.5       28.8
1          2,820       17.4       28.8
2          1,727       9.2        28.8
3          66          3.3        28.8
4          0           0.3        28.8
=========  ==========  =========  =========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 0 violations
   Design area 14577 um^2 58% utilization.

The ECO's timing, on the flow's own extraction at the SS and FF libraries:

.. code-block:: text

   routed timing before repair:
   worst slack max 0.16
   tns max 0.00
   worst slack min 3.30
   tns min 0.00
   eco: no violation on the routed database, nothing changed

.. image:: images/route_full3.png

The routed layout (``make routed-image``: M2 blue, M3 green, M4 yellow, M5 orange, M6
magenta, M7 cyan, the M8 and M9 grid hatched grey). The banks stand at the east edge and in
the column west of them; the solver lanes' multipliers fill the middle with M5 and M6.

Sign-off
--------

.. code-block:: text

   FAIL  routing      4 of 21 items passed, 1570 s
   FAIL  drc          2 of 9 items passed, 946 s
   FAIL  lvs          6 of 7 items passed, 364 s
   FAIL  slack        39 of 45 items passed, 499 s
   FAIL  clocks       14 of 16 items passed, 1165 s
   FAIL  electrical   7 of 13 items passed, 498 s
   PASS  ir           2 of 2 items passed, 719 s
   PASS  power        4 of 4 items passed, 522 s
   PASS  gatesim      24 of 24 items passed, 642 s
   PASS  rtl          7 of 7 items passed, 990 s
   SIGNOFF FAIL wadmal_acq (not signed off): 24 passed; failed: routing, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, levels, record

Figures of the run (``runs/signoff.csv`` holds the recorded ones): setup slack +0.158 ps in
``func`` at SS (+245 ps at TT, +324 ps at FF), hold +13.0, +8.3 and +4.1 ps in ``func``;
power 28.5 mW on the workload (macros 10.3 mW, an estimate from the banks' typical view),
static drop 0.91% (6.4 mV), cell area 13,994 um2, utilization 58.1%, 98,861 cells after
synthesis, 13,519 registers.

What failed, and why:

* **slack**, ``shift`` only: removal on the reset synchronizers' set pins (-112 ps at SS) and
  hold into the synchronizers' first stages (-113 ps at SS, 47 to 73 endpoints). Both
  clocks come in phase from the tester, and the ``clk_core`` tree is about 150 ps longer
  than the ``clk_mac`` tree (mean register arrival 322 against 175 ps at SS). Commit 86d1742
  bounds these paths in ``constraints/shift.sdc`` as ``func.sdc`` does, with the reasons
  written there: the resets are held released through the shift, and the first stages are
  scan flops that take SI.
* **electrical**: 11 pins over the 320 ps slew limit at SS (9 at TT, 21 at FF), the worst
  the test-enable pins of the status and FIFO clock gates (375 ps). The ECO looked only at
  setup and hold; from commit 86d1742 it repairs slew and capacitance too.
* **clocks**: one clock pin over the 60 ps clock slew at TT,
  ``u_sequencer.dsp_tap_load`` (90.9 ps).
* **routing** (the router's own rule check on the final database): 31,151 markers, mostly
  minimum area on M2 (20,672) and corner spacing on M3 (6,437) and M4 (1,114). The detailed
  router had ended with none. Checking one 10 um window with ``drt::check_drc`` gives 1
  marker in ``5_route.odb`` and 20,033 in ``5_eco.odb``, and the same 20,033 in
  ``5_route.odb`` read, extracted with ``extract_parasitics`` and written again. The ECO
  stage wrote its database from the session that had extracted, and that write breaks the
  wires. ``flow/extract.tcl`` now extracts in a session of its own.
* **drc** (the flow's KLayout deck on 36 windows): 23,426 markers beyond the stock blocks'
  rules. V6.S.1-2-3 (2,124) is the grid: two V6 cuts 34 nm apart in each stack and in the
  bank arrays, against 45 nm. M7.W.2 (28) is the bank arrays, whose M7 pads are 1.55 um
  wide against 640 nm. V1.M2.EN.2 (19,871), M2.S.6 (167), M3.S.6 (1,228) and V1.S.3 (8)
  stand at stacked VIA12 and VIA23 pads with no M2 wire, the same places as the routing
  check's minimum-area markers, so they are taken to come from the broken write as well
  until a run without it shows otherwise.
* The sign-off's extraction for timing, power and drop read the same broken wires, and so
  did the views' sessions, so those figures of full-3 stand on them too.
* **lvs** and **drc** ``gds/wires``: 6 M2 wires of the database are missing from the GDS,
  at the M2 shapes of scan flops (for example 142.494, 6.363 um). Not yet diagnosed.

The own checks, on this run's final database and netlist, all pass: scan shift through all
16 chains (13,511 flops), no unknown output after reset (RTL, synthesized and final
netlists), idle power 12.3% of workload power (2.227 over 18.153 mW, extracted parasitics),
SLVT 9.2% (9,272 of 100,346 cells), 2,220 scripted registers within 0.5 um, burst 1,118,
solve 530 and phase 7 cycles on the final netlist. Each fault case is rejected for its
reason. These ran on the database whose wires the ECO's write had broken; none of them reads
the wires but the power check's extraction.

Run full-4: single-cut grid stacks and the ECO's own extraction
---------------------------------------------------------------

Run full-4 repeats full-3 from the grid on, with commit eb7dc39: each rail-to-M9 stack has
one cut a layer (an 18 nm M3 pad on one track), and the bank arrays keep an 80 nm cut pitch,
so no two V6 cuts stand closer than 45 nm. The ECO extracts in ``flow/extract.tcl``, a
session that writes no database, and now repairs slew and capacitance too. Placement, scan
stitching and the clock tree came out as in full-3 (setup +15.5 ps at placement, 3,229 hold
buffers), since the grid's rails did not change.

========================  =========  ==================================================
stage                     seconds    result
========================  =========  ==================================================
grid                      107
global route              1,120      0 overflow, 780,284 um, setup +5.2 ps, hold +8.1 ps
detailed route            3,241      0 markers after pass 6, 618,699 um, 1,060,750 vias
extraction                64         ``5_route.spef``
ECO                       1,749      repaired, 53 nets routed again, 0 markers
finish                    149
views                     about 90   one session a corner
========================  =========  ==================================================

Detailed route passes, eight threads: 27,783, 2,818, 1,623, 33, 4, 4 and 0 markers (17.0,
18.5, 9.2, 3.1, 0.2, 0.1 and 0.3 minutes, 28.6 GB at the most).

The ECO, on the SPEF of ``5_route.odb`` at the SS and FF libraries:

.. code-block:: text

   routed timing before repair:
   worst slack max 0.74
   worst slack min 3.51
   routed slew violations: 9, capacitance violations: 0
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0046] Found 23 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   eco: 53 nets routed again
   [INFO DRT-0199]   Number of violations = 150.
   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 0.

All nine slew violators (at SS, on ``5_route.odb``) are on the net of the ``test_mode``
port, which has no input buffer: the port drives eleven pins across the die, among them the
test enables of six clock gates, from the SDC's BUFx4 driver. The ECO's ``repair_design``
reported one slew violation, buffered another net and left these nine. That a net driven by
a port is not repaired is the likely reason, not yet confirmed; ``buffer_ports`` at global
placement (352 input buffers) left this port without a buffer, for a reason not yet known.

.. image:: images/route_full4.png

Sign-off of full-4 (``make signoff SIGNOFF_ARGS=--record THREADS=10``, with the pending
list of full-3):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 698 s
           fail pending/*: nothing fails under the pending row wadmal_acq:routing: remove the row
   FAIL  lvs          7 of 8 items passed, 326 s
           fail pending/*: nothing fails under the pending row wadmal_acq:lvs: remove the row
   OPEN  drc          3 of 5 items passed, 748 s
           fail rule/M7.W.2: 28 of 'Max. horizontal width of M7 : 640nm' ...
           fail rule/V8.S.1-2: 532 of 'Min. spacing between V8 : 57.nm' ...
   OPEN  slack        39 of 42 items passed, 340 s
           fail hold/shift/FF: -0.048337 ns (at least 0), u_fifo_in.storage[2][14]$_DFFE_PP_/QN
                to u_stream_rx.beat[14]$_DFFE_PP_/D; 53 of 27241 endpoints miss
   OPEN  clocks       14 of 16 items passed, 897 s
           fail slew/func/TT: 80.493 ps (at most 60), u_sequencer.dsp_tap_load$_SDFF_PP0_/CLK
   OPEN  electrical   9 of 13 items passed, 338 s
           fail slew/func/SS: 9 pins over; worst u_status_tx.u_gate_output.u_cell/SE 0.3486 ns
   SIGNOFF FAIL wadmal_acq (not signed off): 24 passed; failed: routing, lvs; open: drc,
   slack, clocks, electrical; not applicable: frozen, antenna, levels, record

The routing check and LVS are clean: the markers of full-3 came from the ECO's write after
extraction, as the window check had shown, and with them went every DRC rule at the
routed wires (V1.M2.EN.2, M2.S.6, M3.S.6, V1.S.3) and the 6 M2 wires missing from the GDS.
Their pending rows were removed after the run. The single-cut stacks removed V6.S.1-2-3.

Figures: setup slack in ``func`` +8.98 ps at SS, +247 ps at TT and +324 ps at FF; hold in
``func`` +26.4, +15.4 and +7.1 ps; power 28.5 mW (macros 10.3 mW, an estimate from the
banks' typical view; clock 4.3 mW); static drop 1.15% (8.1 mV), against 0.91% with the
two-cut stacks; cell area 14,001 um2, utilization 58.1%, 100,438 placed cells;
mutants 86.7% and 85.0%, coverage 100% of lines and 99.1% of branches.
``runs/signoff.csv`` is this run's ``--record``.

What is left:

* **drc**: both rules are in the grid's arrays over the banks. Their M7 pads are 1.55 um
  wide (M7.W.2, at most 640 nm), and the 80 nm cut pitch that full-4 gave them for V6 puts
  V8 cuts 40 nm apart (V8.S.1-2, at least 57 nm). The next grid gives the bank arrays a
  100 nm cut pitch and at most six columns; six columns at 80 nm drew 432 nm M7 pads on the
  floorplan database.
* **slack**, ``shift`` only: the input FIFO's storage (``clk_mac``) into
  ``u_stream_rx.beat`` (``clk_core``), -48 ps at FF. The readers are scan flops that take SI
  throughout the shift; ``constraints/shift.sdc`` now bounds the FIFO read paths of both
  FIFOs as ``func.sdc`` does. ``signoff run --only slack,sdc,exceptions,constrained`` on
  the same database with the changed constraints: slack passes in both modes at all three
  corners (42 of 43 items; the one failing item is the pending row for slack, which was
  then removed). sdc, exceptions and constrained pass too (32 exceptions over
  546 endpoints, each with its reason), and hold is then +7.1 ps at the worst corner.
* **electrical**: the ``test_mode`` net (above), 9 pins at SS and 4 at TT.
* **clocks**: ``u_sequencer.dsp_tap_load``'s clock pin at 80.5 ps at TT, against 60 ps.
  Not yet diagnosed.

The own checks on full-4's final database and netlist all pass, and each fails on its fault
case: scan shift through all 16 chains (13,511 flops); no unknown output over 400 cycles
after reset on the RTL, the synthesized and the final netlist; idle power 12.3% of workload
power (2.228 over 18.149 mW, extracted); SLVT 9.2% (9,263 of 100,438 cells); 0 of 2,220
scripted registers beyond 0.5 um; burst 1,118, solve 530 and phase 7 cycles on the final
netlist.
