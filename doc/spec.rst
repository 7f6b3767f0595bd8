Wadmal-ACQ specification
========================

Wadmal-ACQ is the burst-mode acquisition engine of a 50G-PON OLT receiver. In the
preamble of each upstream burst it locks the sampling phase through the receive DSP's
interpolator, then trains the DSP's 16-tap symbol-spaced feed-forward equalizer by block
least squares against the known preamble pattern. The block is one flat level,
``wadmal_acq``, built for ASAP7 at 1.125 GHz with eight ``fakeram7_64x21`` banks. The OLT
chip places four copies, one per PON port, so the block is delivered as a hard macro.

Ports and registers are specified in the interface document (doc/interface.rst). This
document fixes the arithmetic, the sequencing and the physical plan. Every number that
verification needs is given here once.

Clocks, resets and modes
------------------------

=============  ===========================  =====================================================
clock          frequency                    drives
=============  ===========================  =====================================================
``clk_core``   1.125 GHz (888.889 ps)       datapath, banks, DSP ports, core side of both FIFOs
``clk_mac``    311.04 MHz (3215.02 ps)      MAC stream ports, MAC side of both FIFOs
=============  ===========================  =====================================================

The two clocks are asynchronous. Only the two stream FIFOs and the reset synchronizers
cross between them.

Resets
~~~~~~

``rst_core_n`` and ``rst_mac_n`` are active low and asynchronous at the pins. Each goes
through a two-flop synchronizer (``acq_reset_sync``) in its own domain. Its output is the
domain's synchronous reset. Every other flop but the two of ``acq_flush_sync`` has a
synchronous reset or none, so every datapath flop can be a scan flop (ASAP7 has no scan
flop with an asynchronous reset).

* The core leaves reset on the second rising edge of ``clk_core`` after ``rst_core_n``
  rises. ``dsp_valid`` and ``dsp_start`` sampled on or before that edge are ignored.
* The core reset has a copy on ``clk_mac``, a second ``acq_reset_sync`` whose set pins take
  the pin, so it asserts as soon as the pin falls. It releases two ``clk_mac`` edges after
  the core has left reset. The copy reaches ``mac_in_tready`` only through the D input of
  the input FIFO's open flop, a ``clk_mac`` flop that drives the port, and no other output.
  The packet filter and the FIFO's write pointer take the port's level at each rising
  edge.
