=====================
Nias-PRC interface
=====================

Nias-PRC sees four interfaces: descriptors from the scheduler, resource elements
(REs) from the front end, LLRs to the LDPC decoder, and APB for configuration
and status. The descriptor, RE and LLR interfaces run on ``clk`` with valid and
ready handshakes. A transfer takes place on a rising edge of ``clk`` where both
are high. APB runs on ``pclk``, which is asynchronous to ``clk``.

This document gives everything that can be seen at the ports. The LLR values
follow from the engine arithmetic in the Nias-PRC specification.

Ports
=====

``NUM_ENGINES`` is 6 unless set otherwise (6 to 8 allowed), so streams 0 to 5
are served. Every input is captured in a flop after little logic, and every
output comes from a flop.

===================  ===  ====================  =========================================
Port                 Dir  Width                 Notes
===================  ===  ====================  =========================================
``clk``              in   1                     core clock, 1.0 ns
``rst_n``            in   1                     core reset, active low, asynchronous
``re_valid``         in   1
``re_ready``         out  1                     flop output
``re_data``          in   256                   lane n in bits 32n+31:32n, I in the upper
                                                16 bits, Q in the lower, two's complement
``re_tag``           in   32                    ingress tag
``re_stream_ready``  out  NUM_ENGINES           credit flag per stream, flop outputs
``desc_valid``       in   1
``desc_ready``       out  1                     flop output
``desc_data``        in   64                    descriptor
``llr_valid``        out  1
``llr_ready``        in   1
``llr_data``         out  128                   LLR n in bits 8n+7:8n, two's complement,
                                                -127 to 127
``llr_tag``          out  16                    LLR tag
``pclk``             in   1                     APB clock, 10 ns
``presetn``          in   1                     APB reset, active low, asynchronous
``paddr``            in   12                    byte address
``psel``             in   1
``penable``          in   1
``pwrite``           in   1
``pwdata``           in   32
``prdata``           out  32
``pready``           out  1
``pslverr``          out  1
``scan_en``          in   1                     scan shift enable
``scan_in``          in   NUM_ENGINES x 6 + 10
``scan_out``         out  NUM_ENGINES x 6 + 10  tied low until the chains are stitched
===================  ===  ====================  =========================================

Chain k of engine e is scan bit 6e + k. The top's ten chains follow, nine on
``clk`` and the last on ``pclk``, so the scan ports are 46 bits wide with six
engines.

Timing budgets at the ports in the functional mode:

================================================================  ========================
Ports                                                             Budget outside the block
================================================================  ========================
``re_valid``, ``re_data``, ``re_tag``                             input delay 400 ps
``desc_valid``, ``desc_data``                                     input delay 550 ps
``llr_valid``, ``llr_data``, ``llr_tag``                          output delay 500 ps
``re_ready``, ``re_stream_ready``, ``desc_ready``, ``llr_ready``  as their interface
APB inputs and outputs                                            4.5 ns both ways
================================================================  ========================

Descriptors
===========

One descriptor describes one user's code block (one code block per transmission).

=====  ======  ===========================================================
Bits   Field   Meaning
=====  ======  ===========================================================
2:0    stream  engine index
6:3    row     pattern row of the first slot
10:7   S       first symbol, 0 to 13
14:11  L       nominal length, 2 to 14
18:15  K-1     nominal repetitions minus one (K = 1 to 16)
26:19  rv_seq  entry i, the RV of actual repetition m with m mod 4 = i, in
               bits 20+2i:19+2i
28:27  mod     0 QPSK, 1 16QAM, 2 64QAM, 3 reserved
34:29  prb     PRB count P, 1 to 40
46:35  ncb     circular buffer size Ncb
53:47  zc      lifting size Zc of base graph 2
63:54  f       filler bits F
=====  ======  ===========================================================

A descriptor is malformed when any of these holds:

* S > 13, or L < 2, or L > 14
* Zc is not a base-graph-2 lifting size or Zc > 80. The valid values are 2, 3, 4,
  5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 20, 22, 24, 26, 28, 30, 32, 36,
  40, 44, 48, 52, 56, 60, 64, 72 and 80.
* P = 0 or P > 40
* mod = 3
* F > 8 Zc
* Ncb <= 8 Zc or Ncb > 50 Zc
* row is not below the period of the active pattern bank
* stream >= NUM_ENGINES

