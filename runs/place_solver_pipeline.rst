Placement: solver finishing stage
=================================

Two placements of the full design at ``CORR_LANES`` = 2 on the same floorplan (core
186.732 um by 133.380 um, 1.4:1, 54.1% starting utilization). Both were run with
``make place THREADS=8``.

place-1
-------

The first placement that ran to the end of timing repair missed setup by 90.7 ps after
``repair_timing``:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -90.74
   tns max -33116.87

The worst endpoints were the solver lanes' result registers
(``u_solver.gen_lane[*].u_lane.result_q`` and the hold registers), 29 cells from
``u_solver.pre_q``. That stage did the lane's final subtract, the 21-bit and 18-bit clips
and the result select in one cycle, and ``pre_q`` fans out to all four lane stripes.
Before that run, unplaced timing of the solver alone had shown that ABC maps adders inside
the flat solver to near-ripple chains, so every deep stage costs more than its depth
suggests.

Fix
---

The solver RTL was pipelined further: the lane's finishing step got its own stage, the
39-bit product add was split at bit 17 with a carry register, the partial sums pass a
compression register before ``pre_q``, and the configuration inputs are registered at the
solver. The solve grew from 474 to 530 cycles, within the 640-cycle limit.

place-2
-------

.. code-block:: text

   worst slack max 9.43
   tns max 0.00
   Design area 13873 um^2 56% utilization.

========================  ===========  ===========
figure                    place-1      place-2
========================  ===========  ===========
WNS (ps)                  -90.7        +9.4
TNS (ps)                  -33,117      0
cells after synthesis     98,489       98,633
scan flops                12,509       13,520
bench solve cycles        474          530
========================  ===========  ===========

The worst remaining paths are the bank write-data select from ``u_solver.pivot_row``
(21 cells, +9.4 ps) and the broadcast file load from the lanes' operation tags (15 cells,
+13.7 ps). The picture below shows the placed flops by unit (banks blue, solver lanes red,
correlator columns green, clock recovery dark blue at the west edge). Combinational cells
lose their unit names in flat synthesis and are shown grey.

.. image:: images/place_e2692b8.png

Not checked in these runs: hold, the fast corner, the clock tree and routing. Timing is
with ideal clocks. The solver lanes spread over most of the core instead of staying in
their stripes, because the solver is about 71,000 of the 98,633 cells against a plan of
about 50,000 cells for the whole block.