* Flops on ``clk_mac`` that keep their value through a core reset (the packet filter and
  both FIFOs' ``clk_mac`` sides) take the copy through ``acq_flush_sync``, two more
  ``clk_mac`` flops, which assert it two edges late and release it with the copy.
* The MAC reset reaches ``clk_core`` through a plain two-flop synchronizer (``acq_sync``).
  It flushes the input FIFO's read side and the parser, and closes the status FIFO's
  write side.
* The minimum reset pulse is 8 cycles of ``clk_mac`` (25.7 ns), with both clocks running,
  so that the other domain always sees it.
* Every clock gate's enable is ORed with its domain's synchronized reset inside
  ``acq_clock_gate``, so synchronous resets reach the flops behind closed gates.
* Besides the ingress, correlator and solver gates, the stream parser with the descriptor
  queue, the storage of each FIFO and the status counters and output register have clock
  gates of their own. Only about 160 flops see every clock edge while the block is idle.

A reset of one domain alone does the following.

``rst_core_n`` alone
  The sequencer returns to IDLE, the descriptor queue empties, the staged configuration
  returns to its reset values, any burst in progress is abandoned without a status word,
  and ``dsp_tap`` and ``dsp_phase`` return to 0. Both FIFOs are flushed.
  ``mac_in_tready`` falls just after the first rising edge of ``clk_mac`` that finds the copy
  at the open flop. The beat on offer at that edge is taken by both sides and flushed
  (interface, Resets).
  On the ``clk_mac`` side the in-packet flag stays as it was, so the rest of a packet that
  the reset cut is dropped up to its ``tlast``.

  The status FIFO's ``clk_mac`` side is held empty from the fourth ``clk_mac`` edge after
  ``rst_core_n`` falls (the fifth when the fall comes too close to the first edge for the
  flush synchronizer to take it). A word that it offers on the edges before still enters
  the output register and is delivered. The output register keeps a word that it holds,
  with ``mac_out_tvalid``, until ``mac_out_tready`` takes it. A status word made after the
  core leaves reset, while the ``clk_mac`` side is still releasing, waits in the FIFO and
  is delivered.
``rst_mac_n`` alone
  Both FIFOs are flushed, the packet parser returns to its header state, and the
  ``clk_mac`` side (in-packet flag, status output register) is cleared. The descriptor
  queue, the staged configuration and a burst in progress are kept. Words already in the
  status FIFO or the output register when ``rst_mac_n`` falls are lost without a count,
  and so is a word that enters the FIFO on the first two ``clk_core`` edges after the fall
  (three when the fall comes too close to the first edge for the synchronizer to take
  it). The sequence number shows the gap. The status FIFO takes words again from the
  fourth ``clk_core`` edge after the ``clk_mac`` side leaves reset (the second ``clk_mac``
  edge after the pin rises). A word made between is dropped and counted.

Modes
~~~~~

``func`` is the functional mode. In ``shift`` both clocks run at 200 MHz (5 ns) with
``scan_en`` = 1 and ``test_mode`` = 1. Capture runs with ``func`` timing. ``test_mode``
forces every clock gate open through its test enable and makes the reset and flush
synchronizers pass their inputs straight through. The block has full scan in 16 chains,
14 on ``clk_core`` and 2 on ``clk_mac``. A chain never mixes the two clocks, so no lockup
latch is needed, and chain lengths are balanced within each domain. The flops of the
reset and flush synchronizers have asynchronous set or clear pins, so they have no scan
twin and stay out of the chains. Every other flop, the open flop of ``mac_in_tready``
included, is a scan flop.

Burst sequence
--------------

The sequencer (``acq_sequencer``) walks IDLE, ARMED, LOCK, WINDOW, SOLVE, LOAD and REPORT.

=======  ==============================================================================
state    action and exit
=======  ==============================================================================
IDLE     queue empty. A queued descriptor opens the ingress clock gate, and one cycle
         later the state moves to ARMED. A start in that cycle is a start in IDLE.
         A descriptor whose handshake finds the input FIFO empty and the queue not
         full is armed for a start captured 8 ``clk_core`` cycles after the handshake.
         An earlier start can meet IDLE.
ARMED    waits for ``dsp_start`` with ``dsp_valid``. That beat is beat 0 of the burst
         and goes to LOCK. If the descriptor's arrival limit expires first, the
         descriptor is dropped and reported as missed (REPORT).
LOCK     the loop runs from beat 1. LOCK ends when the lock detector fires (to WINDOW) or
         at the lock time-out (to REPORT, no taps).
WINDOW   the correlator adds ``window`` beats, starting 8 beats after the lock beat.
SOLVE    matrix loading, factorization, substitutions and tap rounding.
LOAD     the taps enter ``dsp_tap`` and ``dsp_tap_load`` is high for exactly one cycle.
REPORT   one status word is queued for the MAC, the descriptor is popped, and the state
         moves to ARMED if another descriptor is queued, else to IDLE.
=======  ==============================================================================

REPORT is one cycle. It follows the edge that raises ``dsp_tap_load``, the fifth
``clk_core`` edge after a time-out beat's capture edge, or the expiry cycle. A start
captured on the edge that begins REPORT counts for its word, and one captured on the
next edge meets the next state.

Beats are counted in valid beats, never in cycles, so the arithmetic does not depend on
the gaps in ``dsp_valid``. Beat ``n`` of a burst is the ``n``-th valid beat after the
start beat (beat 0). Only the arrival limit counts cycles.

Starts outside ARMED
~~~~~~~~~~~~~~~~~~~~

* A ``dsp_start`` in IDLE (no descriptor) produces a status word of its own with the flag
  NO_DESCRIPTOR and tag 0. A descriptor that arrives later waits in ARMED for the next
  start.
* A ``dsp_start`` in LOCK, WINDOW, SOLVE, LOAD or REPORT is otherwise ignored and sets
  START_IN_BURST in the current burst's status word. A start in the REPORT of a missed
  descriptor sets START_IN_BURST in its MISSED word.
* A start in ARMED in the same cycle as the arrival limit expires is taken as a start.
* ``dsp_start`` without ``dsp_valid`` is ignored.

Arrival limit
~~~~~~~~~~~~~

A granted burst can stay silent (a discovery grant, an absent ONU). Each descriptor
carries an arrival limit in units of 16 ``clk_core`` cycles, counted from the first cycle
in ARMED, so a limit of ``N`` expires in the ``16N``-th ARMED cycle. When it expires, the descriptor is discarded and a status word with its tag and
the flag MISSED is queued. The next descriptor is armed at once, so the next burst's start
finds its own descriptor. A start that comes after the expiry is taken as the next
descriptor's burst. An arrival limit of 0 means no limit.

Latency budget at 50G
~~~~~~~~~~~~~~~~~~~~~

The 1.6 us preamble is 1,800 core cycles. At 92% valid we plan lock within 560 cycles,
the 512-beat window in 557 cycles, the solve within the limit of 640 cycles (exactly 530,
the fixed schedule below) and the tap load in 4 cycles. The total is 1,761 cycles, with 39
cycles of margin. At 25G the window alone takes 1,113 cycles, and the 1,800-cycle bound is
not claimed there.

Preamble pattern
----------------

The pattern is PRBS15 (x^15 + x^14 + 1). Its bit sequence ``g`` starts with the seed,
``g[i] = seed[i]`` for ``i`` from 0 to 14, and continues ``g[i] = g[i-14] xor g[i-15]``.
A seed of 0 is replaced by 0x7FFF. Pattern symbol ``a[i]`` is +1 for ``g[i]`` = 1 and -1
for ``g[i]`` = 0.

The first preamble symbol arrives at sample ``p`` of beat 0, where ``p`` is
``dsp_start_position`` (0 to 47) sampled with ``dsp_start``. Sample ``k`` of beat ``n``
then carries pattern symbol ``q = 48n + k - p``. In beat 0, samples below ``p`` are not
preamble. Beat 0 is used only to align the pattern. Positions 48 to 63 are reserved and
are taken as 47.

Clock recovery
--------------

Samples are signed six-bit values, sample 0 being the earliest of a beat. For beat
``n >= 1`` let ``x[k]`` and ``a[k]`` be sample ``k`` and its pattern symbol, and let
``x[-1]`` and ``a[-1]`` be sample 47 and its symbol of beat ``n - 1``. The data-aided
Mueller-Muller error of the beat is

.. code-block:: text

   e = sum over k = 0..47 of ( x[k] * a[k-1] - x[k-1] * a[k] )

which is a signed 13-bit value. The loop filter and phase accumulator update once a beat:

.. code-block:: text

   P  = e * 2^kp                      (kp = 0..15)
   F  = sat32( F + e * 2^ki )         (ki = 0..15, integrator, signed 32 bits)
   PH = ( PH + P + F ) mod 2^32       (phase accumulator)
   dsp_phase = PH[31:16]

``F`` and ``PH`` are cleared on the start beat, and ``dsp_phase`` keeps the previous
burst's word until beat 1's result arrives. The loop runs on beats 1 to the last window
beat (to beat ``lock_timeout`` in a burst that times out) and holds on invalid beats and
outside those beats. A clipped integrator sets SATURATED.

Pipeline
~~~~~~~~

The phase path has exactly seven register stages: input register, TED terms, two
error-tree stages, gain stage (``P`` and the new ``F``), phase accumulator, output
register. A beat captured at the pins on clock edge ``E`` shows on ``dsp_phase`` after
edge ``E + 6``, so the path counts 7 edges including both ends (``bench_phase_cycles``).

Lock detector
~~~~~~~~~~~~~

In LOCK, a beat with ``|e| <= lock_threshold`` increments a run counter and any other
beat clears it. The detector fires on the beat that brings the counter to
``lock_count`` (a count of 0 is taken as 1). That beat is the lock beat ``n_lock``. If
beat ``lock_timeout`` passes without lock, the burst ends with LOCK_TIMEOUT. A lock on
beat ``lock_timeout`` itself counts as a lock. A ``lock_timeout`` of 0 is taken as 65,535.

Correlator
----------

The window is beats ``n_lock + 8`` to ``n_lock + 7 + W``, where ``W`` is the configured
window (1 to 512 beats; 0 and values over 512 are taken as 512). The 8-beat gap covers
the lock decision's pipeline, so the window does not depend on ``dsp_valid`` gaps.

Lane ``c`` (0 to ``CORR_LANES - 1``) takes reference position ``s = 16c + 15`` of each
window beat and adds, for each lag ``m`` from 0 to 15,

.. code-block:: text

   r_c[m] += x[s] * x[s - m]        (auto lag, 6x6 product)
   p_c[m] += a[s - 7] * x[s - m]    (cross lag, signed sample)

in 24-bit accumulators, cleared at the start of the window. The cursor (decision delay)
is 7 symbols: the equalizer is trained to produce ``a[s - 7]`` from ``x[s]`` to
``x[s - 15]``. One lane adds at most 512 products of at most 2^10, which fits 21 bits, so
the accumulators never overflow.

Matrix loader
-------------

The loader sums the lanes, ``R[m] = sum_c r_c[m]`` and ``P[m] = sum_c p_c[m]``, and takes
the shared exponent from lag 0. Let ``b0`` be the index of the leading one of ``R[0]``
(0 when ``R[0]`` is 0) and ``sh = 18 - b0``. Every lag is normalized as

.. code-block:: text

   norm(v) = sat21( v * 2^sh )             when sh >= 0
   norm(v) = sat21( rnd(v, -sh) )          when sh < 0

so that ``r'[0] = norm(R[0])`` lies in [2^18, 2^19]. This leaves one headroom bit in the
21-bit mantissa for diagonal loading, so the loading is applied in full at every signal
level. The matrix and right-hand side are

.. code-block:: text

   A(i,j) = r'[|i - j|]                            i != j
   A(i,i) = r'[0] + floor( r'[0] / 2^load )        load = 1..15; 0 adds nothing
   b(i)   = p'[i]