On acceptance the descriptor takes, from the configuration the core holds in that
cycle, the seed of its stream, the noise floor, the LLR shift and the index of the
active pattern bank, and keeps them to its end. A descriptor whose stream is below
NUM_ENGINES takes its stream's next 11-bit sequence number, malformed or not.
Sequence numbers start at 0 after a core reset and wrap from 2047 to 0.

A malformed descriptor is counted and flagged. If its stream is valid it enters
the stream's queue as a malformed entry, and its start beat makes the stream
discard beats up to the next start flag. A malformed descriptor with an invalid
stream is only counted and flagged.

``desc_ready`` is a flop output. It is low:

* during a core reset and until the configuration mirror is complete after it,
* while the APB side resends the configuration after an APB reset, from the
  resend's first message to its last,
* from the cycle after each accepted descriptor until the descriptor is in its
  stream's queue, which takes 9 cycles, so at most one descriptor is accepted
  in 10 cycles,
* while the input register holds a descriptor that cannot move on because its
  stream already has 2 waiting descriptors.

A descriptor of a full stream therefore holds back the descriptors of every other
stream. ``desc_ready`` opens within 8 ``clk`` cycles of the start beat that frees
a place in the held descriptor's queue. A malformed descriptor with an invalid stream never waits. A descriptor
leaves its stream's queue when its start beat arrives.

Ingress
=======

A beat carries eight consecutive subcarriers of one symbol of one stream.

=====  ========  =====================================
Bits   Field     Meaning
=====  ========  =====================================
2:0    stream    stream of the beat
6:3    row       pattern row of the beat's slot
10:7   symbol    symbol within the slot, 0 to 13
16:11  index     beat index within the symbol, 0 to 59
17     start     first beat of a descriptor's REs
31:18  reserved  ignored
=====  ========  =====================================

A symbol of P PRBs has 12P REs in ceil(12P/8) beats, lowest subcarrier first.
Beat b carries subcarriers 8b to 8b+7, and lanes at or above 12P in the last beat
are ignored.

For every accepted descriptor the source sends every symbol of the K nominal
repetitions, KL symbols from S across slots, invalid symbols included, in time
order. Symbol t = 0 to KL-1 lies in relative slot r = (S + t) div 14 at symbol
(S + t) mod 14, and its row is (row + r) mod period, with the period of the
descriptor's pattern bank. Each beat's tag must equal that row, symbol and beat
index. The start flag is set on the descriptor's first beat and on no other.
For a malformed descriptor of a valid stream the source sends at least the start
beat. Every beat up to the stream's next start flag is discarded.

Rules for the source:

* A start beat is accepted no earlier than 8 ``clk`` cycles after the
  descriptor it belongs to: a descriptor accepted in cycle c allows the start
  beat's handshake from cycle c + 8 on. A source that offers the start beat
  only from c + 8 meets the rule.
* The descriptors of one stream are served in the order of acceptance. Each
  start flag takes the stream's next waiting descriptor.
* Beats of different streams may interleave in any order.
* After a core reset the source drops every descriptor and beat it had not sent
  and starts again.

``re_stream_ready[s]``, registered high in a cycle, means that a beat of stream s
offered in that cycle will be taken without blocking the ingress. This holds for
every beat of stream s offered while the flag is high, in consecutive cycles too.
The flag counts the free entries of engine s's beat FIFO (3 beats) and job
record FIFO (4 records), and the credits that the engine returns reach it 10 to
12 cycles after the beat was taken.

A source that offers each stream only while its flag is high sees ``re_ready``
low only during a core reset and until the mirror is complete after it, and
during the resend after an APB reset. A source that ignores the flags may block
the ingress behind a stream whose engine FIFO is full, which is legal but slow.
Beats whose stream is at or above NUM_ENGINES have no flag and are accepted at
the full rate.

Invalid symbols, dropped one-symbol pieces, the beats of malformed descriptors and
every discarded beat below are accepted at the full beat rate and never reach an
engine.

Stream states and errors
------------------------

Each stream is idle, active (a descriptor in progress) or discarding. A core
reset leaves every stream idle. A descriptor becomes active at its start beat and
ends at its last beat, after which the stream is idle.

