Release 1.4: mac_in_tready from a rising-edge flop
==================================================

Release 1.4 changes only the element that drives ``mac_in_tready``. The port latch of 1.3 is
gone and the input FIFO's open flop, a ``clk_mac`` rising-edge flop, drives the port. Run
full-12 laid the new RTL out from an empty build folder.

Cause
-----

In 1.3 the port came from a latch open while ``clk_mac`` was high, whose D pin took the
FIFO's ready ANDed with the ``clk_mac`` copy of the core reset. The copy asserts
asynchronously, so a fall that reached the latch just before it closed passed to the pin
after the latch's closing clock arrival plus its D-to-pin delay. In run full-11 that was up
to 151.7 ps inside the MAC's 1.6 ns budget at SS (100.3 ps at TT, 73.9 ps at FF). A MAC
register with a path near the full budget could then see the port high where the block,
which took the latch's level at the rising edge, took no beat. The configuration that the
MAC retired was lost, and the descriptor after the reset was dropped as the rest of a cut
packet. Any element that lets the port follow the reset between rising edges has such a
window.

Fix
---

* The input FIFO has a second write-side flop, ``wr_open``, which takes the room flop's next
  value ANDed with the room flop itself and with the inverted close request. The request is
  the ``clk_mac`` copy of the core reset (``wr_close``). The flop drives ``mac_in_tready``
  directly, so the port moves only just after rising edges. The packet filter and the write
  pointer still count ``mac_in_tvalid & mac_in_tready`` at the rising edge, and a port that
  is high implies a FIFO with room.
* The port opens one edge after the room flop. The released testbench starts with both
  resets low, and a simulator sets the reset synchronizers only at the first ``clk_mac``
  edge, where a flop that takes only the room flop's next value still sees their old level
  and opens the port at the second edge, on which the testbench requires it low. The first
  version of the fix did that and failed all 16 released runs on that edge.
* A fall closes the port just after the first rising edge that finds the copy at the flop.
  The MAC and the block both take the beat on that edge, and the flush drops it with its
  packet, as 1.3 did for falls while ``clk_mac`` was low.
* The constraints bound ``rst_core_n`` to the open flop's D pin by one core period in
  ``func`` and one shift period in ``shift``, hold false. The latch's bound, its
  ``[[allow]]`` entry and the reset-crossing reason that named it are gone. The open flop is
  a scan flop, so the second ``clk_mac`` chain is 259 flops long.
* The released testbench and the ``reset_core`` case were taken from the lock as changed
  there: the port must be low at every rising edge in core reset but the first after the
  fall, and the MAC first offers its configuration two edges after the fall.

Verification
------------

``tb/reset_crossing_tb.sv`` keeps the four MAC input registers, the five kinds of cut packet
and the 21 fall times (0.021 and 0.1 ns lie within 0.2 ns before a rising edge, 1.613 and
1.7 ns within 0.2 ns before a falling edge). It now also requires every change of
``mac_in_tready`` to fall in the time step of a ``clk_mac`` rising edge, the port to be low
at every rising edge in core reset but the first after the fall and after every edge with
``rst_mac_n`` low, the port to rise within 4 cycles after reset, and the MAC to take the beat
at M1 for every fall time.

===============================  ===========================================================
RTL                              result
===============================  ===========================================================
1.2 (62a7979)                    BENCH FAIL, 1,649 failed checks
1.3 (e8a1cdf)                    BENCH FAIL, 569 failed checks, 489 of them port changes
                                 between rising edges
1.4 (RTL 351d177)                BENCH PASS, 410 runs, 262,289 checks, 1,639 port changes
                                 timed
1.4 with the planted fault       BENCH FAIL, 1,603 failed checks (``make
                                 reset-crossing-fault``, ``tests/faults/port_follows_reset.patch``)
===============================  ===========================================================

On 1.3 the data checks all pass, and only the new checks see the fault:

.. code-block:: text

   ERROR configuration tlast, register 1.6 ns ahead, fall 0.100 ns before M1: mac_in_tready went low at 1882.890 ns, 0.300 ns after the last clk_mac rising edge
   ERROR configuration tlast, register at the edge, fall 1.613 ns before M1: mac_in_tready went low at 146932.225 ns, 1.603 ns after the last clk_mac rising edge

The released testbench passes its 16 runs on 1.4.

Run full-12
-----------

Run full-12 took the RTL of 351d177 from synthesis to GDS with ``make final THREADS=8`` on
an empty build folder, and ``make views THREADS=14``, ``make views-commit`` and ``make
signoff THREADS=14 SIGNOFF_ARGS=--record`` followed. Two sign-offs failed before the one that
passed:

* The first failed ``routing``, ``lvs`` and ``parasitics`` on one open net, and
  ``crossings`` on a name. ``repair_timing`` in the ECO had removed a buffer, whose load
  joined the driver's net (``net7434``) without any cell moving, so the ECO did not take the
  net as changed and left its old wire, which no longer reached the new pin:

  .. code-block:: text

     fail opens: 1 of 79852 signal nets open: net7434 (_087837_/B on M1 at 104.841 36.563 um does not reach place7434/Y)

  ``flow/eco.tcl`` now records each net's pins before the repairs and routes again every
  net whose pins changed. The crossing entry for the FIFO pointers named
  ``u_fifo_out.rd_binary[2]``, which this synthesis keeps as ``rd_gray[2]``, so the name was
  dropped. The ECO stage ran again on the same routed database.
* The second passed every check, but the mutation check left a new survivor: the copy of the
  core reset releasing with the pin instead of after the core. The reset crossing bench now
  requires the port low at the first four ``clk_mac`` edges after the core leaves reset,
  which that mutant fails at the fourth edge in 233 checks, and a third sign-off on the same
  layout passed with the six survivors of 1.2 (90.0% and 85.0%).

The renewed ``runs/signoff.csv`` is the release commit 2323ddf. ``make ci`` fails there at
``model-test``, because the case generator still offered the third core reset's beats at the
fall, where the locked ``reset_core`` case offers them four ``clk_core`` cycles later. Commit
e4afc8b mends the model and the generator, and no file that the flow or sign-off reads.

==================  ==========  ==========  =================================================
stage               full-11 s   full-12 s   full-12 result
==================  ==========  ==========  =================================================
synthesis                       142         78,287 cells
global placement    526         415         setup met
detailed placement  66          71          setup met
scan stitching      88          103         16 chains, 749 or 750, 259 and 258 flops
clock tree          213         206         2,506 hold buffers, setup +11.7 ps, hold +8.7 ps
global route        624         646         no overflow, setup +1.1 ps, hold +8.0 ps
detailed route      2,477       2,343       0 markers after the last pass
extraction          64          68
ECO                 1,615       1,575       before: setup +4.0 ps, hold +3.9 ps; 9 buffers,
                                            1 removed, 11 hold buffers; 37 nets and 281
                                            beside them routed again, 0 markers
finish              125         121
==================  ==========  ==========  =================================================

.. image:: images/route_full12.png

Release 1.4 against 1.3, from the two release runs' sign-off unless named:

================================  ========================  ==========================
figure                            1.3 (full-11)             1.4 (full-12)
================================  ========================  ==========================
cells after flat synthesis        78,811                    78,287
die                               22,162.9 um2              21,973.1 um2
cell area                         11,404 um2                11,315.8 um2
setup slack, func, SS / TT / FF   +2.2 / +249.6 / +329.3    +13.5 / +236.3 / +335.2 ps
hold slack, func, SS / TT / FF    +18.8 / +15.1 / +8.0      +19.4 / +13.2 / +6.6 ps
hold slack, shift, FF             +8.6 ps                   +6.6 ps
power at TT                       27.03 mW                  27.04 mW
idle over full-load, routed       12.7%                     13.1% (``make check-power_ratio``)
static drop                       1.93%                     1.70% (11.9 mV)
wire length                       505,138 um                501,474 um
SLVT share                        8.2%                      10.6%
================================  ========================  ==========================