``sh`` is reported in the status word. A normalized lag can clip (the one-sample
estimator does not bound ``|R[m]|`` by ``R[0]``), and that sets SATURATED.

Arithmetic
----------

``rnd(v, s)`` rounds ``v / 2^s`` to nearest with ties away from zero:
``sign(v) * floor((|v| + 2^(s-1)) / 2^s)`` for ``s >= 1``, and ``v`` for ``s = 0``.
``satN`` clips to the signed ``N``-bit range, and every clip sets SATURATED. Sums of
products are formed exactly and clipped once at the end, so their order is free.

==================  ======  ====================================================
quantity            bits    format
==================  ======  ====================================================
A, b, u, D, z       21      signed integer mantissa with the shared exponent
L, y, w             18      signed, 14 fraction bits (Q3.14)
reciprocal R        18      positive, 16 fraction bits, with exponent ``bD``
taps                10      signed, ``w`` scaled by ``2^-tap_shift``
==================  ======  ====================================================

Factorization
~~~~~~~~~~~~~

``A = L D L^T`` in inner-product (left-looking) order, for ``j`` from 0 to 15:

.. code-block:: text

   D(j)   = pfloor( sat21( A(j,j) - sum_{k<j} rnd( L(j,k) * u(j,k), 14 ) ) )
   u(i,j) = sat21( A(i,j) - sum_{k<j} rnd( L(i,k) * u(j,k), 14 ) )      i > j
   L(i,j) = sat18( rnd( u(i,j) * R(j), bD(j) + 2 ) )                     i > j