.. list-table::
   :header-rows: 1
   :widths: 38 26 36

   * - Event
     - Counted in
     - Result
   * - Malformed descriptor
     - CNT_MALFORMED
     - See Descriptors.
   * - Start beat, the stream's next waiting entry is malformed
     - nothing more
     - The stream discards.
   * - Start beat, no waiting descriptor (orphan start)
     - CNT_ORPHAN
     - The beat is discarded and the stream discards.
   * - Start beat whose tag is not the descriptor's first (row, S, 0)
     - CNT_MISMATCH
     - The descriptor ends at once and the stream discards.
   * - Active stream, beat without start flag whose tag differs from the
       expected one
     - CNT_MISMATCH, and CNT_ABORTED if an actual repetition was sent
     - The descriptor is aborted and the stream discards.
   * - Active stream, start flag before the descriptor's last beat (early
       start)
     - CNT_MISMATCH, and CNT_ABORTED if an actual repetition was sent
     - The descriptor is aborted. The start beat is then handled as at an idle
       stream.
   * - Idle stream, beat without start flag
     - CNT_MISMATCH, every such beat
     - The beat is discarded and the stream stays idle.
   * - Discarding stream, beat without start flag
     - nothing
     - The beat is discarded.
   * - Discarding stream, start beat
     - as at an idle stream
     - As at an idle stream.
   * - Beat of a stream at or above NUM_ENGINES
     - CNT_MISMATCH, every such beat
     - The beat is discarded.
   * - Descriptor ends with no piece kept
     - CNT_EMPTY
     - No code block.

A beat raises each event at most once, so a start beat that ends a descriptor
early and mismatches the next one adds 1 to CNT_MISMATCH. A counted event
reaches its counter and flag within 16 ``clk`` cycles of the handshake that
causes it.

Every counted event also sets its bit in ERROR_FLAGS. An aborted, empty or
malformed descriptor never appears on the LLR output, so its sequence number is
skipped there. The other streams keep flowing through every error.

LLR output
==========

====  ======  =================================
Bits  Field   Meaning
====  ======  =================================
2:0   stream  stream of the code block
3     first   first beat of the code block
4     last    last beat of the code block
15:5  seq     sequence number of the descriptor
====  ======  =================================

A code block is ceil(Ncb/16) beats. Beat b carries circular positions 16b to
16b+15, LLR n at position 16b+n. A position never written in the code block
(filler, at or beyond Ncb, or not reached) reads 0.

* Per stream, code blocks leave in the order in which their descriptors were
  accepted, and their beats in order.
* The beats of a code block are never interleaved with another code block's.
  Streams interleave by whole code blocks, round robin over the engines, and the
  order between streams is free.
* ``llr_valid``, ``llr_data`` and ``llr_tag`` hold while ``llr_valid`` is high and
  ``llr_ready`` low. A core reset is the only exception: it drops ``llr_valid``
  and cuts the code block in progress short.

APB registers
=============

The interface is APB3 with ``pready`` and ``pslverr``. ``paddr`` is a byte
address, and registers are 32 bits at word-aligned offsets. Bits outside the
listed fields read 0 and ignore writes.

The slave starts a transfer in the first cycle of its access phase (``psel``
and ``penable`` high), so every transfer has at least one wait state. A read of
an APB register, and any access to an unmapped offset, completes after exactly
one unless a resend runs, and so does a write to ID or a write of 0 to COMMIT.
Configuration writes and core registers wait for the crossing. Let P0 be the rising ``pclk`` edge at which the slave first sees
``psel`` and ``penable`` high. Over an idle crossing, a core register access or
a configuration write completes at P6, whatever the phase of ``pclk``.
``pready`` is never high outside an access phase.

========  ==============  ======  ==========  ========================================
Offset    Name            Access  Reset       Fields
========  ==============  ======  ==========  ========================================
0x000     ID              RO      0x4E494153
0x004     CONFIG          RW      0x00080010  [15:0] noise_floor, [20:16] llr_shift
0x008     PATTERN_PERIOD  RW      0           [3:0] period - 1 (pending copy)
0x00C     COMMIT          WO      -           [0] write 1 to commit the pending
                                              pattern, reads 0
0x040+4s  SEED[s]         RW      0           [30:0] c_init of stream s
0x080+4r  PATTERN[r]      RW      0           [13:0] invalid symbols of row r
                                              (pending copy), bit l = 1: symbol l
                                              invalid
0x100     CNT_MALFORMED   RO      0           [15:0], saturating
0x104     CNT_MISMATCH    RO      0           [15:0], saturating
0x108     CNT_EMPTY       RO      0           [15:0], saturating
0x10C     CNT_ORPHAN      RO      0           [15:0], saturating
0x110     CNT_ABORTED     RO      0           [15:0], saturating
0x120     ERROR_FLAGS     W1C     0           [0] malformed, [1] mismatch, [2] empty,
                                              [3] orphan, [4] aborted, [5] held
