Integration notes
=================

Wadmal-ACQ is delivered as a hard macro, ``wadmal_acq``, and the OLT chip places four
copies, one per PON port. Each copy faces its port's receive DSP on the west edge and the
MAC on the north edge. These notes give what the chip's top level must provide and what it
can rely on. Figures come from run full-12, release 1.4's routed design
(runs/port_flop_1_4.rst).

Changes since release 1.3
-------------------------

Release 1.4 changes the element that drives ``mac_in_tready``. The port
budgets and the clocks are as in 1.3. For the chip's top level:

* ``mac_in_tready`` comes from a ``clk_mac`` rising-edge flop in place of 1.3's latch, so it
  moves only just after rising edges, a core reset included, and a MAC register anywhere in
  the 1.6 ns input budget agrees with the block on every transfer. A core reset closes the
  port just after the first rising edge that finds it at the flop, and the beat taken there
  is flushed (Wadmal-ACQ interface, Resets).
* The port opens one ``clk_mac`` edge after the input FIFO has room, one edge later than in
  1.3. It still rises within 4 cycles of the later domain leaving reset.
* The outline is 175.392 um by 125.280 um, as in release 1.2, in place of 1.3's 176.148 um
  by 125.820 um, because the floorplan is sized from the synthesized netlist. The pins and
  the M9 straps are where 1.2 had them (Placement and Power below).
* The second ``clk_mac`` scan chain is 259 flops long, since the port's flop is a scan flop.

Changes from release 1.2 to 1.3
-------------------------------

Release 1.3 drove ``mac_in_tready`` from a latch open while ``clk_mac`` was high, which held
one level from each falling edge to the next rising edge. A core reset that reached the
latch in its last 151.7 ps before it closed (SS, run full-11) moved the port inside the
MAC's 1.6 ns budget. The outline grew from 175.392 um by 125.280 um to 176.148 um by
125.820 um.

Changes from release 1.1 to 1.2
-------------------------------

Release 1.2 changed how the block takes the core reset on the ``clk_mac`` side. The outline,
the pins, the grid, the port budgets and the clocks were as in 1.1. The block counted a
transfer from ``mac_in_tready``'s level at the ``clk_mac`` falling edge before each rising
edge, the models gave ``rst_core_n`` a setup arc to that falling edge, and the path from
``rst_core_n`` to ``mac_in_tready`` was 0.771 ns at SS.

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 changes the solver and its matrix loader inside the block and nothing at its pins: the ports, their
edges and layers, the port budgets, the clocks, the resets, the modes and every output cycle
for cycle are as in 1.0. For the chip's top level:

* The outline shrinks from 193.536 um by 138.240 um to 175.392 um by 125.280 um, and the
  pins move with the edges.
* The M9 supply straps are 14 a rail in place of 16, on the same 12.169 um pitch, and the
  first pair starts 8.82 um from the west edge in place of 2.63 um.
* The block's static drop rises from 1.14% to 1.65%, which leaves the chip's grid 1.35% of
  the 3% rail budget in place of 1.86%.
* Full-load power falls by 1.2 to 1.7 mW at each corner, and the clock tree latency on
  ``clk_core`` by about 38 ps at SS.
* The clk_core scan chains are 749 or 750 flops long in place of 928 or 929.

Views
-----

``make views`` writes the hand-off views from the routed database into ``build/views``,
all in one folder. The abstract, the three timing models and both SDCs are also committed
in ``views/`` (``make views-commit``), and the sign-off check ``rebuilt`` holds them equal
to the ones just built.

========================  ========================================================
view                      content
========================  ========================================================
``wadmal_acq.gds``        layout, streamed with the platform's layer map
``wadmal_acq.lef``        abstract: outline, signal pins, M9 supply pins, obstructions
``wadmal_acq_*.lib``      timing models at SS, TT and FF, one session each
``wadmal_acq.v``          final netlist, without taps and fillers
``wadmal_acq_*.spef``     extracted parasitics, one file for each corner
``wadmal_acq_func.sdc``   functional constraints, scan ports included
``wadmal_acq_shift.sdc``  scan shift constraints
========================  ========================================================