``pfloor`` is the pivot floor: a ``D(j)`` below 1,024 (zero and negative included) is
replaced by 1,024 and sets PIVOT_FLOOR. Measured lags need not form a positive definite
matrix, so this happens with noise on strongly band-limited channels.

Reciprocal
~~~~~~~~~~

For a pivot ``D`` (1,024 to 2^20 - 1), ``bD`` is the index of its leading one (10 to 19)
and ``m = floor( D * 2^(19 - bD) / 4 )`` is its 18-bit mantissa in [2^17, 2^18). The seed
table is indexed by the six bits below the leading one, ``idx = m[16:11]``:

.. code-block:: text

   seed[idx] = floor( (2^24 + d) / (2 d) )   with d = 129 + 2 idx
   t  = rnd( m * seed[idx], 17 )
   R  = rnd( seed[idx] * (2^17 - t), 16 )

so ``R`` approximates ``2^(16 + bD) / D``.

Substitutions
~~~~~~~~~~~~~

.. code-block:: text

   z(i) = sat21( b(i) - sum_{k<i} rnd( L(i,k) * z(k), 14 ) )            forward
   y(i) = sat18( rnd( z(i) * R(i), bD(i) + 2 ) )                          diagonal
   w(i) = sat18( y(i) - sum_{k>i} rnd( L(k,i) * w(k), 14 ) )            back, i = 15..0
   tap(i) = sat10( rnd( w(i), tap_shift ) )

Tap ``i`` multiplies the sample ``i`` symbols older than the newest in the equalizer's
window and is ``dsp_tap[10i+9:10i]``.

