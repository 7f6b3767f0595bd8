Placement: gated control and the reset copies
=============================================

Run place-3 placed commit e149d75, which puts the stream parser, descriptor queue, FIFO
storage and status counters behind clock gates and makes each domain's copy of the other
reset assert at once. The change was made for the idle power ratio, which fell from 25.6%
to 12.5% on the synthesized netlist without clock tree or parasitics. This run checks that
the placement still meets timing. It was run with ``make place THREADS=8``, then
``make check-floorplan``, ``make early`` and ``make images``.

.. code-block:: text

   floorplan: cells 12908.6 um2, banks 493.7 um2, core 187.488 x 133.920 um
   scan: 13518 flops replaced, 845 tie cells
   columns: 2220 flops fixed, 2 correlator lanes, loader gap 4.00 um
   worst slack max 11.80
   tns max 0.00
   Design area 13922 um^2 55% utilization.

========================  ===========  ===========
figure                    place-2      place-3
========================  ===========  ===========
cells after synthesis     98,633       98,904
synthesized area (um2)    12,941       12,997
core (um)                 186.7x133.4  187.5x133.9
WNS (ps)                  +9.4         +11.8
TNS (ps)                  0            0
SLVT share at placement   8.1%         8.7%
========================  ===========  ===========

The worst paths now run from the back-substitution window counter
(``u_solver.back_window``) to bank 6's held write data, 17 cells at +11.8 ps. The early
sign-off run (``signoff run --early build/flow/4_place.odb``) passed placement, sdc,
constrained and exceptions, and the floorplan check passed 685 items.

.. image:: images/place_e149d75.png

Flops are coloured by unit: banks blue, solver lanes red, loader orange, reciprocal purple,
correlator columns green, clock recovery dark blue at the west edge, stream and sequencer
grey at the north-west. Combinational cells lose their unit names in flat synthesis and are
shown light grey. Not checked: hold, the fast corner, the clock tree and routing.
