Release 1.2: core reset at the MAC input
========================================

Release 1.2 changes how the block decides a transfer on ``mac_in_*`` and how each domain
takes the other's reset. Nothing else in the RTL, the flow or the constraints changed, and
the outline is 1.1's.

Cause
-----

In 1.1 the packet filter (``in_packet``, ``discard``) and the input FIFO's write pointer took
``accept = mac_in_tvalid & mac_in_tready``, and the port was the FIFO's ready ANDed with the
``clk_mac`` copy of the core reset, which asserts with the pin. At the first ``clk_mac`` edge
after ``rst_core_n`` fell, the flops therefore decided the handshake from an asynchronous
signal by a path of their own, while the MAC decides it from the port through its own 1.6 ns
input path. With the pin falling 0.1 to 1.5 ns before that edge, a MAC whose register sees the
port at the end of its budget counts the beat taken, and the block did not. A configuration's
last beat lost this way left ``in_packet`` set, so the descriptor after the reset was dropped
as the rest of a cut packet. A packet's first beat lost this way left it clear, so the tail
was parsed and a descriptor word in it was queued.

The same pattern stood in two more places. The status FIFO's read pointer and ``rd_valid``
took the asynchronously asserted copy in their D logic, and on ``clk_core`` the MAC reset's
asynchronous copy (``u_reset_mac_core``) drove the status FIFO's ``wr_ready``, which feeds
``dropped`` and ``bad_count``, neither of which that reset clears.

Fix
---

* ``acq_sample_fall`` registers ``mac_in_tready`` on the ``clk_mac`` falling edge, and the
  filter and the FIFO write take ``mac_in_tvalid & ready_seen``. The falling edge is half a
  period (1.608 ns) before the rising edge, which is where a MAC register with the full
  1.6 ns budget sees the port, and the half period lets the register settle before a flop
  uses it. The port still falls with the pin, so the locked bench's input ready check holds.
* ``acq_flush_sync`` gives the ``clk_mac`` side a flush that rises two edges after the copy
  and falls with it. Both FIFOs' ``clk_mac`` sides and the filter take it, so the port's
  rise after a reset is as early as in 1.1.
* The status FIFO's write side takes the MAC reset through the existing two-flop
  synchronizer, and ``u_reset_mac_core`` is gone.