Matrix banks and solver
-----------------------

Eight single-port banks (``acq_bank`` around ``fakeram7_64x21``) hold the lower triangle
and the right-hand side in folded order, so every bank carries the same work. Lane ``l``
(0 to 3) owns rows ``l``, ``7-l``, ``8+l`` and ``15-l``, at positions ``x`` = 0 to 3.
Bank ``2l`` holds rows ``l`` and ``15-l``, and bank ``2l+1`` holds rows ``7-l`` and
``8+l``. Each bank then holds exactly 17 lower-triangle entries and two right-hand-side
entries (19 words at load). The loaded entries, their ``u`` and ``L`` values and the
right-hand side sit at separate addresses, so no word is written twice in one solve and a
bank uses at most 53 of its 64 words. ``D``, ``R``, ``bD``, ``z`` and ``y`` are held in
registers.

Every bank read is registered next to the bank pins before any logic, and every bank
write comes from a register next to the pins. A bank takes one request a cycle. A result
that meets a read of its bank waits in a one-word write buffer for the next cycle without
a read. Assertions in ``acq_bank`` and ``acq_solver`` fail on two requests to one bank in a
cycle and on a result that finds the buffer full while the bank is read.

Schedule
~~~~~~~~

The solve is a fixed schedule, the same for every burst: a wait of fixed length, the
loader, seventeen slots of the factorization, a drain, release 1.0's back substitution and
the last tap's rounding. ``done`` is its last step, 523 cycles after ``start``, and the
sequencer adds 7 cycles, so ``dsp_tap_load`` comes exactly 530 cycles after the last
window beat. The wait takes up what the other steps leave of the 523 cycles, so any change
of timing inside the solver moves the tap load.

The loader runs one lag at a time through one normalizing shifter and fills the eight
banks before the first slot. Slot ``j`` (0 to 15) finishes column ``j`` and starts column
``j+1``. All four lanes issue the same kind of operation on the same position in each
step, each lane for its own row there if that row takes part. The steps of slot ``j``,
with ``N`` the most positions that any lane has at or above row ``j``, are:

=================  ============================================================================
steps              operation, for each own row ``i`` that takes part
=================  ============================================================================
0 to N-1           scaling ``L(i, j-1) = u(i, j-1) R(j-1)``, rows ``i >= j``, chain row first
N to 5             bank terms of column ``j+1``, if any are left
6 to 5+N           last term of ``u(i, j)``, or of ``D(j)`` for ``i = j``, rows ``i >= j``
6+N to 5+2N        diagonal term ``L(i, j-1) u(i, j-1)``, rows ``i > j``
6+2N to 5+3N       forward term ``L(i, j-1) z(j-1)``, rows ``i >= j``, giving ``z(j)`` at ``i = j``
then               the rest of the bank terms, then the new-L terms of column ``j+1``
then               ``y(j-1) = z(j-1) R(j-1)`` in the lane of row ``j-1``
=================  ============================================================================

Bank terms are ``L(i, k) u(j+1, k)`` for ``k`` up to ``j-2`` and rows ``i >= j+2``, in
blocks of one ``k`` over the positions from 3 down. New-L terms use ``k = j-1`` with the
``L`` just made. The slot ends after its last operation, but not before step 18, because
the column chain (scaling of the chain row, its last term, the reciprocal) takes 19 steps.
Slot 0 has no scaling and starts at step 6, and slot 16 is ``y(15)`` alone.

The diagonal ``D(j)`` collects its terms in a diagonal sum of its own, one term in each
slot, from the row's newest ``u`` and ``L``, so it needs no bank reads. Entries of column
``j+1`` collect their terms in one of two sums per row, taken by the parity of the column.
Pivot row ``j+1`` is read from its bank by one reader, a block ahead of its terms, into two
registers taken by the parity of ``k``. Its two newest values, ``u(j+1, j)`` and
``u(j+1, j-1)``, come straight from the lanes and never pass through a bank. The reader
reads block 0 in the last scaling step and block ``k`` in the last position of block
``k-1``, or the one before it where the pivot row's bank partner is being read there.

