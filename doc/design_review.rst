Design review
=============

The plan was reviewed against the requirements before the RTL was written, by working
concrete cases through it. A second reading of the plan added R9 to R13, and R14 was found while the RTL was written. Each row names
the failing case, its severity, the fix now in the specification, and the bench run,
assertion or flow run that covers it. Bench runs are ``+test=NAME`` entries of
design.json.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Rows ``l`` and ``l+8`` in one bank with right-looking read-modify-writes give bank 7
       384 port cycles against 260, and a solve of 610 to 674 cycles.
     - high
     - Folded rows (lane ``l`` owns ``l``, ``7-l``, ``8+l``, ``15-l``, 17 entries in every
       bank), inner-product order with a read-only inner loop, each entry written once as
       ``u`` and once as ``L``.
     - model/schedule.py access count; the assertion in ``acq_bank``; ``solve_cycles`` in
       ``correlated``
   * - R2
     - Column-form back substitution reads all 15 ``L(15, i)`` from one bank at step 15,
       about 240 cycles against 130.
     - high
     - Row-form back substitution, lane partial sums added, only the newest term on the
       chain.
     - ``solve_cycles`` in every run with bursts; model/schedule.py
   * - R3
     - One broadcast file stalls pivot row ``k+1`` until the slowest lane drains row
       ``k``, at least 60 cycles.
     - medium
     - Two 16-entry halves taken alternately by pivot row.
     - ``solve_cycles``
   * - R4
     - C2, D2, C3, D3 sent during burst 1 with one shadow set run burst 2 with burst 3's
       configuration.
     - high
     - Staged configuration updated on an intact ``tlast``, copied into each descriptor's
       queue entry.
     - ``config_queue``: taps of each burst against its own configuration
   * - R5
     - A reset of one domain in mid-packet leaves the parser expecting a payload beat, so
       the next descriptor is lost or a payload is read as a header.
     - high
     - Every flush returns the parser to its header state, and a ``clk_mac`` in-packet
       flag drops the rest of a cut packet.
     - ``reset_core`` and ``reset_mac``, each with an access in the first cycle after the
       reset
   * - R6
     - With the ingress gate closed in IDLE, a ``dsp_start`` with no descriptor is never
       seen and later bursts run one seed behind.
     - medium
     - ``dsp_valid`` and ``dsp_start`` registered on the ungated clock, NO_DESCRIPTOR
       word, tag echoed in every word.
     - ``no_descriptor``
   * - R7
     - Flops behind a gate closed during reset keep their power-up values, so a stale
       start can leave ARMED.
     - medium
     - Gate enables ORed with the synchronized reset; the ingress gate opens a cycle
       before ARMED.
     - signoff gate simulation from random and all-ones starts; the bench's check that no
       status word or tap load appears in ``idle``
   * - R8
     - A 21-flop column at one flop per row is 5.67 um tall against 3.84 um of bank pins
       and runs into the write pins.
     - medium
     - Bit ``k`` in the row holding its pin's centre, two flops side by side where needed,
       read and write registers in separate columns.
     - the floorplan check in CI; the 0.5 um placement check after routing
   * - R9
     - A granted burst that never arrives keeps its descriptor at the head of the queue, so
       every later burst runs with the previous burst's seed and configuration.
     - high
     - Arrival limit per descriptor. On expiry in ARMED the descriptor is dropped, a
       MISSED word carries its tag, and the next descriptor is armed.
     - ``missed``
   * - R10
     - With lag 0 normalized to the top of the 21-bit range, diagonal loading clips. At
       about 22.5 RMS on two lanes the loading falls from 3.1% to 0.8%, depending on where
       the burst power falls between powers of two.
     - medium
     - The exponent puts lag 0 in [2^18, 2^19), one headroom bit below the mantissa's
       range, so the largest loading always fits.
     - model/test_model.py at lag 0 = 520,000; ``correlated``
   * - R11
     - Measured lags need not be positive definite. Lags of 1, 0.90 and 0.58 with 1%
       loading give ``D(2) = -0.029``, which a positive-only reciprocal turns into wrong
       taps loaded as good.
     - high
     - Pivot floor of 1,024. A lower pivot is raised to it and sets PIVOT_FLOOR, in the
       model and the RTL alike.
     - model/test_model.py pivot case; ``correlated``
   * - R12
     - A burst whose first preamble symbol is at sample 17 of a beat is trained 17 symbols
       off, since the pattern generator aligns only to sample 0.
     - high
     - ``dsp_start_position`` input valid with ``dsp_start``; the generator starts at that
       sample.
     - ``start_position`` over all 48 positions
   * - R13
     - A core reset alone flushes the status FIFO on the ``clk_mac`` side, so
       ``mac_out_tvalid`` falls without a handshake.
     - medium
     - Status output register on the ``clk_mac`` side, reset only by ``rst_mac_n``.
     - ``backpressure``: core reset while a word is offered; the bench's handshake
       checker
   * - R14
     - A packet accepted on the ``clk_mac`` side in the two or three cycles after
       ``rst_core_n`` falls, before the plain two-flop copy of the core reset arrives, is
       flushed without a trace.
     - medium
     - The other domain's copy of each reset asserts asynchronously, so ``mac_in_tready``
       falls with the pin.
     - ``reset_core``: a configuration packet, a descriptor and three starts offered from
       the first edges after ``rst_core_n`` falls; the bench's input ready checker; the
       1.615 ns bound from ``rst_core_n`` to ``mac_in_tready`` in both modes' sign-off
       timing (runs/signoff_full7.rst)