0x124     CORE_STATUS     RO      -           [0] mirror complete, [1] commit waiting,
                                              [2] active pattern bank
========  ==============  ======  ==========  ========================================

* The registers from 0x100 on live in the core and are reached through the
  crossing. A core reset clears them. An APB reset does not.
* Any other offset, an unaligned one included, completes with ``pslverr`` = 1,
  ``prdata`` = 0 and no effect.
* A write to a read-only register has no effect and completes without error.
  A write to COMMIT with bit 0 = 0 has no effect.
* The counters stop at 0xFFFF. A read returns the count at some cycle between the
  start of the access and its completion.
* ERROR_FLAGS clears the bits written as 1. An event in the same cycle as the
  clearing write leaves its bit set.
* ERROR_FLAGS[5] (``held``) is set by every rising ``clk`` edge at which
  ``llr_valid`` is high and ``llr_ready`` low, so that firmware can tell a slow
  LDPC decoder from a slow RE source. It has no counter, and 0x114 stays
  unmapped.
* CORE_STATUS reads 0x5 once the reload after a core reset has finished and no
  commit waits, because the reload's commit makes bank 1 active. After a core
  reset that overlaps an APB reset or its resend, power-up included, bit 2 may
  read 0 or 1.
* SEED[s] exists for s = 0 to 7 and PATTERN[r] for r = 0 to 15, whatever
  NUM_ENGINES is.
* The pattern of a row has bit l for symbol l. A descriptor uses the bank that
  was active when it was accepted, and the period of that bank.

Held flag timing
----------------

One register stage lies between the LLR port and the flag. A beat held at
edge N sets the flag at edge N+1, so ERROR_FLAGS[5] holds 1 from the second
rising ``clk`` edge of the held beat on. This is the bit's only latency.

A read returns the flag at some cycle between the start of the access and its
completion, and a clearing write acts at some cycle of its access, as for the
other core registers. When the crossing is idle (no resend runs and the
previous transfer has ended), the cycles are exact. With P0 as in APB
registers, the APB side raises its request at P2, and E0 is the first rising
``clk`` edge after P2.

=====================  ==========================================================
Step                   Edge
=====================  ==========================================================
Read sampled           the flag as it stands after E2
Clear takes effect     E3. A beat held at E2 or later leaves the flag set, and
                       one held at E1 or earlier is cleared.
Access completes       P6 (``pready`` seen high), whatever the phase of ``pclk``
=====================  ==========================================================

A core register access that completes at P6 without ``pslverr`` found the
crossing idle. Which ``clk`` edge is E0 depends on the phase of ``pclk``
against ``clk``. The testbench places each ``pclk`` edge 0.13 ns ahead of a
``clk`` edge, so E0 follows P2 by 0.13 ns.

Configuration writes
--------------------

A write to CONFIG, PATTERN_PERIOD, COMMIT, SEED or PATTERN completes (``pready``)
only when the core holds the value. A descriptor accepted after that cycle uses
the new value. A descriptor accepted before the write's access phase began uses
the old one, and one accepted in between may use either.

A commit copies the pending pattern into the inactive bank and makes that bank
active once no accepted descriptor still uses the inactive bank. Until then
CORE_STATUS[1] is 1. The COMMIT write itself completes as soon as the core has
recorded it. A commit into a bank that no descriptor uses has taken effect when
its write completes.

Resets
======

A ``rst_n`` pulse that covers a full period of ``clk`` is always seen, and a
shorter one is either a full reset or none. No port accepts a transfer while
the logic behind it is in reset, provided each reset stays low for its minimum
time.

===========  ========================  ==========================================
Reset        Minimum low time          Reason
===========  ========================  ==========================================
``rst_n``    8 ``clk`` cycles (9 with  A port can still transfer at up to the
             seven or eight engines)   eighth rising ``clk`` edge after ``rst_n``
                                       falls (the ninth with seven or eight
                                       engines) and is low from the next one.
                                       After a shorter pulse a port can still be
                                       open when ``rst_n`` rises, and a transfer
                                       it accepts then is lost.
``presetn``  1 ``pclk`` period plus    The pulse must cover a rising ``pclk``
             the flops' setup and      edge with that margin. A shorter pulse can
             hold time                 reset part of the APB side alone.
===========  ========================  ==========================================