Each Liberty view comes from a session that loads its corner alone, because with several
corners loaded the fast view takes the slow corner's clock-to-output and hides hold misses
at the top. The models are written from the functional constraints without a driving cell
on the clock pins, so that a model's arcs do not count the clock driver's delay. The kit
has one set of extraction rules, so the three SPEF files hold the same parasitics.

The SDCs are plain SDC, written back by the timer from the constraints that sign-off reads
(``write_sdc``). Every port budget names its clock and the register whose clock arrival it
counts from (``-reference_pin``), chosen with the SS parasitics, so a budget counts from
the mean clock arrival at the block's registers as in sign-off. They read in a timer with
the final netlist. With the Liberty models, which have no registers, the same budgets count
from the clock pin plus the model's clock tree latency (see Clocks and resets), and the
reset and crossing bounds inside the block are already part of the models' arcs. The
bounds from ``rst_core_n`` to the port's open flop and to the flush synchronizer pass the set arcs
of a reset synchronizer, which a timer follows only when asked (OpenSTA:
``sta_preset_clear_arcs_enabled``).

``make check-views`` reads the views as the chip's top level will: in a fresh OpenROAD
session with the kit's technology LEF, the block's LEF and one corner's Liberty, it places
four copies in a row, mirrored in turn, and times them with the functional SDC's port
budgets mapped onto each copy's pins. It fails when a view does not read, a budgeted pin
has no arc, or an endpoint is left unconstrained, and it is seen to fail on a model whose
setup arcs were removed. What it read and timed in run full-12 is in
runs/port_flop_1_4.rst.

Placement
---------

The outline is 175.392 um by 125.280 um (21,973 um2). Pins are on the edges:

=========================================================  =====  =====
pins                                                       edge   layer
=========================================================  =====  =====
``dsp_*`` (472)                                            west   M4
``mac_*``, ``clk_mac``, ``rst_mac_n`` (135)                north  M5
``clk_core``, ``rst_core_n``, ``scan_*``, ``test_mode``    south  M5
=========================================================  =====  =====

* The block may be placed at R0 or mirrored about its vertical axis (MY), which puts the
  DSP pins on the east edge. Both keep the M9 straps vertical and on the pitch below.
  Rotations are not allowed, because the straps would then run across the chip's M9.
* Leave a channel of at least 20 um between copies and to other blocks for the pin
  connections and the supply straps' ends. The check above uses 20 um.
* The block uses M1 to M7 for signals and M8 and M9 for its grid. The chip routes no signal
  over the block, and on M9 it may only continue the block's own straps.

Power
-----

The supply pins are the M9 straps, 1.6 um wide, from y = 2.12 um to y = 123.16 um: 14 of
``VSS`` at x = 8.820 + 12.169 k um and 14 of ``VDD`` at x = 10.820 + 12.169 k um (left
edges, k = 0 to 13). The chip's M9 straps over a copy must lie on these positions, and each
should be fed, since the block's drop figure assumes that every strap is. The block's M8
straps (0.24 um on a 5.4 um pitch) are internal and take no connection from the chip.

The static drop inside the block is part of the 3% rail budget. Sign-off of run full-12
measured 1.70% (11.9 mV) inside the block at 27.0 mW, with ideal supplies on all 14 pin
shapes of each rail, which leaves 1.30% to the chip's grid up to those pins.

=======  ========  =================  ========================
corner   supply    full-load power    supply current
=======  ========  =================  ========================
SS       0.63 V    21.6 mW            34.3 mA
TT       0.70 V    23.8 mW            34.1 mA
FF       0.77 V    29.1 mW            37.8 mA
=======  ========  =================  ========================

The power is the bench's full-load workload on the final netlist with the extracted
parasitics (``scripts/corner_power.tcl``). The banks' 7.1 mW come from their typical view
at every corner, so the figures are estimates. Sign-off's own power figure at TT, with its
own activity, is 27.0 mW.

