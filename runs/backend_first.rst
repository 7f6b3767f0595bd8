Back end: scan chains, clock tree and global route
==================================================

Run route-1 takes the placed database of place-3 (commit e149d75) through the new back-end
stages: ``flow/scan_chains.tcl``, ``flow/cts.tcl`` and ``flow/global_route.tcl``, run by
``flow/backend.mk`` with ``BACKEND_OUT=build/backend/v2 THREADS=6``. Detailed routing had
started but not finished when this record was written, so there is no routed database,
DRC count, GDS or sign-off run yet.

Scan chains
-----------

.. code-block:: text

   scan chains: 13518 flops in 16 chains, lengths 929 928 929 929 929 928 929 929 928 929
   929 929 928 929 258 258, 845 tie cells removed

Chains 0 to 13 hold the ``clk_core`` flops and 14 and 15 the ``clk_mac`` flops, balanced
within each domain. The shift simulation (``checks/scan_shift.py``) passed on an earlier
stitched netlist of the same script; it was not rerun on this one.

Clock tree
----------

.. code-block:: text

   worst slack max -122.68     (after the tree, before repair)
   worst slack min -50.89
   [INFO RSZ-0046] Found 1638 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3042 hold buffers.
   worst slack max 11.81
   worst slack min 8.57

The skew report shows the risk that the plan named: the clock gates near the root see
about 110 ps of latency while the sequencer flops that drive their enables see about
360 ps, so the enable paths lose some 280 ps to skew.

Global route
------------

========  ==========  ========
layer     usage       overflow
========  ==========  ========
M2        55.5%       0
M3        46.0%       0
M4        35.7%       0
M5        16.7%       0
M6        18.2%       0
M7        0.9%        0
========  ==========  ========

Wire length is 828,290 um on 99,911 nets. On global-route parasitics the design missed setup
by 67 ps and hold by 15 ps before repair, and after one round (334 hold buffers) it stood
at:

.. code-block:: text

   worst slack max -27.74
   tns max -342.17
   worst slack min -4.63
   tns min -17.98

The worst setup path is the bounded reset crossing from ``u_reset_core.stage[1]`` to the
``clk_mac`` copy ``u_reset_core_mac``.

========================  ========  ========  ==========
figure                    place-3   CTS       global route
========================  ========  ========  ==========
setup WNS (ps)            +11.8     +11.8     -27.7
setup TNS (ps)            0         0         -342
hold WNS (ps)             not timed +8.6      -4.6
overflow                  n/a       n/a       0
========================  ========  ========  ==========

Not done: detailed route, fill, GDS, views, the 0.5 um check of the scripted registers and
any sign-off check after placement.
