Release 1.3: port latch on mac_in_tready
========================================

Release 1.3 changes how ``mac_in_tready`` follows the core reset and how the block decides a
transfer on ``mac_in_*``. Nothing else in the RTL changed. The floorplan stage sizes the
outline from the new netlist, which grew it by 0.756 um by 0.540 um.

Cause
-----

In 1.2 the port was the input FIFO's ready ANDed with the ``clk_mac`` copy of the core reset,
so it fell with ``rst_core_n`` at any time, while the packet filter and the FIFO's write
pointer counted a transfer from the port's level at the ``clk_mac`` falling edge before each
rising edge (``acq_sample_fall``). A MAC register that takes the port later than that falling
edge, which every MAC with an input path shorter than the full 1.6 ns budget does, saw the
port low where the block had taken the beat whenever ``rst_core_n`` fell between the falling
edge and the register's sampling point. A configuration sent whole after the reset was then
dropped as the rest of a cut packet, and a configuration's re-sent last beat whose reserved
bits read as a descriptor was queued as one (tag 0x6666). Release 1.1 had the mirror fault at
the other end of the budget. While the port can change between a falling edge and the next
rising edge, no sampling point inside the block agrees with every MAC register in the budget.

Fix
---

* ``mac_in_tready`` comes from a latch that is open while ``clk_mac`` is high
  (``u_ready_latch``, the kit's DHLx1 in ``acq_latch_high``). Its D pin takes the FIFO's
  ready ANDed with the reset copy, so the port holds one level from each falling edge to the
  next rising edge, and the filter and the write pointer count ``mac_in_tvalid &
  mac_in_tready`` at the rising edge. A reset that reaches the latch while ``clk_mac`` is high
  closes the port for the next rising edge. One that reaches it while ``clk_mac`` is low leaves
  the port high to the next rising edge, which both sides take, and the flush drops the beat
  with its packet. ``acq_sample_fall`` is gone.
* A falling-edge register for the port was tried first and fails the released testbench, whose
  MAC reads ``tready`` at the falling edge as the level of the next rising edge.
* The constraints bound ``rst_core_n`` to the latch's D pin by one core period in both modes.
  The timer does not follow an unclocked arrival through an open latch, so the pin-to-pin
  bound to ``mac_in_tready`` of 1.2 matches nothing and is gone in both modes. The latch is
  listed under ``[[allow]]``. The views check no longer looks for a reset-to-tready arc.
* The released testbench's input ready check was changed in the lock to admit the rising edge
  that has no falling edge between the fall and it. All 16 released runs pass on the mended RTL.

Verification
------------

``tb/reset_crossing_tb.sv`` (``make reset-crossing``) now has four MAC input registers, which
take ``mac_in_tready`` 1.6, 1.0 and 0.5 ns before the rising edge and at the edge. Each run
picks one, and the MAC counts a transfer and chooses what to send after the reset only from
it. Five kinds of cut packet (1.2's three, a rate-1 configuration cut at its head, and a
configuration whose last beat reads as a one-beat descriptor tagged 0x6666) are cut at 21
fall times from 0.021 to 3.1 ns before the edge, in 410 runs. Each ends with a descriptor
whose MISSED word must carry its tag, the expected rate and bad-packet count and sequence 0,
and at every rising edge all four registers must see one level.

===========================  ============================================================
RTL                          result
===========================  ============================================================
1.2 (080a04b)                BENCH FAIL, 750 failed checks in 330 of 410 runs, every fall
                             between the falling edge and the register's sampling point
1.3 (2265ec4)                BENCH PASS, 410 runs, ``mac_in_tready`` checked at 7,371 edges
                             in core reset
1.3 with the planted fault   BENCH FAIL (``make reset-crossing-fault``,
                             ``tests/faults/ready_latch_bypassed.patch``)
===========================  ============================================================

On 1.2 the two configuration cases give the words of the fault, for example with the
register at the edge and a fall 0.521 ns before the edge, and with the 0.5 ns register and a
fall 1.504 ns before it:

.. code-block:: text

   got 8113800800000000, expected 8113880800000000   (configuration lost, rate 0)
   first word 8666600800000000, sequence 0            (phantom descriptor 0x6666)

Falls before the falling edge pass on both RTLs. The locked bench passes its 16 items on
1.3, and the mutants (90.0% and 85.0%, the six survivors of 1.2) and coverage (100.0% of
lines, 99.1% of branches) are unchanged.

Run full-11
-----------

Run full-11 took the RTL of 2265ec4 (bench 3d1db23) from synthesis to GDS with ``make final
THREADS=8`` and ``make views THREADS=14`` on an empty build folder; ``make views-commit``
gave ed4b2cb. ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on that tree gave SIGNOFF
PASS with 30 checks passed (record not compared, as it was written), and every own check,
the solver regression, the benches with assertions and the reset crossing bench passed,
each fault case rejected. The renewed ``runs/signoff.csv`` is the release commit e8a1cdf. A
second, plain ``make signoff`` on a clean clone of e8a1cdf was not run in this session.

==================  ==========  ==========  =================================================
stage               full-10 s   full-11 s   full-11 result
==================  ==========  ==========  =================================================
global placement    382         526         setup met
detailed placement  60          66          setup met
scan stitching      88          88          16 chains, 749 or 750 and 258 flops
clock tree          197         213         2,294 hold buffers, setup met, hold +7.7 ps
global route        513         624         no overflow, setup -18.1 ps (TNS -118 ps),
                                            lane ``product_q`` to ``finish_q``
detailed route      1,762       2,477       0 markers after the last pass
extraction          62          64
ECO                 1,430       1,615       before: setup -5.2 ps, hold +2.4 ps; 2 buffers
                                            and 13 hold buffers; 35 nets and 209 beside
                                            them routed again, 0 markers
finish              128         125
==================  ==========  ==========  =================================================

.. image:: images/route_full11.png

Release 1.3 against 1.2, from the two release runs' sign-off unless named:

================================  ======================  ======================
figure                            1.2 (full-10)           1.3 (full-11)
================================  ======================  ======================
cells after flat synthesis        78,500                  78,811
die                               21,973.1 um2            22,162.9 um2
cell area                         11,351.9 um2            11,404 um2
setup slack, func, SS / TT / FF   +11.9 / +252.9 / +371.5  +2.2 / +249.6 / +329.3 ps
hold slack, func, SS / TT / FF    +20.5 / +14.8 / +5.6    +18.8 / +15.1 / +8.0 ps
hold slack, shift, FF             +5.6 ps                 +8.6 ps
power at TT                       27.09 mW                27.03 mW
idle over full-load, routed       13.0%                   12.7% (``make check-power_ratio``)
static drop                       1.67%                   1.93% (13.5 mV)
wire length                       509,506 um              505,138 um
SLVT share                        10.1%                   8.2%
================================  ======================  ======================

Worst paths (``scripts/timing_paths.tcl`` with sign-off's parasitics, one session a corner):

.. code-block:: text

   setup clk_core (SS): slack 2.2 ps, u_solver.gen_lane[1].u_lane.product_q[16] to finish_q[27], 18 logic levels
   setup clk_mac (SS): slack 0.0 ps, u_reset_core_mac.stage[1] to u_ready_latch.u_cell/D (time borrowed by the latch)
   hold (FF): slack 8.0 ps, u_solver.gen_bank[1].u_bank.addr_q[2] to u_bank.u_ram/addr_in[2]
   hold (shift, FF): slack 8.6 ps, u_fifo_out.u_sync_read_flush.stage_1 to stage_2/SI

The ``clk_mac`` slack of 0.0 ps is the latch's time borrowing, which hands the rest of the
open half period to the port and the packet filter (1,156 ps of slack on the port at CTS).
``make check-views`` read and timed four copies at SS, TT and FF, 647 pins, SS setup
201.2 ps and hold 48.7 ps.

Port latch window
-----------------

The timer does not time an asynchronous fall through an open latch. ``scripts/timing_paths.tcl``
takes the latch's late falling clock arrival, its D-to-pin delay and the start of the MAC's
budget at the mean clock arrival:

.. code-block:: text

   func SS: closes 194.2 ps after the falling edge, passes to the pin in 138.2 ps, budget from 180.7 ps after it, port up to 151.7 ps late
   func TT: closes 140.2 ps after the falling edge, passes to the pin in 95.5 ps, budget from 135.5 ps after it, port up to 100.3 ps late
   func FF: closes 112.3 ps after the falling edge, passes to the pin in 71.8 ps, budget from 110.2 ps after it, port up to 73.9 ps late
   shift:   the port is 336.7 ps (SS) and 418.5 ps (FF) ahead of its 2 ns budget

So the rule that the port never changes within 1.6 ns before a rising edge holds for
every clocked change, and fails for a core reset that reaches the latch in the last 151.7 ps
(SS) before it closes. The window cannot be closed by placement alone. The port's change at
the latch's opening edge must come after the MAC's hold at the mean arrival plus 8 ps, and its
change at the closing edge before the budget begins less 30 ps, while the latch's two edges
lie half a period apart, 7.5 ps more than the port's valid window. A trial run
placed the latch under its pin and gave the port a BUFx4f: at the clock tree stage the
window at SS fell only from 117.0 ps to 112.9 ps, since the tree and the delay from the
latch dominate, and the trial was stopped.

Not done
--------

* The port latch window above: a MAC register with a path near the full budget can disagree
  with the block on the first rising edge after a core reset that reaches the latch in its
  last 151.7 ps at SS (doc/interface.rst, Resets). The bench is zero-delay and does not see it.
* The latch is not in a scan chain; the kit has no scan latch.
* Only sign-off's own DRC draw (47 of 234 windows) ran on full-11's GDS; the 18 draws of
  release 1.2 covered a different layout.
* The ``rst_mac_n`` timing on ``clk_core`` was derived from the RTL and has no test of its own.
* The static drop, the six surviving mutants, the shift-mode crossings, the models without
  OCV and the typical-only banks stand as in release 1.2.
