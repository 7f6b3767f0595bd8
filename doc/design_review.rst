Design review
=============

The plan was reviewed against the requirements before the RTL was written, by working
concrete cases through it. A second reading of the plan added R9 to R13, and R14 was found
while the RTL was written. R15 to R18 come from the review of release 1.1's solver area
recovery, R19 from the review of the reset crossings after release 1.1, and R20 from those
after releases 1.2 and 1.3. Each row names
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
     - The ``clk_mac`` copy of the core reset asserts asynchronously and reaches the D input
       of the port's open flop, so ``mac_in_tready`` closes just after the first rising edge
       after the fall. The beat taken on that edge is flushed with its packet.
     - ``reset_core``: a configuration packet, a descriptor and three starts offered from
       the second edge after ``rst_core_n`` falls; the bench's input ready checker; the
       bound from ``rst_core_n`` to the open flop in both modes' sign-off timing
   * - R15
     - The solver schedule of the model assumed a product 2 cycles and an entry 4 cycles
       after their operands. Release 1.0's lane needs 4 and 6, so lanes driven by that
       schedule issue the last term of ``D(j+1)`` four cycles before ``L(j+1, j)`` exists,
       and every burst gets wrong taps.
     - high
     - The column template is derived with 1.0's lane latencies (a lane register 6 cycles
       after the operand stage, a broadcast register 7, the reciprocal 13, a sum the next
       cycle), which make the column chain 19 steps.
     - model/schedule.py replays the template with these latencies and fails on a value
       read before it exists; the solver regression (``make solver-regress``) and the
       locked testbench's bit-exact taps
   * - R16
     - The model issued forward terms late and loaded all lags by cycle 10, so lane 0
       held 23 ``L`` values at once and ``f(15, 4)`` used ``L(15, 4)`` 177 cycles after it
       was made. With only the storage that 1.1 builds, values are lost or banks are read
       in cycles that are taken.
     - high
     - One ``L`` register per row, with the forward and diagonal terms issued in the slot
       that makes that ``L``. The pivot row is read a block ahead into two registers, and
       the loader fills the banks before the first slot.
     - model/schedule.py fails on a register read after its reuse, on a sum that misses a
       term, and on a bank access conflict (its ``--conflict`` template fails); the bank
       assertions in ``acq_solver`` and ``acq_bank``; the solver regression
   * - R17
     - A greedy list of 1,056 multiplies, 937 reads and 440 writes, with column steps of
       15 to 34 cycles, can only be decoded from a generated table of several hundred
       cycles.
     - medium
     - One template for every column, decoded from a slot counter, a step counter and
       block and position counters. Every lane issues the same operation on the same
       position in each step.
     - model/schedule.py and ``acq_solver`` follow the same template; the solver's cells
       in the kept-hierarchy synthesis (``make units``)
   * - R18
     - With a schedule of about 460 cycles and the taps held to cycle 530, a mutant that
       only delays the end of the solve changes no output, and the mutants check has no
       margin left at 26 of 30.
     - high
     - The spare cycles are a fixed wait ahead of the loader, and the taps come from the
       template's last step, so any change of timing moves ``dsp_tap_load`` off cycle 530.
     - the locked testbench's exact 530 cycles; the solver regression's exact start to
       done count; the mutants check
   * - R19
     - ``rst_core_n`` falls 0.1 to 1.5 ns before a ``clk_mac`` edge on which the MAC offers a
       configuration's last beat. The MAC's register sees ``mac_in_tready`` high through its
       1.6 ns budget and retires the packet, while the packet filter and the FIFO pointer,
       which took the port's asynchronous fall at that edge, do not take the beat. The
       descriptor sent after the reset is dropped as the rest of a cut packet, and the tail
       of a packet whose first beat was cut this way is queued. The status FIFO's read
       pointer and the ``dropped`` and ``bad_count`` counters took the other domain's reset
       asynchronously in their D logic in the same way.
     - high
     - ``mac_in_tready`` comes from a ``clk_mac`` rising-edge flop (``u_fifo_in.wr_open``),
       and the block counts a transfer from its level at the rising edge. Flops that keep
       their value through the other domain's reset take it through two flops of their own
       clock (``acq_flush_sync`` on ``clk_mac``, ``acq_sync`` on ``clk_core``).
     - ``make reset-crossing``: the 1.6 ns MAC's cut packets at fall times 0.021 to 3.1 ns
       before the edge; ``reset_core``; the bound from ``rst_core_n`` to the open flop in
       both modes' sign-off timing
   * - R20
     - A MAC register that samples ``mac_in_tready`` after the falling edge (at its rising
       edge, or 0.5 ns or 1.0 ns before it) sees the port low when ``rst_core_n`` falls
       between the falling edge and that sampling point, while the block has taken the beat
       from the port's level at the falling edge. With a latch open while ``clk_mac`` is high
       in place of that register, a reset that reaches the latch in its last 151.7 ps (SS)
       moves the port inside the MAC's 1.6 ns budget. A configuration sent whole after the
       reset is then dropped as the rest of a cut packet, or its re-sent last beat is parsed
       as a descriptor with tag 0x6666.
     - high
     - ``mac_in_tready`` comes from a flop on the rising edge of ``clk_mac``, which takes the
       copy of the core reset at its D input, so the port moves only just after rising edges
       and the MAC and the block take one level at each edge. A fall closes the port just
       after the first rising edge that finds it at the flop, and both sides take that
       edge's beat.
     - ``make reset-crossing``: MAC registers at the edge and 0.5, 1.0 and 1.6 ns before it,
       with a check that the port changes only at rising edges, which fails on the RTL of
       releases 1.2 and 1.3 and on the planted fault of ``make reset-crossing-fault``;
       ``scripts/timing_paths.tcl``, which fails when a latch or a reset pin reaches
       ``mac_in_tready`` in ``func`` (it fails on run full-11)
