Integration notes
=================

Wadmal-ACQ is delivered as a hard macro, ``wadmal_acq``, and the OLT chip places four
copies, one per PON port. Each copy faces its port's receive DSP on the west edge and the
MAC on the north edge. This note lists what the chip's top level must provide.

Views
-----

``make views`` writes the hand-off views from the routed database into ``build/views``, and
``make final`` streams the layout to ``build/flow/6_final.gds``. The abstract, the three
timing models and both SDCs are also committed in ``views/`` (``make views-commit``), and
the sign-off check ``rebuilt`` holds them equal to the ones just built. They come from the
last run recorded in ``runs/runs.rst`` (full-5, SIGNOFF PASS).

========================  ========================================================
view                      content
========================  ========================================================
``6_final.gds``           layout, streamed with the platform's layer map
``wadmal_acq.lef``        abstract with pins on M4 to M7 and M9 supply straps
``wadmal_acq_*.lib``      timing models at SS, TT and FF, one session each
``wadmal_acq.v``          final netlist
``wadmal_acq_*.spef``     extracted parasitics at each corner
``wadmal_acq_func.sdc``   functional constraints with the scan ports' budgets
``wadmal_acq_shift.sdc``  scan shift constraints
========================  ========================================================

The banks have only a typical view. Every timing figure through them is an estimate
with a 10% derate.

The block is flat, with no hardened partition inside it, so there is no timing across an
inner hierarchy to close. Each Liberty view comes from a session that loads its corner
alone, because with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses at the top.

Clocks and resets
-----------------

* ``clk_core`` (1.125 GHz) enters on the south edge and ``clk_mac`` (311.04 MHz) on the
  north edge. The two are asynchronous, and the block crosses them internally. The top
  must not time paths between them through the block.
* ``rst_core_n`` and ``rst_mac_n`` are asynchronous, active low, and must be held for at
  least 8 ``clk_mac`` cycles with both clocks running. Either reset can be applied alone.
* Port budgets count from the mean clock arrival at the block's port registers, so the top
  balances its tree to the block's clock pin with the insertion delay given in the
  Liberty views.

Test
----

``scan_en`` and ``test_mode`` must be 0 in functional use. In shift both clocks run at
200 MHz with both pins at 1. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``;
chains 0 to 13 are on ``clk_core`` and 14 and 15 on ``clk_mac``.

Power
-----

Supply pins are the M9 straps of ``VDD`` and ``VSS``. The block's own static drop is
part of the 3% rail budget, so the top's drop and the block's add. Sign-off of run full-5
measured 1.15% (8.1 mV) inside the block at 28.5 mW, with ideal supplies on all 16 pin
shapes of each rail. The chip's grid must therefore deliver each copy's current to those
pins with no more than 1.85% of drop, and it should reach every strap, since the block's
figure assumes that all of them are fed.
