Run full-6: sign-off from a clean checkout
==========================================

Run full-6 is ``make signoff THREADS=10`` on a fresh clone of commit e0fdfe0, with an empty
build folder on a machine that held no earlier results. Every stage ran, from synthesis of
the frozen RTL (f20eaa0) to the GDS, the hand-off views, the whole sign-off in both modes at
SS, TT and FF, and the own checks with their fault cases. Nothing was changed during the run.
The sign-off verdict is SIGNOFF PASS with 31 checks passed. Its ``rebuilt`` check found the
views built in this run equal to the ones committed from run full-5, and its ``record`` check
found all 18 recorded figures of ``runs/signoff.csv`` equal, so the flow repeats exactly at
ten threads.

Stages
------

==================  =========  ==========
stage               full-5 s   full-6 s
==================  =========  ==========
synthesis           not run    277
floorplan           not run    17
grid                80         84
scan insertion      74         86
register columns    8          11
global placement    563        704
detailed placement  77         123
scan stitching      118        183
clock tree          250        375
global route        796        1,138
detailed route      2,495      3,534
extraction          52         93
ECO                 1,534      1,982
finish              218        197
views               304        406
==================  =========  ==========

This machine ran the same steps 30 to 50% slower than the one that built full-5, and the
stages from synthesis to the views took 2 hours 34 minutes. Full-5 had reused full-4's
synthesis and floorplan. The tool's lines match full-5's wherever we compared them:

.. code-block:: text

   synthesis          98869 cells
   clock tree         far clock sink: u_sequencer.dsp_tap_load$_SDFF_PP0_ 103.8 um from clkbuf_3_0__f_clk_core_regs, buffered halfway
                      [INFO RSZ-0032] Inserted 3225 hold buffers.
                      worst slack max 10.66, worst slack min 8.28
   global route       worst slack max 6.27, worst slack min 8.04
   detailed route     [INFO DRT-0199]   Number of violations = 27740.  (first pass; 0 after the seventh)
                      [INFO DRT-0267] cpu time = 07:45:29, elapsed time = 00:53:31, memory = 27547.99 (MB), peak = 31508.81 (MB)
   ECO                worst slack max 6.75, worst slack min 0.07
                      [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
                      [INFO RSZ-0032] Inserted 23 hold buffers.
                      eco: 57 nets routed again

The routed picture drawn from this run's GDS by ``flow/routed_image.py`` is byte for byte
the one committed for full-5.

.. image:: images/route_full5.png

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        42 of 42 items passed, 467 s
   PASS  ir           2 of 2 items passed, 819 s
   PASS  drc          3 of 3 items passed, 960 s
   PASS  routing      5 of 5 items passed, 1022 s
   PASS  clocks       16 of 16 items passed, 1159 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wadmal_acq: 31 passed; not applicable: frozen, antenna, levels

=======================================  ===============================
figure                                   full-6 (equal to full-5)
=======================================  ===============================
setup slack ``func`` SS / TT / FF        +3.25 / +239.2 / +313.8 ps
hold slack SS / TT / FF, both modes      +22.5 / +14.7 / +6.7 ps
setup slack ``shift`` SS                 +2,256 ps
power at TT (workload)                   28.46 mW (banks 10.32 mW, estimate)
static IR drop                           1.15% (8.1 mV)
cell area, utilization                   14,000 um2, 58.1%
placed cells                             100,420
wire length, vias                        618,431 um, 1,060,379
DRC markers beyond stock blocks' rules   0 (16,822 stock markers)
=======================================  ===============================

The full-5 record and the README had given the FF setup slack as +353 ps. Sign-off reports
+313.8 ps in both runs, and both files now say so.

The own checks then ran on this run's final database and netlist, and each was seen to fail
on its fault case. The whole ``make signoff`` took 3 hours 22 minutes and exited with 0.

.. code-block:: text

   CHECK scan_shift PASS 16 chains of 258 to 929 flops (13511 in all) shift 64 or more bits each at 200 MHz
   CHECK xprop PASS rtl: no output unknown over 400 cycles after reset; 1_synth.v: no output unknown over 400 cycles after reset; 6_final.v: no output unknown over 400 cycles after reset
   CHECK power_ratio PASS idle 2.232 mW over workload 18.151 mW = 12.3% (limit 15%), routed 6_final.odb with extracted parasitics, activity on 100% and 100% of pins
   CHECK slvt_share PASS 9292 of 100420 cells SLVT (9.3%, limit 35%) in 6_final.odb
   CHECK scripted_places PASS 0 of 2220 scripted registers beyond 0.5 um, worst 0.000 um (u_solver.gen_lane[3].u_lane.result_q[9]$_DFF_P_)
   CHECK latency PASS burst_cycles 1118 (limit 1800), solve_cycles 530 (limit 640), phase_cycles 7 (limit 7) on 6_final.v
   FAULT scan_shift rejected: CHECK scan_shift FAIL chains failing to shift: 14 (66 of 66 bits), 15 (65 of 65 bits)
   FAULT xprop rejected: CHECK xprop FAIL xprop_unreset.v: dsp_tap_load in 399 cycles unknown
   FAULT power_ratio rejected: CHECK power_ratio FAIL idle 0.002 mW over workload 0.002 mW = 100.0% (limit 15%), four_cells.v without parasitics, activity on 100% and 100% of pins
   FAULT slvt_share rejected: CHECK slvt_share FAIL 2 of 4 cells SLVT (50.0%, limit 35%) in four_cells.v
   FAULT scripted_places rejected: CHECK scripted_places FAIL 1 of 3 scripted registers beyond 0.5 um, worst 0.540 um (rd_data_q[2]$_DFF_P_)
   FAULT latency rejected: CHECK latency FAIL burst_cycles 1912 (limit 1800), solve_cycles 702 (limit 640), phase_cycles 7 (limit 7) on latency_slow.txt

Sign-off again with the stricter bench
--------------------------------------

The bench of commit c881855 checks that every tap load comes exactly 530 cycles after the
last window beat, and that of 8f27d66 that ``mac_in_tready`` is low from the first
``clk_mac`` edge of a MAC reset. The second change also added a planted fault, a MAC reset
taken by a plain two-flop synchronizer, which the old bench passed. We ran the whole
sign-off once more at commit d6d85bc on this run's database, with signoff 1.6d. It gave
SIGNOFF PASS with 31 checks passed and the same 18 recorded figures. The mutation check
caught 18 of 20 in control logic (17 in full-5; mutants.rst), and ``faults`` rejected both
planted faults.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 395 s
   PASS  gatesim      24 of 24 items passed, 403 s
   PASS  faults       2 of 2 items passed, 85 s
   SIGNOFF PASS wadmal_acq: 31 passed; not applicable: frozen, antenna, levels

DRC on further draws
--------------------

Each sign-off run checks the DRC deck on 56 of the die's 280 windows of about 10 um, and
``--seed`` draws others. To cover the rest of the die we ran ``signoff run --only drc --seed
N`` on this run's GDS for N from 2 to 31, each into its own folder. Every draw passed with
no marker beyond the stock blocks' rules, and between 15,373 and 18,005 markers in the rules
that stock blocks break too. ``scripts/drc_windows.py`` places each draw's cut windows on
the die from their GDS files:

.. code-block:: text

   275 of 280 windows checked in 31 runs
   ####################
   ###################.
   ####################
   ####################
   ####################
   ###################.
   ####################
   ####################
   ###################.
   ####################
   ####################
   ###################.
   ###################.
   ####################

Each character is a window, north at the top. The default draw and the 30 others covered
275 windows. Each draw took 7 to 14 minutes at five to seven threads.

Not checked or still open
-------------------------

* Five windows of the east column (x from 183.9 um to the die's edge; y from 9.9 to 29.6,
  49.4 to 59.2, 79.0 to 88.9 and 118.5 to 128.4 um) fell in none of the 31 draws, and the DRC
  deck has not been run on them.
* The ECO's ``repair_design`` still works on wire load models (EST-0027), as described in
  signoff_full5.rst.
* The size stays open in ``signoff/pending``: 98,869 cells after synthesis (98,861 in
  sign-off's count) against about 50,000 (corr_lanes.rst).
