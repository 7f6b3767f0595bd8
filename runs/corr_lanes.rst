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