Clocks and resets
-----------------

* ``clk_core`` (1.125 GHz) enters on the south edge and ``clk_mac`` (311.04 MHz) on the
  north edge. The two are asynchronous, and the block crosses them internally. The top
  declares them asynchronous and times no path between them through the block.
* Port budgets count from the mean clock arrival at the block's registers. The models give
  the clock tree latency from each clock pin (min and max clock tree path, rise):

  ========  ====================  ====================
  corner    ``clk_core``          ``clk_mac``
  ========  ====================  ====================
  SS        234 to 333 ps         136 to 175 ps
  TT        181 to 261 ps         104 to 133 ps
  FF        150 to 223 ps         86 to 109 ps
  ========  ====================  ====================

* The port registers' clock arrivals lie within 30 ps of that mean at every corner, which
  sign-off checks, and the block assumes no skew between its two clocks' ports beyond what
  the models give.
* ``rst_core_n`` and ``rst_mac_n`` are asynchronous, active low, and must be held for at
  least 8 ``clk_mac`` cycles (25.7 ns) with both clocks running. Either reset can be applied
  alone and in any order. Each pin must reach the block's reset synchronizers within one
  ``clk_core`` period, which the models give as setup arcs to both clocks.
* ``mac_in_tready`` comes from a ``clk_mac`` flop, the input FIFO's open flop, so it moves
  only just after rising edges of ``clk_mac``. ``rst_core_n`` reaches the flop's D input
  within one ``clk_core`` period (773.2 ps at SS in run full-12), and the port closes just
  after the first rising edge that finds the reset there. The beat taken on that edge is
  flushed (Wadmal-ACQ interface, Resets). No output follows a reset pin without a clock
  edge.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional use. In shift both clocks run at
200 MHz (5 ns) in phase, with both pins at 1 and both resets held released. Every port
then has a budget of 2 ns in and out against its chain's clock.

=======  ==========  ===========  ==================
chains   clock       length       ports
=======  ==========  ===========  ==================
0-13     clk_core    749 or 750   ``scan_in[0-13]``, ``scan_out[0-13]``
14-15    clk_mac     259 or 258   ``scan_in[14-15]``, ``scan_out[14-15]``
=======  ==========  ===========  ==================

The chains invert at every flop (the scan flop has only an inverted output). The test
controller must allow for it, and for the shift order within a chain, which follows the
clock tree's leaves and is written in ``build/flow/reports/5_cts_scan_order.tsv``.

Ports
-----

=========================  ==============  ===============  ==========  ==========
ports                      clock           budget in, out   load        driver
=========================  ==============  ===============  ==========  ==========
``dsp_*``                  ``clk_core``    355 ps, 400 ps   5 fF        BUFx4
``mac_*``                  ``clk_mac``     1.6 ns, 1.6 ns   10 fF       BUFx4
``scan_*``, chains 0-13    ``clk_core``    355 ps, 400 ps   10 fF       BUFx4
``scan_*``, chains 14-15   ``clk_mac``     1.6 ns, 1.6 ns   10 fF       BUFx4
=========================  ==============  ===============  ==========  ==========

A budget is the time the chip takes outside the block, counted from the block's mean
clock arrival: an input may change up to the budget after that edge and must hold until
the edge itself, and an output is valid the budget before the next edge. The block assumes
a driver no weaker than BUFx4 on every input and at most the load shown on each output.

What rests on estimates
-----------------------

* The banks have only a typical view. Every timing figure through them carries a 10%
  derate and is an estimate, and so is their power.
* The models were checked against the flat timing of the block on a few ports only
  (runs/signoff_full7.rst). They do not carry the 5% on-chip variation that the block's own
  sign-off applies.
* The shift mode's crossings are not searched by sign-off, and the shift timing model is
  not delivered. The chip's test timing uses the shift SDC with the netlist.