Worst paths (``scripts/timing_paths.tcl`` with sign-off's parasitics, one session a corner):

.. code-block:: text

   setup clk_core (SS): slack 13.5 ps, u_solver.op_q[0][13] to u_solver.gen_lane[0].u_lane.a_q[20], 9 logic levels
   setup clk_mac (SS): slack 90.3 ps, rst_core_n to u_fifo_in.wr_open/D (the 0.889 ns bound), 14 logic levels
   hold (FF): slack 6.6 ps, mac_in_tdata[28] to u_fifo_in.storage[6][28]/D

``make check-views`` read and timed four copies at SS, TT and FF, 647 pins, SS setup
201.0 ps and hold 47.9 ps.

Port launch
-----------

``scripts/timing_paths.tcl`` follows the timer's set and clear arcs back from
``mac_in_tready`` and fails on a latch or a reset pin in the fan-in, or on a path to the port
that starts anywhere but a flop on the ``clk_mac`` rising edge. On full-12:

.. code-block:: text

   func SS:  port launch: mac_in_tready from u_fifo_in.wr_open$_DFF_P_/QN, worst setup slack 1377.6 ps
   func TT:  port launch: mac_in_tready from u_fifo_in.wr_open$_DFF_P_/QN, worst setup slack 1442.4 ps
   func FF:  port launch: mac_in_tready from u_fifo_in.wr_open$_DFF_P_/QN, worst setup slack 1478.1 ps
   shift SS: port launch: mac_in_tready from u_fifo_in.wr_open$_DFF_P_/QN, worst setup slack 2753.7 ps
   shift FF: port launch: mac_in_tready from u_fifo_in.wr_open$_DFF_P_/QN, worst setup slack 2860.3 ps

Release 1.3's flow, rebuilt from a clean clone of e8a1cdf (synthesis to global route at 8
threads as in full-11, detailed route at 14 threads after two attempts at 8 were stopped by
the machine's memory while another run was routing), fails the check on its routed database
with its own extracted parasitics, before its ECO:

.. code-block:: text

   func SS:  port launch: mac_in_tready from u_ready_latch.u_cell/Q, worst setup slack 1258.9 ps
             Error: timing_paths.tcl, 112 port launch: latch u_ready_latch.u_cell; path from u_ready_latch.u_cell/Q; path from u_ready_latch.u_cell/Q

The latch is a start point of the fan-in, so the search does not reach ``rst_core_n``
behind it. The rebuild is not full-11 itself (its route ran at another thread count and its
ECO was not run), but the latch and its paths are in every 1.3 netlist from synthesis on.

The same script gives the closing window of the interface (Resets): the copy reaches the
flop's D pin 773.2 ps after ``rst_core_n`` at SS (530.9 at TT, 392.7 at FF), ``clk_mac``
reaches its clock pin 156.3 to 182.0 ps after the pin (117.1 to 135.7, 95.3 to 109.7), and
its setup is 25.3 ps (17.0, 13.5). A fall more than 642.2 ps before a rising edge at SS
(430.8 at TT, 310.9 at FF) closes the port just after that edge.

Not done
--------

* The benches are zero-delay. A fall within the window above closes the port one edge later
  than the testbench's rule, and only the routed delays state where that window lies.
* The open flop can take the copy as it changes. It has the rest of the cycle, 1.378 ns of
  slack at SS, to settle before the MAC's budget, and no MTBF figure was computed.
* The port rises exactly at the fourth ``clk_mac`` edge after the core leaves reset, on the
  limit of four.
* Only sign-off's own DRC draw (47 of 234 windows) ran on full-12's GDS.
* A plain ``make signoff`` on a clean clone of 2323ddf was not run.
* The ``rst_mac_n`` timing on ``clk_core``, the static drop, the six surviving mutants, the
  shift-mode crossings, the models without OCV and the typical-only banks stand as in
  release 1.2.
