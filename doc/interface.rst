Wadmal-ACQ interface
====================

The block faces the receive DSP on its west edge and the MAC on its north edge. The DSP
ports run on ``clk_core`` and the MAC ports on ``clk_mac``. Every output comes straight
from a flop on the rising edge of its clock. ``mac_in_tready`` is the input FIFO's open
flop, which takes the FIFO's room and the ``clk_mac`` copy of the core reset, so it changes
only just after rising edges of ``clk_mac``, a core reset included. On ``rst_mac_n`` it
falls just after the next rising edge, since the MAC drives no ``tvalid`` during its own
reset. Arithmetic is specified in the specification (doc/spec.rst).

Ports
-----

=========================  ===  ======  ==========  =================================================
port                       dir  width   clock       meaning
=========================  ===  ======  ==========  =================================================
``clk_core``               in   1                   core clock, 1.125 GHz
``rst_core_n``             in   1       async       core reset, active low
``clk_mac``                in   1                   MAC clock, 311.04 MHz
``rst_mac_n``              in   1       async       MAC reset, active low
``dsp_sample``             in   288     clk_core    48 signed six-bit samples, sample k in [6k+5:6k]
``dsp_valid``              in   1       clk_core    the beat on ``dsp_sample`` is valid
``dsp_start``              in   1       clk_core    first preamble beat, with ``dsp_valid``
``dsp_start_position``     in   6       clk_core    sample index of the first preamble symbol
``dsp_phase``              out  16      clk_core    interpolator phase word (below)
``dsp_tap``                out  160     clk_core    16 signed ten-bit taps, tap i in [10i+9:10i]
``dsp_tap_load``           out  1       clk_core    one-cycle pulse, new taps on ``dsp_tap``
``mac_in_tdata``           in   64      clk_mac     descriptor and configuration stream
``mac_in_tvalid``          in   1       clk_mac
``mac_in_tlast``           in   1       clk_mac     last beat of a packet
``mac_in_tready``          out  1       clk_mac
``mac_out_tdata``          out  64      clk_mac     status words
``mac_out_tvalid``         out  1       clk_mac
``mac_out_tlast``          out  1       clk_mac     always 1 with ``mac_out_tvalid``
``mac_out_tready``         in   1       clk_mac
``scan_in``                in   16      shift       scan chain inputs
``scan_out``               out  16      shift       scan chain outputs, 0 until stitched
``scan_en``                in   1       static      shift enable, 0 in ``func``
``test_mode``              in   1       static      opens clock gates, bypasses reset synchronizers
=========================  ===  ======  ==========  =================================================

``dsp_tap`` holds the last loaded taps and changes only in the cycle in which
``dsp_tap_load`` is high. ``dsp_phase`` changes only after a loop beat. Both are 0 after a
core reset. ``dsp_tap_load`` rises exactly 530 ``clk_core`` cycles after the last beat of the
correlation window (high after edge E + 529 for a last window beat captured on edge E,
counted as for the phase path), in every burst, because the solver's schedule does not
depend on the data.

``dsp_phase`` is the interpolator's sampling delay in units of 2^-16 of a symbol period,
modulo one period. A larger word samples later.

``scan_en`` and ``test_mode`` are 0 in functional use. In functional use the
scan ports keep the budgets of the data ports of their chain's clock: 355 ps in and 400 ps
out for chains 0 to 13 on ``clk_core``, 1.6 ns each way for chains 14 and 15 on ``clk_mac``.

Stream packets
--------------

Bits 63 to 60 of a packet's first beat give its type. The MAC may send packets with any
gaps in ``mac_in_tvalid``. A packet is accepted only if its length matches its type.

Descriptor (type 1, one beat)
  ==========  ======  =====================================================
  bits        field   meaning
  ==========  ======  =====================================================
  63:60       type    4'h1
  47:32       tag     echoed in the burst's status word
  31:16       limit   arrival limit in units of 16 ``clk_core`` cycles, 0 for none
  14:0        seed    PRBS15 seed of the preamble, 0 taken as 0x7FFF
  ==========  ======  =====================================================

Configuration (type 2, three beats)
  ==========  ========  ===============  ===================================
  beat        bits      field            range
  ==========  ========  ===============  ===================================
  0           63:60     type             4'h2, other bits ignored
  1           3:0       kp               0 to 15
  1           7:4       ki               0 to 15
  1           20:8      lock_threshold   0 to 8191
  1           29:24     lock_count       0 to 63
  1           47:32     lock_timeout     0 to 65535
  2           9:0       window           0 to 1023 (0 and over 512 read as 512)
  2           19:16     load             0 to 15
  2           26:24     tap_shift        0 to 7
  2           32        rate             0 or 1
  ==========  ========  ===============  ===================================

Bits not listed are reserved and ignored. A packet of another type, a descriptor with
more than one beat, or a configuration packet whose ``tlast`` is not on its third beat
is dropped whole and counted as a bad packet. A configuration takes effect for the
descriptors queued after it.

Status word
-----------

One 64-bit word with ``tlast`` per burst, per missed descriptor and per start without a
descriptor.

