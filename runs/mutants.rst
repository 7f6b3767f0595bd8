Surviving mutants
=================

A fault outside the draw: the lock threshold's lower edge
-----------------------------------------------------------

The one-line change below, in ``rtl/acq_timing_recovery.v``, line 194, passed every run of the
twelve locked cases and of ``integrator_clip`` (run here with ``python3
checks/bench_assertions.py`` on a patched copy of the RTL of 351d177: 13 of 13 passed)::

   old: wire error_small = (error_wide <= threshold) & (error_wide >= -threshold);
   new: wire error_small = (error_wide <= threshold) & (error_wide >  -threshold);

It shows at the ports whenever a beat's error is exactly ``-lock_threshold`` while the lock
detector counts (doc/spec.rst, Lock detector): the run counter restarts, the lock beat moves
later, and with it the window, the taps and the status word. None of the locked cases gives
such a beat before its lock.

A new case, ``lock_threshold`` (tests/cases/README.rst), gives errors of exactly ``-T``,
``T``, ``-(T + 1)`` and ``T + 1`` for ``T`` = 151 on beats 1 to 12 and locks at beat 12. The
generator builds the samples from a channel's and moves some of them to give those errors,
and it stops unless the model's errors are the wanted ones, the model locks at beat 12, and
each of four detectors with one edge moved by one step locks at another beat. Sign-off plays
the case as an extra bench (so the mutation and coverage checks use it), ``make
bench-assertions`` plays it with the other runs, and ``make bench-case-fault`` plays it on a
copy of the RTL with the change above (``tests/faults/lock_threshold_low.patch``) and fails
unless the run fails with a mismatch at the pins. On the patched copy the run fails with::

   ERROR taps at core cycle 822 (759.684 ns): load 1: dsp_tap 04409f900bfd41cf53e62b7d7fd418033dffb015, expected 05c1af4fff04c12f33f32c7dbf94200b7c8fa41f
   ERROR solve latency at core cycle 822 (759.684 ns): load 1: taps 535 cycles after the last window beat, not 530
   ERROR status at core cycle 838 (773.070 ns): word 1: 801d250010100000, expected 801d2500100c0000 under mask ffffffffffffffff

The status word's lock beat reads 16 in place of 12. ``make bench-case-fault
CASE_FAULT_RUN=+test=workload`` fails as it should ("+test=workload passed"), since the
workload run does not catch the change. Three more one-step edge changes were run once in
scratch copies, with ``bench_assertions.py`` over all 14 runs: ``error_wide < threshold``,
``error_wide >= -threshold - 1`` and ``error_wide <= threshold + 1``. Each passed the 13
other runs and failed ``lock_threshold``; they are not kept as fault cases. With the new
case, ``make mutants`` on the default draw gives the same figures and the same six survivors
as run full-12 (27 of 30 and 17 of 20), and ``make coverage`` passes with 100.0% of lines and
99.1% of branches by the locked bench alone.

Run full-13 repeated full-12 on the tree of a73c195, which adds the case: ``make final
THREADS=8`` from an empty build folder, ``make views THREADS=14`` (all six committed views
equal the built ones) and a plain ``make signoff THREADS=14``, which ends::

   PASS  faults       2 of 2 items passed, 42 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wadmal_acq: 31 passed; not applicable: frozen, antenna, levels
   BENCH CASE FAULT lock_threshold_low caught by +test=lock_threshold: ERROR taps at core cycle 822 (759.684 ns): load 1: ...

Its figures equal full-12's (setup +13.5 ps at SS, hold +6.6 ps, 78,287 cells, 27.04 mW), and
the own checks, the solver regression, the benches with assertions and the reset crossing
bench pass, with every fault case rejected.

Release 1.1
-----------