Lane latencies are those of release 1.0's lane, counted between operand stages: a lane
register (``u``, ``L``, ``y``) 6 cycles later, a broadcast register (pivot, ``z``) 7, the
reciprocal 13 after the pivot's last term, and a sum the next cycle. The model's schedule
script (model/schedule.py) replays the template with these latencies, counts every bank
access in every cycle, and fails on a bank conflict, on a value read before it exists or
after its register was reused, and on a sum that misses a term. It gives the wait. It also
checks two facts that the lane and the reciprocal rely on: no operation on a sum follows
that sum's last term by one or two cycles, because the lane forwards only accumulations, and
pivots reach the reciprocal at least 7 cycles apart, because it holds only its input stage.
Assertions in the RTL check the same facts.

Back substitution is in row form, as in release 1.0. Each lane sums the terms of its own
rows, and the four partial sums are added, so only the term from the entry just solved is
on the chain. The 21x18 multiply takes two stages, and retiming balances these stages.

Configuration and descriptors
-----------------------------

A configuration packet updates the staged configuration only when its ``tlast`` arrives
on the third beat. Each descriptor copies the staged configuration into its queue entry
when it is queued. A burst therefore runs with the configuration that preceded its
descriptor in the stream, however far the MAC runs ahead. The queue holds 4 descriptors.
While it is full the parser stops and the input FIFO back-pressures the MAC. The parser
holds one more word, so with no burst the block takes 13 one-beat descriptors before
``mac_in_tready`` falls.

===============  =====  ==========  =======================================
field            bits   reset       meaning
===============  =====  ==========  =======================================
kp               4      3           proportional gain, 2^kp
ki               4      0           integral gain, 2^ki
lock_threshold   13     256         largest ``|e|`` counted as locked
lock_count       6      16          beats in a row for lock
lock_timeout     16     480         last beat at which lock can fire
window           10     512         window beats
load             4      5           diagonal loading, 2^-load of lag 0
tap_shift        3      3           tap scaling
rate             1      0           0 for 49.7664 Gb/s, 1 for 24.8832 Gb/s
===============  =====  ==========  =======================================

Samples are symbol-spaced at both rates, so the rate changes no arithmetic. It is echoed
in the status word so that the MAC can match records to its grants.

A solve flagged SATURATED or PIVOT_FLOOR can load unusable taps. On strongly band-limited
channels, such as (0.5, 1.0, 0.5) and (0.1, 0.8, 1.0, 0.4), loads of 6 and more can clip
``L`` or floor pivots in some bursts, and the taps then leave about half the decisions
wrong, where floating-point least squares leaves few. Such channels need a load of 5 (the
reset value) or less, which adds at least 2^-5 of lag 0 to every pivot.

Streams and crossings
---------------------

Both streams cross to ``clk_core`` through asynchronous FIFOs (``acq_async_fifo``) with
Gray pointers and two-flop synchronizers: 8 words of 65 bits inward and 4 words of 57
bits outward. The status word's type field and its bits 34 to 32 are constants, so they are
added by the output register and not stored. With ``mac_out_tready`` low, five status words wait (four in the FIFO and
one in the output register), and the sixth is dropped. No other signal crosses. The crossing paths are bounded by
``set_max_delay`` and ``set_false_path -hold``.

The input FIFO only delivers packets in step. A flush by either reset returns the parser
to its header state. An in-packet flag and a discard flag on the ``clk_mac`` side, reset
only by ``rst_mac_n``, drop the rest of a packet that a core reset cut, up to its
``tlast``. The filter and the FIFO's write pointer count a transfer from
``mac_in_tready`` at the rising edge. The port is the FIFO's open flop, which changes only
just after rising edges, so a MAC register sees the same level anywhere in its 1.6 ns
budget (interface, Resets). A bad packet is
counted when the parser takes the beat that shows it to be bad, so a packet that a reset
cuts after that beat stays counted, and one cut before it is not.

The status path ends in an output register on the ``clk_mac`` side, reset only by
``rst_mac_n``. A core reset flushes the FIFO but not this register, so ``mac_out_tvalid``
and ``mac_out_tdata`` hold until the handshake, as AXI4-Stream requires. A status word
that finds the FIFO full or in flush is dropped and counted in the next word.

Floorplan
---------

The outline is a 1.4:1 rectangle sized for 54% starting utilization of cells and banks.
The floorplan stage derives it from the synthesized netlist, counting each flop at the
size of its scan twin. For release 1.4's netlist that is 10,428.5 um2 of cells and 493.7 um2
of banks, so the core is 20,226 um2, which rounds up to 169.344 um by 120.960 um on whole
row pairs and sites (1.0: 186.732 um by 133.380 um at run place-2). The die adds a margin of
8 rows (2.16 um) top and bottom and the matching width at the sides, 175.392 um by
125.280 um, which is 21,973 um2. Each bank stripe is a quarter of the core height (30.2 um,
against a bank height of 11.2 um), and the lane channel between a stripe's two banks is
31.0 um wide.

