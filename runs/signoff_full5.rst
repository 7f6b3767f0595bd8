Run full-5: sign-off passes
===========================

Run full-5 repeats full-4 (signoff_first.rst) from the grid on, with the RTL of commit f20eaa0
and the flow of commit 99778c2. It was built with ``make signoff THREADS=10`` into
``build/flow``. That first sign-off in the run failed only where the commit still listed
full-4's misses: the three pending rows for DRC, clock slew and slew had nothing failing under
them, the committed views were full-4's, and the recorded figures were full-4's. We removed the
rows, committed the views (``make views-commit``, commit 482d193) and ran the sign-off again on
the same build with ``signoff run signoff/wadmal_acq.toml --record -j 8``. Its verdict is
SIGNOFF PASS, and ``runs/signoff.csv`` is its record. ``make signoff THREADS=7`` on commit
d7a6755 then found every stage up to date and gave SIGNOFF PASS again (31 checks passed,
the recorded figures compared), and the own checks passed with their fault cases rejected.

Fixes
-----

* **Bank arrays (DRC).** In full-4 the grid's via arrays over the banks had an 80 nm cut
  pitch, so V8 cuts stood 40 nm apart (V8.S.1-2, at least 57 nm), and the full arrays drew
  M7 pads 1.55 um wide (M7.W.2, at most 640 nm). ``flow/pdn.tcl`` now gives them a 100 nm
  cut pitch and at most six columns. V6 cuts then stand 68 nm apart, above the 45 nm that
  the 80 nm pitch was chosen for.
* **test_mode slew.** ``buffer_ports`` and ``repair_design`` pass by a port that case
  analysis holds at a constant, and both modes hold ``test_mode`` and ``scan_en``. Global
  placement now releases ``test_mode`` for port buffering and repair (353 input buffers,
  352 before). ``scan_en`` stays held there, because its loads include the fixed column
  flops and the repair stops on them (RSZ-3006, seen in the first attempt of this run).
  The scan stage and the ECO release both ports for ``repair_design``, and the ECO counts
  slew violations with both released.
* **Clock slew at dsp_tap_load.** The flop that drives ``dsp_tap_load`` is placed beside
  its port at the south edge, and the tree builder joined it to a leaf buffer 104 um away,
  the nearest leaf of the ungated register tree. The clock tree stage now gives a sink
  farther than 60 um from its driver a clock buffer of its own halfway along. In this run
  that was this flop alone.

.. code-block:: text

   far clock sink: u_sequencer.dsp_tap_load$_SDFF_PP0_ 103.8 um from clkbuf_3_0__f_clk_core_regs, buffered halfway

Stages
------

========================  =========  ==================================================
stage                     seconds    result
========================  =========  ==================================================
grid                      80         M9 pitch 12.169 um
scan insertion            74
register columns          8          2,220 flops fixed
global placement          563        353 input and 238 output buffers, setup +17.6 ps
detailed placement        77         setup +15.5 ps (placement parasitics)
scan stitching            118        16 chains
clock tree                250        3,225 hold buffers, setup +10.7 ps, hold +8.3 ps
global route              796        0 overflow, 780,122 um, setup +6.3 ps, hold +8.0 ps
detailed route            2,495      0 markers after pass 7, 618,413 um, 1,060,117 vias
extraction                52         ``5_route.spef``
ECO                       1,534      repaired, 57 nets routed again, 0 markers
finish                    218
views                     16 + 3 x about 96   LEF, then one session a corner
========================  =========  ==================================================

Detailed route passes at ten threads: 27,740, 2,850, 1,620, 21, 6, 6 and 0 markers, 37.6
minutes, 31.5 GB at the most.

The ECO, on the SPEF of ``5_route.odb`` at the SS and FF libraries:

.. code-block:: text

   routed timing before repair:
   worst slack max 6.75
   worst slack min 0.07
   routed slew violations: 1, capacitance violations: 0
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 23 hold buffers.
   eco: 57 nets routed again
   [INFO DRT-0199]   Number of violations = 223.
   [INFO DRT-0199]   Number of violations = 78.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 0.

.. image:: images/route_full5.png

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 381 s
   PASS  slack        42 of 42 items passed, 383 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  routing      5 of 5 items passed, 847 s
   PASS  drc          3 of 3 items passed, 927 s
   PASS  clocks       16 of 16 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 1018 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wadmal_acq: 30 passed; not applicable: frozen, antenna, levels, record

=========================================  ===================  ===================
figure                                     full-4               full-5
=========================================  ===================  ===================
DRC markers beyond stock blocks' rules     560                  0
pins over 320 ps slew (SS / TT)            9 / 4                0 / 0
worst clock pin slew at TT                 80.5 ps              52.5 ps
setup slack ``func`` SS / TT / FF          +8.98 / +247 / +324  +3.25 / +239 / +314
hold slack ``func`` SS / TT / FF           +26.4 / +15.4 / +7.1 +22.5 / +14.7 / +6.7
worst hold slack ``shift``                 -48.3 ps             +6.7 ps
power at TT (workload)                     28.46 mW             28.46 mW
static IR drop (VDD)                       1.15%                1.15%
cell area                                  14,001 um2           14,000 um2
wire length                                618,724 um           618,431 um
=========================================  ===================  ===================

The clock port skew of ``clk_core`` at SS, set by ``u_sequencer.dsp_tap_load``'s clock pin,
is 22.4 ps against a 44.4 ps limit with the extra buffer. The worst hold path at FF now runs
from the ``dsp_sample[3]`` port into ``u_ingress.sample_q[3]`` (+6.7 ps).

The own checks (``make own-checks``) on the final database and netlist all pass, and each
fails on its fault case (``make check-faults``): scan shift through all 16 chains (13,511
flops), no unknown output over 400 cycles after reset on the RTL and both netlists, idle
power 12.3% of workload power (2.232 over 18.151 mW), SLVT 9.3% (9,292 of 100,420 cells),
0 of 2,220 scripted registers beyond 0.5 um, and burst 1,118, solve 530 and phase 7 cycles
on the final netlist.

Not checked or still open
-------------------------

* The DRC deck runs on a sample of 56 of the die's 280 windows in each sign-off run. The
  default draw is the one that found full-4's 560 markers over the banks. Two more draws
  on the same GDS (``signoff run --only drc --seed 2`` and ``--seed 3``) pass too, with
  18,005 and 17,022 markers in rules that stock blocks break as well. Windows that none of
  the three draws took were not checked.
* The ECO's ``repair_design`` reported ``EST-0027 no estimated parasitics. Using wire load
  models``, because it runs inside incremental global routing without an estimate. It found
  and buffered four nets, and sign-off's extracted check then had no pin over the limit, but
  the repair did not see the routed wires.
* The size stays open in ``signoff/pending``: 98,861 cells after synthesis against about
  50,000.