The chip's reset source must meet both. A core reset shorter than its minimum
is still a full reset, with the outcomes below for the cycles after it. The
reload after a core reset and the resend after an APB reset each take at most
2,500 ``clk`` cycles with a 10 ns ``pclk``.

Core reset
----------

* ``re_ready``, every ``re_stream_ready`` bit, ``desc_ready`` and ``llr_valid``
  can still transfer at up to the eighth rising ``clk`` edge after ``rst_n``
  falls (the ninth with seven or eight engines) and are low from the next one.
  ``rst_n`` must stay low for at least 8 ``clk`` cycles (9 with seven or eight
  engines). The reset passes a synchronizer and then register stages along the
  spine, so the ports fall a few cycles apart. A transfer that takes place after
  ``rst_n`` falls is lost with the rest.
* Descriptors, beats and code blocks in flight are dropped. A code block on the
  LLR output stops at a beat boundary, and its remaining beats never appear.
* The counters, error flags, sequence numbers, descriptor queues and pattern
  banks are cleared (both banks all valid, period 1, bank 0 active).
* ERROR_FLAGS[5] is cleared with the other flags. A beat held before ``rst_n``
  rises never sets it, and one held within 24 ``clk`` edges after the rise may
  or may not. ``llr_valid`` stays low over that time.
* After ``rst_n`` rises the core requests the reload. ``desc_ready``, ``re_ready``
  and ``re_stream_ready`` stay low until the mirror is complete, which
  CORE_STATUS[0] shows.
* The APB registers keep their values, and the reload brings them to the core.

APB reset
---------

* ``pready`` is low while ``presetn`` is low, and the registers return to their
  reset values. The pin reaches ``pready`` within 1 ns, so ``pready`` is low at
  every ``pclk`` edge that comes at least 5.5 ns (1 ns and the APB output
  budget) after the fall.
* After ``presetn`` rises the APB side sends every register with its reset value
  and a commit to the core. Accesses wait until that resend has finished, and
  complete no earlier than ``desc_ready`` reopens after it.
* ``desc_ready``, ``re_ready`` and every ``re_stream_ready`` bit are low from the
  resend's first message to its last. The LLR port keeps running, and code blocks
  in flight keep the values they took at acceptance.
* ERROR_FLAGS[5] keeps its value, and beats held during the APB reset still set
  it.

Outcomes
========