* The falling-edge flop maps to DFFLQN, which has no scan twin and stays out of the chains,
  as the synchronizers' flops do. The SDC bounds the pin's new paths (to the sampling
  register at 1.615 ns, to the flush synchronizer's clear pins at one core period).

Verification
------------

``tb/reset_crossing_tb.sv`` (``make reset-crossing``) drives the top with a MAC model whose
input register sees ``mac_in_tready`` 1.6 ns late. It cuts a configuration's last beat, the
first beat of a type-5 packet and the first beat of a two-beat descriptor with the pin
falling 0.1, 0.5, 1.0, 1.5, 1.7, 2.5 and 3.1 ns before the next ``clk_mac`` edge, and then
sends a descriptor with an arrival limit of 2. Each of the 21 runs must give exactly one
MISSED word with that descriptor's tag and none with the cut packet's tag 0x6666.

==========================  ============================================================
RTL                         result
==========================  ============================================================
1.1 (2c532d8)               BENCH FAIL, 24 failed checks, all in the 0.1 to 1.5 ns runs
1.2 (080a04b)               BENCH PASS, 21 runs, ``mac_in_tready`` checked at 369 edges
1.2 with the planted fault  BENCH FAIL (``make reset-crossing-fault``,
                            ``tests/faults/ready_at_rising_edge.patch``)
==========================  ============================================================

.. code-block:: text

   ERROR configuration tlast, fall 0.1 ns before M1: no MISSED word with tag 1000 within 2000 clk_core cycles
   ERROR type 5 head, fall 0.1 ns before M1: status word with the cut packet's tag: 8666600800000000
   BENCH FAIL (24 failed checks)

The locked bench passes its 16 items on the mended RTL, and the sign-off bench counts the new
bench as an extra bench for mutants and coverage. A throwaway simulation that watched
``u_fifo_out.rd_valid`` (not committed, since it reaches inside the design) showed the status
FIFO offering words on the first three ``clk_mac`` edges after the fall and none from the
fourth, at fall times of 0.3, 1.5 and 3.1 ns before the first edge, which is what
doc/spec.rst states. The statements about ``rst_mac_n`` on ``clk_core`` edges were derived
from the RTL and not simulated.

Run full-10
-----------

Run full-10 took the RTL of 080a04b (with the flow and constraints of c71b46e) from
synthesis to GDS with ``make views THREADS=10`` on an empty build folder. ``make
views-commit`` gave 9478dbe. ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` gave SIGNOFF
PASS with 30 checks passed; two own checks, ``power_ratio`` and ``latency``, stopped with
"no Verilator model for DFFLQNx1" and passed once ``checks/cells.py`` modelled the
falling-edge flop (390dd49). The renewed ``runs/signoff.csv`` was committed alone as
62a7979, the release commit. On a clean clone of 62a7979 with the build folder reused (every
stage found up to date), a plain ``make signoff THREADS=10`` gave SIGNOFF PASS with 31 checks
passed, ``record`` among them with 18 of 18 figures equal; its own checks and fault cases are
reported in the README. ``make check-views`` read and timed four copies at SS, TT and FF:

.. code-block:: text

   CHECK views PASS four copies read and timed at SS, TT and FF, 647 pins, SS overlaps 0 setup 175.9 ps hold 52.0 ps reset-to-tready 976.4 ps

==================  ==========  ==========  ===================================================
stage               full-9 s    full-10 s   full-10 result
==================  ==========  ==========  ===================================================
global placement    432         382         setup +11.4 ps
detailed placement  69          60          setup +9.5 ps, TNS 0
scan stitching      98          88          16 chains, 749 or 750 and 258 flops
clock tree          233         197         2,573 hold buffers, setup +12.2 ps, hold +6.8 ps
global route        593         513         no overflow, setup -9.9 ps (TNS -81 ps), hold +8.2
detailed route      1,971       1,762       20,214 markers after the first pass, 0 after the
                                            last
extraction          62          62
ECO                 98          1,430       before: setup -0.9 ps, hold +1.3 ps; 3 cells
                                            resized, 10 buffers and 27 hold buffers; 79 nets
                                            and 507 beside them routed again, 0 markers
ECO route afresh    9           8           not needed
finish              141         128
==================  ==========  ==========  ===================================================

The global route's worst paths ran from a lane's ``product_q`` into its accumulators, with
the launching flop 75 ps later on the tree than the capturing one. Detailed routing brought
them to -0.9 ps, and the ECO repaired them. This was the first run in which the ECO had
something to repair since its route was made single: the route ended clean and the stage
after it had nothing to do.

.. image:: images/route_full10.png

Release 1.2 against 1.1, from the two release runs' sign-off unless named:

================================  ======================  ======================
figure                            1.1 (full-9)            1.2 (full-10)
================================  ======================  ======================
cells after flat synthesis        78,526                  78,500
placed cells                      80,167                  80,139
cell area                         11,359.2 um2            11,351.9 um2
die                               21,973.1 um2            21,973.1 um2
setup slack, func, SS / TT / FF   +9.9 / +239.3 / +323.5  +11.9 / +252.9 / +371.5 ps
hold slack, func, SS / TT / FF    +16.0 / +12.5 / +5.2    +20.5 / +14.8 / +5.6 ps
hold slack, shift, FF             +5.2 ps                 +5.6 ps
reset pin to ``mac_in_tready``     0.602 ns                0.771 ns (+814.3 ps of slack)
power at TT                       27.10 mW                27.09 mW
idle over full-load, routed       13.0%                   13.0% (``make check-power_ratio``)
static drop                       1.65%                   1.67%
wire length                       502,897 um              509,506 um
hold buffers by the clock tree    2,537                   2,573
SLVT share                        9.8%                    10.1% (``make check-slvt_share``)
mutants, all / control            27 of 30, 17 of 20      27 of 30, 17 of 20
================================  ======================  ======================

The worst paths (``scripts/timing_paths.tcl``):

.. code-block:: text

   setup clk_core (SS): slack 11.9 ps, u_solver.gen_lane[1].u_lane.product_q[17]$_DFF_P_/QN to u_solver.gen_lane[1].u_lane.acc[5][27]$_SDFFCE_PN0P_/D, 18 logic levels
   setup clk_mac (SS): slack 458.2 ps, rst_core_n to u_flush_core_mac.stage[0]$_DFF_PN0_/RESETN, 6 logic levels
   hold (FF): slack 5.6 ps, mac_in_tdata[1] to u_fifo_in.storage[4][1]$_DFFE_PP_/D
   removal (FF): slack 16.9 ps, u_reset_core_mac.stage[1]$_DFF_PN1_/QN to u_flush_core_mac.stage[1]$_DFF_PN0_/RESETN

The smallest clock-gate enable slack at SS is 115.4 ps, on the stream parser's gate. The
input FIFO's storage gate now takes its enable from the falling-edge register, with
1,213.5 ps to spare.

DRC windows
-----------

Sign-off's own draw in the release run and 17 more (``signoff run --only drc --seed N`` for N
from 2 to 18, each into its own folder, at two threads beside the other runs) ran on
full-10's GDS. All passed with no marker beyond the stock blocks' rules. Together they cover
223 of the die's 234 windows (``scripts/drc_windows.py``); the first 12 draws had covered 213.

.. code-block:: text

   223 of 234 windows checked in 18 runs
   #################.
   ##################
   ##################
   ##################
   #############.###.
   #################.
   ##################
   #################.
   #############.####
   ##################
   ##################
   .############.###.
   #############.#.##

The 11 windows that no draw reached, as x and y ranges in um (windows of 9.7 um by 9.6 um):

* the east column, x 165.6 to 175.4, over the outer banks and the die margin: y 9.6 to 19.3,
  48.2 to 57.8, 67.5 to 86.7 and 115.6 to 125.3 (five windows);
* x 126.7 to 136.4, by the inner bank column: y 0.0 to 19.3, 38.5 to 48.2 and 77.1 to 86.7
  (four windows);
* x 0.0 to 9.7, y 9.6 to 19.3, and x 146.2 to 155.9, y 0.0 to 9.6.

Not done
--------

* Agreement at the first ``clk_mac`` edge after the fall rests on the MAC's register seeing
  the port at the end of its 1.6 ns budget. A MAC with a shorter path can see the port low
  where the block took the beat (doc/interface.rst, Resets). The bench models the full
  budget only.
* The ``rst_mac_n`` timing on ``clk_core`` (words lost on the first two edges, the FIFO taking
  words again from the fourth edge) was derived from the RTL and has no test of its own.
* The 11 DRC windows above were in no draw.
* The static drop, the six surviving mutants, the shift-mode crossings,
  the models without OCV and the typical-only banks stand as in release 1.1.
