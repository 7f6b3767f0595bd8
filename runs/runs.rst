Runs
====

Each row is a run of the flow that decided something. Slack is setup at SS (0.63 V, 100 C)
with 5% derates, 30 ps setup uncertainty and ideal clocks until the clock tree is built.
Area is standard-cell area from the flow's own report, banks excluded. Cell counts
against ``CORR_LANES`` are in corr_lanes.rst.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place-1
     - 30e3fd3 with uncommitted solver edits
     - global placement
     - -90.7
     - -33,117
     - not timed
     - not routed
     - not routed
     - not recorded
     - place_solver_pipeline.rst
   * - place-2
     - e2692b8
     - detailed placement
     - +9.4
     - 0
     - not timed
     - not routed
     - not routed
     - 13,873
     - place_solver_pipeline.rst
   * - route-1
     - e149d75
     - global route
     - -27.7
     - -342
     - -4.6
     - 0
     - not routed
     - not recorded
     - backend_first.rst
   * - full-1
     - e149d75
     - detailed route, pass 9 of 64 (stopped)
     - -24.4 (global route)
     - -819 (global route)
     - +7.5 (global route)
     - 0
     - 5,476 router markers after pass 8
     - 14,638 (global route)
     - full_first.rst
   * - full-2
     - f20eaa0
     - detailed route, pass 3 of 64 (stopped)
     - -6.0 (global route)
     - -13 (global route)
     - +8.1 (global route)
     - 0
     - 23,139 router markers after pass 2
     - 14,572 (global route)
     - full_first.rst
   * - full-3
     - f20eaa0
     - GDS and whole sign-off (SIGNOFF FAIL)
     - +0.2 (sign-off, SS)
     - 0
     - +4.1 func (sign-off, FF); -112.5 shift
     - 0
     - 0 router markers; 31,151 in sign-off's routing check, 23,426 beyond stock in the deck
     - 13,994 (sign-off)
     - signoff_first.rst
   * - full-4
     - f20eaa0
     - GDS and whole sign-off (SIGNOFF FAIL)
     - +9.0 (sign-off, SS)
     - 0
     - +7.1 func (sign-off, FF); -48.3 shift
     - 0
     - 0 router markers, 0 in sign-off's routing check; 560 beyond stock in the deck
     - 14,001 (sign-off)
     - signoff_first.rst
   * - full-5
     - f20eaa0
     - GDS and whole sign-off (SIGNOFF PASS)
     - +3.2 (sign-off, SS)
     - 0
     - +6.7 (sign-off, FF, both modes)
     - 0
     - 0 router markers, 0 in sign-off's routing check, 0 beyond stock in the deck
     - 14,000 (sign-off)
     - signoff_full5.rst
   * - full-6
     - f20eaa0
     - GDS and whole sign-off from a clean checkout (SIGNOFF PASS)
     - +3.2 (sign-off, SS)
     - 0
     - +6.7 (sign-off, FF, both modes)
     - 0
     - 0 router markers, 0 in sign-off's routing check, 0 beyond stock in the deck
     - 14,000 (sign-off)
     - signoff_full6.rst
   * - size-1
     - f20eaa0, one correlator lane
     - synthesis (87,205 cells)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 11,071 (synthesis)
     - corr_lanes.rst
   * - size-2
     - f20eaa0, area mapping
     - synthesis (97,250 cells)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 12,120 (synthesis)
     - corr_lanes.rst
   * - size-3
     - f20eaa0, one lane and area mapping
     - synthesis (86,203 cells)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 10,756 (synthesis)
     - corr_lanes.rst
   * - full-7
     - f20eaa0, flow of 763a017
     - sign-off, SIGNOFF PASS
     - +4.8
     - 0
     - +6.3 (FF)
     - 0
     - 0 beyond stock
     - 13,926
     - signoff_full7.rst
   * - place-8
     - dc86105 (1.1, first size attempt)
     - detailed placement
     - +10.5
     - 0
     - not timed
     - not routed
     - not routed
     - 11,706
     - solver_1_1.rst
   * - full-8
     - dc86105, flow of d952432
     - sign-off, SIGNOFF FAIL on ``rebuilt`` and ``record`` alone (views and record of 1.0)
     - +11.2
     - 0
     - +4.3 (FF)
     - 0
     - 0 beyond stock
     - 11,687
     - solver_1_1.rst
   * - place-9
     - 7d4fefd (1.1, second size attempt)
     - detailed placement
     - +11.4
     - 0
     - not timed
     - not routed
     - not routed
     - 11,373
     - solver_1_1.rst
   * - full-9
     - 7d4fefd, flow of 71c5636; release 1.1 (9e7bf4c)
     - sign-off, SIGNOFF PASS
     - +9.9
     - 0
     - +5.2 (FF)
     - 0
     - 0 beyond stock
     - 11,359
     - solver_1_1.rst
   * - full-10
     - 080a04b, flow of c71b46e; release 1.2 (62a7979)
     - sign-off, SIGNOFF PASS
     - +11.9
     - 0
     - +5.6 (FF)
     - 0
     - 0 beyond stock
     - 11,352
     - reset_crossing_1_2.rst
   * - full-11
     - 2265ec4; release 1.3 (e8a1cdf)
     - sign-off, SIGNOFF PASS
     - +2.2
     - 0
     - +8.0 (FF)
     - 0
     - 0 beyond stock
     - 11,404
     - port_latch_1_3.rst
   * - full-12
     - 351d177, flow of 6857ade; release 1.4 (2323ddf)
     - sign-off, SIGNOFF PASS
     - +13.5
     - 0
     - +6.6 (FF)
     - 0
     - 0 beyond stock
     - 11,316
     - port_flop_1_4.rst
   * - full-13
     - 351d177, flow of 6857ade, benches of a73c195 (full-12 repeated)
     - sign-off, SIGNOFF PASS
     - +13.5
     - 0
     - +6.6 (FF)
     - 0
     - 0 beyond stock
     - 11,316
     - mutants.rst
