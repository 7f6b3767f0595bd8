Cell count against correlator lanes
===================================

``CORR_LANES`` (1 to 3) is the block's sizing parameter, to be set so that the placed design
comes nearest 50,000 cells. We synthesized the RTL of commit e2692b8 with ``make synth
CORR_LANES=N THREADS=2`` for each value, with the flow's own synthesis script, and read the
cell count from ``build/flow/reports/synth_stat.txt``.

==========  ==========  ==============
lanes       cells       cell area um2
==========  ==========  ==============
1           87,888      11,574
2           98,633      12,941
3           111,723     14,544
==========  ==========  ==============

Every value is far from 50,000. The solver alone is about 71,000 cells (it was planned
as a small share of the block), so the lane count is not what sets the size. One lane would
come nearest, but with one lane a lag-0 sum can reach 2^19 only when every reference
sample is -32, so the normalization's right shift and its rounding would become practically
unreachable logic. We keep two lanes, the plan's figure, until the solver's area is
reduced, and list the size in signoff/pending.

Cells by unit
-------------

To see where the cells go, we synthesized the frozen RTL (f20eaa0) once more with
``flow/synth.tcl``, the only change being that ``-flatten`` was taken out of both ``synth``
calls, so that Yosys reports each module. Kept apart, the modules give 110,598 cells, 12%
more than the flat netlist (98,869 cells in the synthesis of run full-6), because nothing is
shared or removed across module boundaries. The shares are therefore close to, but not exactly,
those of the flat netlist.

===============================================  ==========  =========
unit                                             cells       flops
===============================================  ==========  =========
solver control, broadcast file, operand select   19,900      2,431
four solver lanes (``acq_mac_lane``)             35,737      4,668
matrix loader                                    9,001       704
reciprocal                                       4,414       313
tap rounding                                     1,782       351
eight bank wrappers                              1,704       408
two correlator lanes                             21,570      2,338
timing recovery                                  6,972       518
stream receiver, FIFOs, status, sequencer        7,554       1,511
preamble generator, ingress                      1,827       345
synchronizers, clock gates, top level            137         40
===============================================  ==========  =========

The solver takes 72,538 of the 110,598 cells. About 620 of each solver lane's 1,167 flops
hold its sums and operands (twelve entry and diagonal sums and four forward sums of 29 bits,
four u and four L values), and the rest are the pipeline registers of the multiply and
accumulate stages. The solver's own
2,431 flops include the 672 of the two-half pivot broadcast file and the per-lane operation
programs. Registers are 12% of all cells, and the logic that feeds and selects them makes up
most of the rest. A block near 50,000 cells needs the lanes' sums and the broadcast file
moved out of flops, or fewer of them, which changes the plan's solver architecture and would
need a design review of its own. The RTL is frozen as it is, so the size stays open.

Attempts at the size target
---------------------------

With the RTL frozen at f20eaa0, we tried three smaller netlists of the same RTL. Each was
synthesized once with ``make synth`` in a scratch checkout, and its cells read from
``synth_stat.txt`` less the eight banks. The area mapping extracts full adders into the
platform's adder cells (``extract_fa`` and the ``cells_adders_L.v`` map, after the generic
synthesis) and maps with ABC's area script in place of the speed script. None of these was
taken further than synthesis, because none comes near 50,000.

=================================================  ===========
netlist                                            cells
=================================================  ===========
two lanes, flow's synthesis (run full-6)           98,861
one lane, flow's synthesis                         87,205
two lanes, area mapping (840 adder cells)          97,250
one lane, area mapping                             86,203
=================================================  ===========

The mapping saves 1.6%, because the Booth trees are written as XOR and majority terms that
ABC already maps well, and the flops and selects do not shrink. A second lane costs about
11,650 cells.

A lower bound for the specified units follows from the unit table above. A registered
21x18 signed multiply alone, mapped by the same script, is 2,468 cells. The units outside
the solver are about 39,800 cells with two lanes and 29,000 with one. With one lane, the four
multipliers (9,900), the reciprocal (4,400) and the matrix loader (9,000) bring the block to
about 52,000 before any lane sum, pivot register or solver control is counted, or about
46,000 less the 12% that the kept hierarchy adds. That leaves some 4,000 cells for the lanes'
2,480 sum and operand flops, the 672 flops of the pivot file and the solver's control. The
specification's figure of about 50,000 cells cannot be reached with its own list of units at
this clock, and the limits file plans 100,000 cells. We keep two lanes and list the size,
with the best figure of 86,203 cells, in ``signoff/pending``.