The solver of release 1.1 changes the draw, since the draw follows each expression's own text.
On the RTL of commit 7d4fefd with the default draw and the extra bench below, ``make mutants``
caught 27 of 30 mutants over all modules and 17 of 20 in control logic, and six survived. By
the locked testbench alone, which is what counts at a release, the figures are 27 of 30 and
16 of 20. Four survivors are 1.0's under new numbers (10, 11, 101 and 104 below, 1.0's 10, 11,
102 and 110), with the same effect. Bank read data is now used exactly in the cycle it lands,
three cycles after its request, which makes 10 as harmless as before. The two new ones:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - effect
   * - 25
     - ``acq_solver.v:571``, bit 3 of ``slot`` stuck at 0 in ``{1'b0, lane_row} > slot``
     - Lane 3 issues extra diagonal terms for row 11 in slot 11 and for row 12 in slots 12 to
       15. Each lands in its row's diagonal sum after that row's last term has read it, and
       nothing reads that sum again in the solve.
   * - 108
     - ``acq_solver.v:330``, bit 0 of the reset value of ``back_cycle`` inverted
     - The drain state sets ``back_cycle`` to 0 before the first window, so the reset value is
       never used.

A first draw on the RTL of commit dc86105 left mutant 110 alive as well: ``loop_beat``
inverted as the enable of ``integral_negative`` in ``acq_timing_recovery.v``. The register then
follows the integral's sign outside loop beats and holds in them, so the loop clips to the
positive limit in place of the negative one when it clips negative with no gap since the
burst began. The twelve locked cases clip only at the positive limit. A new case,
``integrator_clip``, which sign-off plays with the locked testbench as an extra bench, clips
the integrator at its negative limit with every cycle valid. On the mutant it fails with::

   ERROR phase at core cycle 310 (305.028 ns): beat of cycle 303: dsp_phase 717d, expected 72ec

Release 1.0
-----------

The sign-off mutation check of run full-4 (RTL f20eaa0, default draw) passed both bars, with 26
of 30 mutants caught over all modules and 17 of 20 in control logic. Seven mutants survived. We
went through each of them against the RTL and the specification, looking for an input sequence
that shows it at the ports. One of them, 108, is now caught (below). For the other six none was
found, and the draw and the RTL were left as they are. With the bench of commit c881855, ``make
mutants`` catches 26 of 30 over all modules and 18 of 20 in control logic, with the same draw.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - effect
   * - 7
     - ``acq_reciprocal.v:41``, bit 5 of ``u3a`` inverted in ``x ^ y``
     - Never changes the reciprocal. A scratch simulation of the real and the mutated
       reciprocal over every pivot from 1,024 to 2^20 - 1 gave no difference, and the same
       harness gave 2,069 differences with bit 9 inverted instead.
   * - 10
     - ``acq_bank.v:38``, ``read_done_q`` of bank 7 stuck at 1
     - Bank read data is always used in the cycle after the read, and the solver's schedule does
       not depend on the data. A scratch copy that loaded random data into all eight read
       registers in every cycle without a read passed all 12 bench runs.
   * - 11
     - ``acq_clock_gate.v:13``, the correlator gate's enable stuck at 1
     - Costs power only. Outside window beats the products are zero and the window flags are low,
       so the lags hold, and every window starts with a clear.
   * - 21
     - ``acq_solver.v:114``, bit 0 of a constant inverted in ``row_of(lane, x[1:0]) < limit``
     - Lane 0 scales row 0 once more in slot 1. The result goes to a bank word and a lane
       register that nothing reads afterwards, and the solve still takes 530 cycles.
   * - 102
     - ``acq_sequencer.v:163``, ``in_idle`` inverted in the drain count
     - Costs power only. The ingress gate stays open in IDLE and closes two edges earlier after
       REPORT, and every burst reloads from its start beat the registers that idle clocking
       touches.
   * - 110
     - ``acq_mac_lane.v:419``, ``do_last && acc3_q == i[3:0]`` stuck at 0
     - Lane 2 no longer clears one diagonal sum after its only read. Every solve clears all sums
       at its start.

Mutants 11 and 102 raise idle power, which only the idle power check (``make
check-power_ratio``) can see, and the mutation check does not run it. Mutants 7, 21 and 110 sit
in logic whose effect nothing reads. The bench may not look inside the design, so none of these
five can be caught at the ports.

Mutant 108 changed only the solve time, to 567 cycles against the RTL's 530, inside the
640-cycle limit. The solver's schedule does not depend on the data, so the interface now states
the solve time as exactly 530 cycles, and the bench checks every tap load against it besides
the limit. In the mutation run the errors case then failed with::

   ERROR solve latency at core cycle 2010 (1814.628 ns): load 1: taps 567 cycles after the last window beat, not 530

The scratch harnesses named above were run once and are not kept in the repository.