* The solver sits at the east edge in four horizontal stripes, one for each MAC lane. In
  stripe ``l``, bank ``2l+1`` is flush with the east core edge with its pins facing west,
  and bank ``2l`` is mirrored with its pins facing east. The lane's datapath fills the
  channel between them. The reciprocal and the broadcast registers sit at mid-height.
* Bank read and write registers, lane pipeline registers and correlator accumulators are
  bit-ordered columns whose rows line up with the data pins they serve. Pins are 0.192 um
  apart and rows 0.27 um, so bit ``k`` goes in the row that holds its pin's centre, and
  some rows take two flops side by side. Read and write registers form separate adjacent
  columns, and registers wider than 21 bits form columns two or three flops wide, by bit
  weight. After routing each scripted register must lie within 0.5 um of its scripted
  place.
* The correlator accumulator columns stand west of the inner bank column, with the matrix
  loader between them.
* Ingress and clock recovery sit at the west edge beside the sample and phase pins, and
  the tap output registers beside their pins.
* The sequencer and both FIFOs sit at the north edge under the MAC pins.
* Clock gates sit near the ``clk_core`` root at the die centre. Their enables come from
  sequencer flops placed beside them, computed a cycle ahead on the ungated clock.

Signals route on M1 to M7. Standard-cell rails are on M1 and M2. The grid's straps are
on M8 (horizontal) and M9 (vertical), with stacked vias down to the rails and to the
banks' M4 supply pins, and no strap on M3 to M7. The block's supply pins are the M9
straps. The static drop must stay under 3% per rail with 0.4 mW per bank.

Planned size
------------

The first estimate for the block was about 50,000 placed cells. Release 1.0 was built at
about 99,000 (98,861 after synthesis in run full-6). Release 1.1 runs the solver on one
column template, loads the banks through one shifter, and trims the lanes, the reciprocal
and the control where the template makes logic redundant. Its flat synthesis is about 78,500
cells (78,526 in release 1.1, 78,500 in 1.2, 78,811 in 1.3 and 78,287 in 1.4), and that is the planned size, within the
plan's 80,000. The table gives the cells by unit from a synthesis that keeps the hierarchy (``make units``), which counts about
8% more than the flat netlist (runs/solver_1_1.rst). The solver holds 47,123, within the
plan's 50,000.

===============================================  ==========  ==========
unit                                             1.0 cells   1.1 cells
===============================================  ==========  ==========
solver control, broadcast registers              19,900      6,174
four solver lanes                                35,737      30,513
matrix loader                                    9,001       3,452
reciprocal                                       4,414       3,498
tap rounding                                     1,782       1,782
eight bank wrappers                              1,704       1,704
two correlator lanes                             21,570      21,570
timing recovery                                  6,972       6,932
stream receiver, FIFOs, status, sequencer        7,554       7,554
preamble generator, ingress                      1,827       1,827
synchronizers, clock gates, top level            137         137
===============================================  ==========  ==========

The first estimate was low in the solver. It counted the four lanes' multipliers but not the
sums that each lane holds (two entry sums, a diagonal sum and a forward sum per row, 28 bits
each) nor the multiply and accumulate pipeline that 889 ps needs, whose registers and selects
are most of each lane's 1,086 flops and 7,600 cells. A registered 21x18 multiply alone maps to
about 2,500 cells at this clock. The template needs the two entry sums per row, since a slot
starts the next column's bank terms before its own last terms, and one entry sum per row
would make the solve 39 cycles longer than the 530 cycles allow.

``CORR_LANES`` stays at 2. One lane gives about 11,650 cells fewer, and it halves the
products behind every lag sum. A lag-0 sum would then reach 2^19 only when every reference
sample is -32, so the normalization's right shift and rounding would be all but unreachable.

Cells and corners
-----------------

LVT is the primary flavour (flops, clock buffers, ties). SLVT is used for repair up to 35%
of cells. Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, and power at TT
(0.70 V, 25 C). The banks have only a typical view, so they carry a 10% derate, and every
figure that rests on them is an estimate.