==========  ================  =========================================================
bits        field             meaning
==========  ================  =========================================================
63:60       type              4'h8
59:44       tag               descriptor tag, 0 for NO_DESCRIPTOR
43          rate              the burst's rate
42          LOCKED            the lock detector fired
41          LOCK_TIMEOUT      no lock by ``lock_timeout``
40          TAPS_LOADED       ``dsp_tap_load`` was pulsed for this burst
39          SATURATED         a clip in the loop integrator, normalization, solver or taps
38          PIVOT_FLOOR       a pivot was raised to the floor
37          NO_DESCRIPTOR     ``dsp_start`` in IDLE
36          START_IN_BURST    ``dsp_start`` while a burst was running
35          MISSED            arrival limit expired in ARMED
31:26       exponent          ``sh``, signed
25:16       lock_beat         ``n_lock``, 1023 when larger or after a lock time-out
15:12       dropped           status words dropped since the last one queued, saturating
11:8        bad_packets       bad packets since the last status word, saturating
7:0         sequence          counts status words queued since core reset, from 0
==========  ================  =========================================================

Bits 34 to 32 are 0. Fields that a word's kind does not fill (exponent and lock beat of a
missed descriptor or of a NO_DESCRIPTOR word, for example) are 0. A MISSED word carries
its descriptor's rate, and a NO_DESCRIPTOR word has rate 0. A core reset clears
``sequence``, ``dropped`` and ``bad_packets``, and a word that the reset flushed is not
counted. ``dropped`` and ``bad_packets`` are cleared only when a word enters the FIFO, so a
dropped word passes its counts on. ``dropped`` counts words lost to a full or
flushing FIFO. ``sequence`` advances for dropped words too, so the MAC sees each loss.

Where requests meet
-------------------

==================================================  ===========================================
case                                                outcome
==================================================  ===========================================
``dsp_start`` in ARMED                              the burst starts, beat 0
``dsp_start`` in IDLE                               NO_DESCRIPTOR status word
``dsp_start`` during a burst                        ignored, START_IN_BURST in that burst's word
start and arrival expiry in one cycle               the start wins
descriptor and configuration in the stream          stream order; a descriptor takes the staged
                                                    configuration when it is queued
configuration while descriptors are queued          later descriptors only
queue full                                          parser stops, ``mac_in_tready`` falls when the
                                                    FIFO fills
``mac_out_tready`` low                              status words wait in the FIFO, then are
                                                    dropped and counted
``mac_in_tvalid`` gaps                              any gap, within or between packets
``rst_core_n`` in mid-burst                         burst abandoned, no status word
``rst_core_n`` in mid-packet                        rest of the packet dropped up to ``tlast``
``rst_core_n`` with a beat on the next rising       taken by both sides on the first rising edge
``clk_mac`` edge                                    after the reset reaches the port's flop, and
                                                    flushed with its packet (Resets)
``rst_core_n`` with a status word offered            word and ``mac_out_tvalid`` held until taken
``rst_mac_n`` in mid-packet                         partial packet discarded, parser at header;
                                                    a bad packet whose bad beat the parser took
                                                    stays counted
``rst_mac_n`` in mid-burst                          burst runs on, its word dropped and counted if
                                                    the flush still lasts
``mac_in_tvalid`` in the first cycle after a reset  held off by ``mac_in_tready`` until both
                                                    sides leave reset, then accepted
``dsp_start`` in the first cycle after core reset   ignored (the core leaves reset on the second
                                                    edge)
==================================================  ===========================================

Resets
------

``mac_in_tready`` is low at every ``clk_mac`` edge after one at which ``rst_mac_n`` was low,
and low at every rising edge while the core is in reset, except the first one after the
core reset reaches the port's flop (below). After either reset ends, ``mac_in_tready`` rises within 4 ``clk_mac``
cycles of the later domain leaving reset, provided the FIFO has room.

The port is the input FIFO's open flop (``u_fifo_in.wr_open``), clocked on the rising edge
of ``clk_mac``. The block counts a transfer at a rising edge from ``mac_in_tvalid`` and the
flop's level at that edge, which is the level that a MAC register sees anywhere within its
1.6 ns input budget. The flop opens one edge after the FIFO has room and closes on the same
edge as the FIFO fills.

The ``clk_mac`` copy of the core reset asserts as soon as ``rst_core_n`` falls and reaches
the flop's D input at most 0.889 ns after the pin in ``func``. The first rising edge that
finds it there closes the port, just after the edge. The port is still high at that edge,
so a beat on offer there is taken by both sides. It enters the input FIFO and is flushed
with it. If it is not its packet's last beat, the rest of the packet is dropped up to
``tlast`` after the reset, and if it is, the next packet is taken whole.

At the pins, in run full-12 at the slow corner, the copy reaches the D input 773.2 ps after
``rst_core_n``, ``clk_mac`` reaches the flop 156.3 to 182.0 ps after its pin, and the flop
needs 25.3 ps of setup. So a fall more than 642.2 ps before a rising edge of the ``clk_mac``
pin closes the port just after that edge, and a later one closes it just after that edge or
the next. The flop can take the copy as it changes. It then has the rest of the cycle to
settle, because the port's path to the MAC leaves 1.378 ns of slack at the slow corner.
No output follows a reset pin without a clock edge.
