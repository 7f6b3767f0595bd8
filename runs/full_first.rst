First full pass: detailed routing does not converge in time
============================================================

Run full-1 takes the RTL of commit e149d75 (with the flow scripts of commit 2b8cc43) from
synthesis through scan stitching, the clock tree and global routing into detailed routing,
all through ``make`` into ``build/flow`` with ``THREADS=8``. The router was still working
when the run was stopped, so there is no routed database, ECO, fill, GDS, hand-off view or
whole sign-off run from it. The logic checks that need no layout were run on the stitched
placement (``build/flow/4_chains.odb``) through a scratch configuration.

Clock tree and global route
---------------------------

Placement, scan stitching and the clock tree repeat route-1 exactly (same database, same
thread count): 16 chains of 929/928 and 258 flops, 3,085 hold buffers, setup +11.8 ps and
hold +8.6 ps after the tree on placement parasitics.

Global routing now holds M2 and M3 at an adjustment of 0.45 (0.25 above), since nine in
ten of route-1's first-pass markers were on M2 and M3. It routed without overflow:

========  ==========  ========
layer     usage       overflow
========  ==========  ========
M2        62.0%       0
M3        53.9%       0
M4        42.0%       0
M5        29.5%       0
M6        24.8%       0
M7        4.1%        0
========  ==========  ========

Wire length is 841,396 um. The first repair pass stopped (RSZ-3006) where setup repair
wanted a buffer ahead of an untouchable column flop, so the columns are no longer made
untouchable. Two repair passes then gave, on global-route parasitics:

.. code-block:: text

   worst slack max -69.22      (before repair)
   worst slack min -16.81
   global route repair pass 1:
   worst slack max -39.39
   worst slack min -9.97
   global route repair pass 2:
   worst slack max -24.36
   tns max -819.08
   worst slack min 7.52

The worst path starts at ``u_solver.gen_lane[1].u_lane.product_q[16]``, a scripted column
flop that setup repair had upsized and the script had set back to SDFHx1 (136 ps
clock-to-QN at a 180 ps slew). Its launch clock also arrives 53 ps after the capture clock
of the accumulator. From commit 2f4ac22 a widened column flop takes the SLVT cell of its old
size instead.

Detailed route
--------------

=========  ==========  =========  =========
iteration  markers     minutes    peak GB
=========  ==========  =========  =========
0          71,029      21.7       32.6
1          23,948      24.3       34.9
2          23,055      24.1       34.9
3          10,438      25.8       34.9
4          7,976       17.0       34.9
5          6,753       13.9       34.9
6          6,018       about 10   34.9
7          5,476       about 10   34.9
=========  ==========  =========  =========

The run was stopped in iteration 8 (5,350 markers at 80%), since at this rate the 64 passes
would not end in the session. After iteration 5, 5,995 of the 6,753 markers were M3 shorts
and 583 M3 spacing markers, so what is left is not pin access on M2 but crowding on M3:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     M5
   CutSpcTbl            0      0      0      5      0      0
   EOL                  0      2     23      0      1      1
   Metal Spacing       22      1    583      0      1      0
   Recheck              0     30     39      0      9      0
   Short                0      4   5995      0      0      0
   eolKeepOut           0     15     13      0      6      3

The router wrote no marker report before iteration 10, so where the shorts lie was not seen.
From commit b6856b7 it writes one after every iteration but the first.

Second start (full-2)
---------------------

Run full-2 rebuilt the frozen RTL (f20eaa0) with the flow of commit 841ae29: one free site
beside every cell in detailed placement, and a widened column flop set to the SLVT cell of
its old size instead of back to its old cell. Detailed routing ran with the router's marker
report after every pass (the script of b6856b7), outside make, as an experiment.

========================================  ==============  ==============
figure                                    full-1          full-2
========================================  ==============  ==============
cells after synthesis                     98,904          98,869
setup at placement (ideal clocks)         +11.8 ps        +14.1 ps
hold buffers after the tree               3,085           3,150
setup after global route repair           -24.4 ps        -6.0 ps
setup TNS after global route repair       -819 ps         -13 ps
hold after global route repair            +7.5 ps         +8.1 ps
global route wire length                  841,396 um      845,659 um
markers after detailed-route iteration 0  71,029          71,529
========================================  ==============  ==============

Setup after global route improved from -24.4 to -6.0 ps, mostly because the upsized column
flops on the worst paths were no longer set back. The padding did not help the router:
after its first pass it left 71,529 markers, 20,276 of them M3 shorts (full-1: 71,029 and
20,349), so it was withdrawn again (commit d7e5941). The shorts on M3 are therefore not a
matter of pin access between abutting cells.

The cause is the grid. Each M2 rail joins the M9 strap of its net by a stacked via at
every crossing, and pdngen draws each level of the stack as wide as the 1.6 um strap. The
database of full-2 holds 3,768 such stacks on VDD alone (``VIA23_1_44_36_36``, 44 cuts in a
row, then ``VIA34_1_31_58_52`` and up), so under every strap each M3 track is cut every
0.54 um, and M5 and M7 are cut too. Global routing sees this only as a small loss of area in
each 0.57 um gcell (its M3 capacity falls by about 8% beyond the adjustment), so it still
sends M3 wires through the strap columns, which cover about a quarter of the core's width,
and the router can only resolve them with detours that meet other wires. The next pass
should narrow the stacks (``add_pdn_connect -max_columns``) so that most M3 tracks under a
strap stay free, or tell global routing about the columns by a region adjustment, and judge
the change by the first passes' marker counts and the marker picture.

The router writes no marker report after iteration 0, but it wrote one after iteration 1 (23,139
markers; full-1 had 23,948), and the picture confirms the cause: the markers stand in
vertical stripes at the pitch of the M9 straps, across the whole core.

.. image:: images/route_markers_full2.png

Markers of full-2 after detailed-route iteration 1 in red (each drawn at least 1 um wide), the
banks and their registers in blue, other cells grey. 10,000 of the 15,240 markers in the
report are shorts. The run was stopped in iteration 2.

Logic checks on the stitched placement
--------------------------------------

=============  ========  =============================================================
check          verdict   what it said
=============  ========  =============================================================
structure      pass      after the reserved input bits and constant status bits were listed
crossings      pass      681 crossings, none unlisted, after eight entries were written
equiv          pass      13,527 registers, 244 outputs, 240 bank inputs proved
gatesim        pass      all 16 runs on both netlists, three random starts and all ones
rtl            fail      3 outputs and 199 registers differ from the RTL
=============  ========  =============================================================

The ``rtl`` failure was traced to synthesis optimizations that hold only from reachable
states: the status FIFO's constant lanes were dropped and the remaining flops renumbered,
the reciprocal's constant Booth digit flops were removed, and ``fsm_extract`` kept the
sequencer's binary state as three unnamed flops beside a one-hot copy. None is a
functional difference. Commit f20eaa0 moves the constants into logic and keeps the
sequencer binary; ``rtl`` and ``equiv`` then pass on the synthesized netlist, with one
compare point (``u_solver.u_matrix_loader.shift_q[5]``) resting on 20,000 random cycles.

Not reached
-----------

ECO, fill, GDS, hand-off views, the whole sign-off run (``make signoff``), and the own
checks on the final netlist (scan shift, four-state, idle power with parasitics, SLVT share,
column places after routing, latency figures). The timing, layout, deck, power and IR
checks of the sign-off have therefore not been run on this design.
