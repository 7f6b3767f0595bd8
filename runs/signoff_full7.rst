Run full-7: closure and release 1.0
====================================

Run full-7 began as ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` on a fresh clone of
commit c3c3921, with an empty build folder. The RTL is the frozen one (f20eaa0). Against
full-6 the flow changed in four places, each described below: the functional constraints
bound the reset path to ``mac_in_tready``, the clock tree stage orders the scan chains by
clock leaf, the ECO repairs from the routed parasitics, and ``make views`` writes plain SDCs
and the other views into one folder, which a new own check reads.

The ECO's detailed route stopped twice. The fixes (commits 8d92508, bb0e1f6 and ea9ec7e)
changed only the ECO and the stages after it, and the clone was moved to each in turn, so
``make`` went on from the stage that had changed. When ``make views`` had built the views on
ea9ec7e, we copied the files that ``make views-commit`` copies and committed them as 763a017, moved the clone to that
commit with no local change, and ran ``make signoff THREADS=10 SIGNOFF_ARGS=--record``. It
found every stage up to date and ran the whole sign-off in both modes at SS, TT and FF and
the own checks with their fault cases. The verdict is SIGNOFF PASS with 30 checks passed (frozen,
antenna and levels not applicable, and record not compared, since ``--record`` renewed
``runs/signoff.csv``), every own check passed, each was seen to fail on its fault case, and
``make`` exited with 0. The sign-off and the own checks took 46 minutes.

Reset to the MAC outputs
------------------------

``mac_in_tready`` is a flop ANDed with the ``clk_mac`` copy of the core reset, whose flops
are set straight from ``rst_core_n``. Until now the path was bounded only up to their set
pins. The interface now gives a limit: ``mac_in_tready`` falls at most 1.615 ns after
``rst_core_n`` falls, the ``clk_mac`` period of 3.215 ns less the MAC's 1.6 ns input budget
(Wadmal-ACQ interface, Resets).

OpenSTA follows a flop's set arc only with ``sta_preset_clear_arcs_enabled``, so we first
traced every output that a reset pin reaches without a clock edge, on the full-6 database
with that variable set in ``func`` and with ``test_mode`` at 1 in ``shift``. In both modes
``rst_core_n`` reaches ``mac_in_tready`` and nothing else, and ``rst_mac_n`` reaches no
output. ``func.sdc`` now sets the variable and bounds the path with ``set_max_delay 3215.02``,
which counts the port's 1.6 ns output budget and the 30 ps uncertainty and so leaves 1.585 ns
from pin to pin. ``shift.sdc`` bounds the same path through its gates with 3,615.02 ps, the
2 ns budget of that mode added.

With set arcs followed, paths launched on ``clk_core`` also ran through the ``clk_mac``
copy into the input FIFO's registers. The first attempt declared them false, and sign-off's
``constrained`` check failed, because a crossing must keep a bound. They are now bounded to
the ``clk_mac`` period with ``-ignore_clock_latency``, and their hold is not checked. The
same paths from ``clk_mac`` through the ``clk_core`` copy lead to no output, and a bound on
them matched no path in sign-off's ``exceptions`` check, so that copy's set arcs stay off
with ``set_disable_timing``. On the full-6 database sign-off's timing and crossings checks
then passed, and the path had 816.5 ps of slack at SS. In full-7:

.. code-block:: text

   sign-off, timing/func/SS/setup.rpt
   Startpoint: rst_core_n (input port)
   Endpoint: mac_in_tready (output port clocked by clk_mac)
        0.0252 ^ rst_core_n (in)
        0.1306 ^ u_reset_core.stage[1]$_DFF_PN1_/QN (DFFASRHQNx1_ASAP7_75t_L)
        0.4218 ^ _181633_/Y (AND2x2_ASAP7_75t_R)
        0.4700 ^ u_reset_core_mac.stage[1]$_DFF_PN1_/QN (DFFASRHQNx1_ASAP7_75t_L)
        0.6566 ^ mac_in_tready (out)
        1.5850   data required time (3.2150 max_delay, -0.0300 uncertainty, -1.6000 output delay)
        0.9285   slack (MET)

At SS the pin falls 0.657 ns after ``rst_core_n``, against the limit of 1.615 ns. The
longest path goes through the set arc of ``u_reset_core`` and its fanout buffers before it
reaches the copy's set pin. In ``shift`` the same pins are joined by gates alone.

ECO on routed wires
-------------------

The ECO reads the extracted parasitics, but ``repair_design`` and ``repair_timing`` had
warned ``EST-0027 no estimated parasitics. Using wire load models``, because the resizer
takes its wires from its own estimates. We tried the sources that the tool offers on the
full-6 routed database:

==========================================================  =========================================
parasitics for the repairs                                  result
==========================================================  =========================================
``est::set_parasitics_src detailed_routing``                ``repair_design`` crashed (signal 11 in
                                                            ``grt::GlobalRouter::getPinGridPositions``)
``global_route -start_incremental``, then                   ``EST-0026 Missing route to pin`` and
``estimate_parasitics -global_routing``                     ``RSZ-0074 Failed to build tree from
                                                            global routes``; setup +106.8 ps and hold
                                                            -31.0 ps against +6.8 and +0.1 extracted
``global_route -start_incremental``, then the               ``RSZ-0074`` in ``repair_design``
placement source
the placement source before incremental global routing     repairs ran, timing unchanged on the
                                                            untouched nets
==========================================================  =========================================

The global routes that a routed database holds reach only some pins, so a source that
builds buffer trees from them fails. The ECO now sets the placement source before it
starts incremental global routing. The repairs then time every net that they leave alone
from the extracted SPEF, and estimate only the nets that they build or change. On the
full-6 database the timing before any repair was the extracted one (setup +6.75 ps, hold
+0.07 ps, one slew violation), ``repair_design`` buffered the same four nets as before
without EST-0027, and hold repair brought the hold slack to +8.02 ps.

The first ECO of this kind, on the full-6 database, stopped after a 36-minute detailed route
with ``some nets are not routed after the ECO``. Thirteen nets that the repairs had made
before the global router started had no guides, because the router takes as changed only
nets that it knew when it started. The ECO now makes each such net again under its name
once the router has started, and a check of the same database found no net left without
guides or wires. In full-7 the repairs ran as follows (``build/flow/logs/5_eco.log``):

.. code-block:: text

   routed timing before repair:
   worst slack max 6.74
   worst slack min -4.52
   routed slew violations: 5, capacitance violations: 0
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 57 hold buffers.
   after repair, routed parasitics and estimates for the changed nets:
   worst slack max 6.74
   worst slack min 8.08
   slew violations: 0, capacitance violations: 0

No EST-0027 warning was given. The detailed route of the repaired database took four
attempts, each a commit of its own:

=========  ==========================================================  ==========================================
commit     ECO routing                                                  result
=========  ==========================================================  ==========================================
c3c3921    126 changed nets routed again                                DRT-1231, no access point on
                                                                        ``u_stream_rx.config_beat_1[39]/SI``
8d92508    also the signal nets beside each new or moved cell (774),   the same pin after two passes; the retry
           and a second route in the session after DRT-1231            in the session routed every net again and
                                                                        stopped at 128 markers after 64 passes
bb0e1f6    a detailed route of those wires in a fresh session          60 markers after one pass, then DRT-1231
                                                                        on ``u_solver.pivot_q[0][18]/SE``
ea9ec7e    every signal and clock wire removed, routed afresh from     0 markers after the last pass
           the global routes in a fresh session
=========  ==========================================================  ==========================================

The flop of the first DRT-1231 had no new or moved cell within 2 um, and none of its nets
had been touched (checked on a replay of the ECO up to its global route). The pins that
lose their access points are scan pins of untouched flops, and we have not found why the
router drops them when it starts from routed wires.

Hold buffers
------------

Clock tree repair inserted 3,225 hold buffers in full-6. The clock tree stage now counts
the endpoints that hold repair will buffer (under 10 ps of hold slack with ``scan_en``
free) by class. On the full-6 database, with the stage run again up to hold repair, most
were shift paths from one flop's QN to the next flop's SI. Of the 1,102 such hops at FF
that did not start at a scan port, every one joined flops on two different clock leaves,
and 962 were under 5 um long. The chain order by rows mixed leaves, and a shift from an
early leaf into a late one misses hold by up to the skew between them.

Each chain now takes its flops leaf by leaf, in the order in which the location order first
reaches each leaf, and keeps its flops, its length and its domain. A synchronizer's second
stage still follows its first. Port inputs keep their buffers: their hold budget at the
interface is 0 ps from the mean clock arrival, so each input needs the hold time, the
uncertainty and the flow's 10 ps margin in delay. The ordinary data endpoints are short
paths between the gated and the free trees, and were left to repair.

================================  ================  ================  ==========
endpoints at FF                   full-6 database   same, new order   full-7
================================  ================  ================  ==========
scan shift                        934               200               191
port inputs                       576               576               572
ordinary data                     220               219               218
bank outputs, crossings           0                 0                 0
all                               1,730             995               981
hold buffers inserted             3,225             2,402             2,381
================================  ================  ================  ==========

Over the whole flow (clock tree, global route and ECO repairs), the final netlist holds
2,563 hold buffers, all BUFx2, against 3,578 in full-6. The 1,015 fewer buffers are about
89 um2 of cell area (BUFx2 is 0.087 um2). Against full-6, sign-off counts 1,026 fewer placed cells (99,394),
75 um2 less cell area (13,925.5 um2) and 0.05 mW less power at TT (28.41 mW against 28.46).
Leakage and clock power are within 0.1% of full-6's, and the rest of the difference is
switching in the cells that are gone.

Worst paths and margins
-----------------------

``scripts/timing_paths.tcl`` reports, with sign-off's extracted parasitics, the worst
setup path of each clock, the worst hold path and every clock gate's enable.

.. code-block:: text

   PATHS func SS
   setup clk_core: slack 4.8 ps, u_solver.pivot_row[2]$_DFF_P_/QN to u_solver.gen_bank[7].u_bank.wr_data_q[12]$_DFFE_PP_/D, 17 logic levels
   setup clk_mac: slack 535.7 ps, u_fifo_out.storage[1][21]$_DFFE_PP_/QN to u_status_tx.mac_out_tdata[21]$_SDFFE_PP0P_/D, 4 logic levels
   gate enable u_fifo_in.u_gate_storage.u_cell: slack 1262.2 ps from mac_in_tvalid
   gate enable u_fifo_out.u_gate_storage.u_cell: slack 82.9 ps from u_sequencer.state[0]$_SDFF_PP0_/QN
   gate enable u_gate_corr.u_cell: slack 298.5 ps from u_reset_core.stage[1]$_DFF_PN1_/QN
   gate enable u_gate_front.u_cell: slack 196.4 ps from u_reset_core.stage[1]$_DFF_PN1_/QN
   gate enable u_gate_solver.u_cell: slack 246.1 ps from u_reset_core.stage[1]$_DFF_PN1_/QN
   gate enable u_status_tx.u_gate_output.u_cell: slack 2777.3 ps from u_reset_mac.stage[1]$_DFF_PN1_/QN
   gate enable u_status_tx.u_gate_word.u_cell: slack 162.1 ps from u_reset_core.stage[1]$_DFF_PN1_/QN
   gate enable u_stream_rx.u_gate_parser.u_cell: slack 66.6 ps from u_reset_core.stage[1]$_DFF_PN1_/QN
   PATHS func FF
   hold: slack 6.3 ps, u_solver.gen_lane[2].u_lane.acc[1][12]$_DFFE_PP_/QN to u_solver.gen_lane[2].u_lane.acc_read2h_q[10]$_DFF_P_/SI
   PATHS shift FF
   hold: slack 4.4 ps, dsp_start_position[4] to u_ingress.position_q[4]$_DFF_P_/D

The worst setup path of ``clk_core`` runs from the pivot row register through its compare
and the write select of bank 7 to that bank's write data register: 17 cells, none of them
slow, 820 ps of logic and wire, launched 37 ps later than it is captured (348.0 against
310.8 ps of clock latency, 27 ps of it given back as common path). It is the same class of
path as the +3.2 ps of full-6, the solver's bank write select. If a later change took the
margin, we would first give the bank write registers their clock from a leaf nearer the
root (useful skew within the 30 ps that sign-off allows only at port registers), then move
SLVT onto the path (9% of cells are SLVT against a limit of 35%), and only then decode the
pivot row a cycle earlier, which is an RTL change. The worst ``clk_mac`` path is the status
FIFO's read, a crossing bounded to one core period. The worst hold at FF is a shift hop
between two leaves in ``func`` (SI pins keep their hold check) and a port input in
``shift``. Every clock gate's enable has 66 ps or more of setup slack at SS.

Hand-off views
--------------

``make check-views`` read the views of this run in three fresh OpenROAD sessions, one a
corner, each with the kit's technology LEF and one row LEF for the site, the block's LEF
and that corner's Liberty, and nothing else of the block. It placed four copies in a row
with 20 um channels, R0 and MY in turn, and timed them with the functional SDC's port
budgets mapped onto each copy's pins, plus the two clocks declared asynchronous. 409
constraints of the SDC name pins or cells inside the block and were left to the models.
Every budgeted pin had its arcs, every endpoint was constrained but the reserved and
constant bits and the resets, and no copies overlapped:

.. code-block:: text

   SS: 997 arcs, latency clk_core 303.7 ps, clk_mac 153.7 ps, 409 internal constraints left to the models
   TT: 997 arcs, latency clk_core 236.4 ps, clk_mac 117.7 ps, 409 internal constraints left to the models
   FF: 997 arcs, latency clk_core 200.0 ps, clk_mac 97.2 ps, 409 internal constraints left to the models
   SS overlaps 0 setup 167.9 ps hold 58.0 ps reset-to-tready 1086.1 ps
   TT overlaps 0 setup 259.5 ps hold 38.0 ps reset-to-tready 1245.9 ps
   FF overlaps 0 setup 310.8 ps hold 24.7 ps reset-to-tready 1330.1 ps
   FAULT views rejected: CHECK views FAIL 369 problems: SS: dsp_sample[0] has a budget but no setup and hold arcs; ...

The slacks at the boundary are not a sign-off figure. The latency that the check adds to
each budget is the mean of a model's minimum and maximum clock tree path, about 20 ps below
the mean register arrival that sign-off uses, and the models carry no on-chip variation.
On the full-6 views, compared on a few ports against the flat block at SS, the model read
30 to 60 ps more slack (input setup 285.8 against 236.6 ps, input hold 161.0 against
102.3 ps, output hold 125.8 against 94.9 ps) and an output's setup 13 ps less.

DRC windows
-----------

Sign-off's own draw and four more (``signoff run --only drc --seed N`` for N from 2 to 5,
each into its own folder) ran on this run's GDS. All passed with no marker beyond the stock
blocks' rules. Together they cover 185 of the 280 windows (``scripts/drc_windows.py``):

.. code-block:: text

   185 of 280 windows checked in 5 runs
   #..##.#.##.##...#.#.
   ##.#######...#.####.
   ###..########..####.
   .#####.##.###..####.
   ..####.#.####.###.##
   #.#.####.######.#...
   ..#.##.#.########..#
   ##.#.###.#.##.###...
   .#.##.#...###.#..#..
   ##.#.#.#######..####
   .#.###.#######.#####
   #.##.##########.###.
   .#####.##.####.##.#.
   #.####.###.#..#.....

Each draw took about 19 minutes at two threads, and we stopped at five to leave time for
the release. The other 95 windows of this GDS are unchecked. On full-6's layout, 31 draws
had covered 275 windows, and five windows of the east column (x from 183.9 um to the edge;
y from 9.9 to 29.6, 49.4 to 59.2, 79.0 to 88.9 and 118.5 to 128.4 um) were in none of them,
nor in the five draws here. Each of those windows holds one of the four east banks, which
fills 5.5 um of its 9.7 um width, and the die margin, with about 1.1 um of cells. The
windows over the west bank column, which hold about 4 um of cells, were drawn. The deck's
rule for choosing windows is not documented, so we cannot say why these five are never
drawn.

Stages
------

==================  =========  ==========  ==================================================
stage               full-6 s   full-7 s    full-7 result
==================  =========  ==========  ==================================================
synthesis           277        174         98,869 cells
floorplan           17         13
grid                84         56
scan insertion      86         55
register columns    11         7
global placement    704        520
detailed placement  123        90
scan stitching      183        125         16 chains
clock tree          375        259         13,407 flops in a new chain place, 2,381 hold
                                           buffers, setup +13.0 ps, hold +3.8 ps
global route        1,138      725         setup +5.2 ps, hold +8.3 ps
detailed route      3,534      2,255       0 markers after the last pass
extraction          93         64
ECO                 1,982      3,607       ended at 128 markers (see above)
ECO route afresh    not run    2,482       0 markers
finish              197        151
views               406        441         one session for layout, abstract and netlist,
                                           one a corner, one a mode
==================  =========  ==========  ==================================================

The ECO's time includes its full second route. The stages before the ECO ran once, on
commit c3c3921; the ECO on 8d92508, after its first attempt had stopped; the new stage, the
finish and the views on ea9ec7e. None of those commits changed an input of an earlier stage,
so the stamps kept every earlier result.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  gatesim      24 of 24 items passed, 640 s
   PASS  ir           2 of 2 items passed, 839 s
   PASS  routing      5 of 5 items passed, 869 s
   PASS  drc          3 of 3 items passed, 888 s
   PASS  constrained  19 of 19 items passed, 1169 s
   PASS  exceptions   3 of 3 items passed, 1169 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 46 s
   SIGNOFF PASS wadmal_acq: 30 passed; not applicable: frozen, antenna, levels, record

=======================================  ================  ================
figure                                   full-6            full-7
=======================================  ================  ================
setup slack ``func`` SS / TT / FF        +3.2 / +239.2 /   +4.8 / +240.0 /
                                         +313.8 ps         +322.5 ps
hold slack SS / TT / FF, ``func``        +22.5 / +14.7 /   +25.1 / +14.4 /
                                         +6.7 ps           +6.3 ps
setup slack ``shift`` SS                 +2,256 ps         +1,280 ps
power at TT (workload)                   28.46 mW          28.41 mW
static IR drop                           1.15% (8.1 mV)    1.14% (8.0 mV)
cell area, utilization                   14,000 um2,       13,926 um2,
                                         58.1%             57.8%
placed cells                             100,420           99,394
die area (goal at most 26,755 um2)       26,754.4 um2      26,754.4 um2
wire length, vias                        618,431 um,       617,102 um,
                                         1,060,379         1,051,027
DRC markers beyond stock blocks' rules   0                 0
=======================================  ================  ================

The shift setup slack fell because the path from ``rst_core_n`` to ``mac_in_tready`` is now
timed in ``shift`` against its 1.615 ns limit. The own checks on this run's final database,
netlist and views:

.. code-block:: text

   CHECK scan_shift PASS 16 chains of 258 to 929 flops (13511 in all) shift 64 or more bits each at 200 MHz
   CHECK xprop PASS rtl: no output unknown over 400 cycles after reset; 1_synth.v: no output unknown over 400 cycles after reset; 6_final.v: no output unknown over 400 cycles after reset
   CHECK power_ratio PASS idle 2.198 mW over workload 18.103 mW = 12.1% (limit 15%), routed 6_final.odb with extracted parasitics, activity on 100% and 100% of pins
   CHECK slvt_share PASS 9279 of 99394 cells SLVT (9.3%, limit 35%) in 6_final.odb
   CHECK scripted_places PASS 0 of 2220 scripted registers beyond 0.5 um, worst 0.000 um (u_solver.gen_lane[3].u_lane.result_q[9]$_DFF_P_)
   CHECK latency PASS burst_cycles 1118 (limit 1800), solve_cycles 530 (limit 640), phase_cycles 7 (limit 7) on 6_final.v
   CHECK views PASS four copies read and timed at SS, TT and FF, 647 pins, SS overlaps 0 setup 167.9 ps hold 58.0 ps reset-to-tready 1086.1 ps

Each of the seven fault cases was rejected for its expected reason.

.. image:: images/route_full7.png

Not checked or still open
-------------------------

* 95 windows of this GDS are not checked by the DRC deck, among them the five east-column
  windows that no draw has reached on either layout.
* After the ECO the detailed router lost the access points of scan pins on untouched flops
  (DRT-1231) whenever it started from routed wires, and the cause is not known. The stage
  after the ECO therefore routes every net afresh, which took 41 minutes.
* The view check's boundary slacks rest on the models' approximate latency and carry no
  on-chip variation.
* The shift mode's crossings are not searched by sign-off, and no shift timing model is
  delivered.
* Six mutants survive (mutants.rst).