Where requests can meet on one address or resource, the outcome is as below.
Where it says that the order is free, both results are correct and a test must
accept either.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two streams' words, or one stream's words after a wrap, in one soft-
       buffer word within the write-back window
     - Forwarded. Every add counts, in the order and grouping given by the
       specification's sections Combine and Combine loop, and the LLRs equal the
       arithmetic without any hazard.
   * - Configuration write against a descriptor being accepted
     - A descriptor accepted after the write's pready sees the value. One
       accepted before the access phase began does not. In between the order is
       free.
   * - PATTERN or PATTERN_PERIOD write against a waiting commit
     - The commit copies the pending copy as it stands when the commit takes
       effect. A write that completes while the commit waits may or may not be
       included (order free). Software waits for CORE_STATUS[1] = 0 before
       changing the pending copy again.
   * - COMMIT while another commit waits
     - Merged with the waiting commit into one switch.
   * - Commit while the inactive bank is in use
     - Waits until every descriptor holding that bank is done. Descriptors
       accepted meanwhile use the active bank, and CORE_STATUS[1] reads 1. A
       malformed descriptor holds no pattern bank.
   * - Descriptor after a malformed one on the same stream
     - The malformed entry takes a queue place and a sequence number. Its start
       beat and the beats after it are discarded, and the next start beat takes
       the next descriptor normally. If the source leaves out the malformed
       descriptor's start beat, the next start beat takes the malformed entry
       and the next descriptor's REs are discarded.
   * - Start flag while a descriptor runs (early start)
     - The running descriptor is aborted and counted as a mismatch. The start
       beat then takes the stream's next descriptor.
   * - Start flag with no waiting descriptor
     - Orphan start. The beat is discarded and counted, and the stream discards
       up to its next start flag.
   * - Start beat accepted less than 8 cycles after its descriptor
     - Order free: either normal, or an orphan start. It is an orphan when the
       ingress passes it on at once, and normal when the ingress holds it
       until the descriptor is in its queue.
   * - APB write to a configuration register while the APB side sees a core
       reset
     - Completes at once, after exactly one wait state, with pslverr = 0. The reload carries the value.
   * - APB access to a core register while the APB side sees a core reset
     - Completes at once, after exactly one wait state, with pslverr = 1 and prdata = 0, without effect.
   * - Core register access pending when a core reset starts
     - Completes with pslverr = 1 as soon as the APB side sees the core reset
       or the reload request, or normally if the core's answer arrived first
       (order free).
   * - Core register access in the first cycle after rst_n rises, after a
       core reset of at least two pclk periods
     - Completes at once, after exactly one wait state, with pslverr = 1 and prdata = 0, without effect. The
       APB side samples rst_n through two pclk flops, so it still sees the
       reset at the first two pclk edges after rst_n rises. If a resend was
       running when the reset came, the access first waits for that resend to
       end, then completes with pslverr = 1 if the APB side still sees the
       reset, or else waits for the reload and completes normally.
   * - Core register access that starts once the APB side no longer sees the
       core reset
     - The reload request is up, so the access waits (pready low) behind the
       resend and then completes normally.
   * - Configuration register access in the first cycle after rst_n rises,
       after a core reset of at least two pclk periods
     - Completes at once, after exactly one wait state, with pslverr = 0. A write updates the APB register, and
       the reload that follows carries the value to the core.
   * - Core reset too short for the APB side to see
     - A full core reset. The reload follows, and accesses that start once the
       APB side sees the reload request wait behind it. A core register access
       that was already waiting for the crossing completes with pslverr = 1
       when the reload request shows, or normally if the core's answer arrived
       first (order free).
   * - APB access while presetn is low
     - Not accepted (pready low).
   * - APB access in the first cycle after presetn rises, or one held through
       the reset with its setup phase inside it
     - Waits until the resend has finished, then completes normally against the
       reset values.
   * - APB write in progress when presetn falls, and dropped by the master
     - Lost on the APB side. Order free whether it reached the core, and the
       resend then writes the reset value. A write that the master holds
       through the reset is served after the resend, as in the row above.
   * - APB access completing at a pclk edge less than 5.5 ns after presetn
       falls
     - The master may see it complete. A write's effect is order free, and
       the resend then writes the reset value.
   * - Descriptor accepted while presetn is low, or within 10 clk cycles after
       it rises
     - Uses the values the core held before the APB reset (a write in progress
       at the reset as in the previous row). The resend closes desc_ready at
       the earliest 10 clk cycles after presetn rises.
   * - Descriptor offered during the resend after an APB reset
     - Not accepted until the resend has finished, then accepted with the reset
       values.
   * - Descriptor accepted after the first APB access after an APB reset has
       completed
     - Uses the reset values. The reset pattern applies once the resend's
       commit has taken effect (CORE_STATUS[1] = 0).
   * - Core reset and APB reset overlapping
     - The core ends with the APB reset values, and desc_ready opens after the
       last resend has finished.
   * - Descriptor or beat offered while the core is in reset
     - Not accepted. One accepted after rst_n falls and before the ports drop
       is lost.
   * - Descriptor offered in the first cycle after a core reset ends
     - Not accepted until the mirror is complete, then accepted with the values
       of the APB registers. After a reset shorter than the minimum the ports
       may still be open in that cycle, and a transfer then is lost with the
       rest (see above).
   * - Beat offered in the first cycle after a core reset ends
     - Not accepted until the mirror is complete. After that the stream rules
       apply, so a start beat without a descriptor is an orphan.
   * - LLR output in the first cycle after a core reset ends
     - ``llr_valid`` is low. The code blocks in flight at the reset never
       appear.
   * - Old REs sent after a core reset
     - Start beats are orphans, and beats without a start flag that reach an
       idle stream are mismatches; all are discarded.
   * - ERROR_FLAGS clearing write against a new event in the same cycle
     - The bit stays set.
   * - ERROR_FLAGS[5] clearing write against a held beat
     - A beat held at the clk edge before the one at which the clear takes
       effect, or later, leaves the bit set. One held two edges before it or
       earlier is cleared. See Held flag timing for the edges.
   * - ERROR_FLAGS read against a held beat
     - A beat held at the clk edge before the one that the read samples, or
       earlier, reads as 1. A beat held within the access may or may not.
   * - ERROR_FLAGS[5] and a core register access while the APB side sees a
       core reset
     - The access completes with pslverr = 1 and prdata = 0, so bit 5 reads 0.
   * - ERROR_FLAGS[5] and a core reset with the LLR output held back
     - Cleared. It sets again only once a beat is held after the reset.
