=======================
Nias-PRC specification
=======================

Nias-PRC is the PUSCH repetition type B segmenter-combiner of the base-station
baseband. It takes the resource elements (REs) of each user's transmission,
splits the nominal repetitions into actual ones, and combines the soft bits of
every actual repetition into one circular buffer per code block, which it hands
to the LDPC decoder. The chip carries two such blocks.

The design has two levels. The top, ``nias_prc``, holds the shared logic in a
spine between two rows of engines: descriptor intake, the configuration mirror,
the segmenter, the ingress bus with one slice per engine, the LLR output merge
and the APB registers. Each engine, ``nias_engine``, is a hardened partition
placed ``NUM_ENGINES`` times (8 planned, 6 to 8 allowed) from one master with no
parameter override. It estimates the channel, equalizes, demaps, descrambles,
de-interleaves and combines, then drains its soft buffer.

Ports, formats, registers and the outcomes seen at the ports are given in the
Nias-PRC interface document. This document gives the inside of the design and
the arithmetic from which the reference model and the testbench are checked.

Data flow
=========

Stream ``s`` is a fixed path through the design: its descriptors, its REs, its
slice, engine ``s`` and its LLR output. Streams meet only in the shared units of
the spine, which are built for one beat per cycle.

#. The scheduler writes a descriptor for stream ``s``. The descriptor unit checks
   it, samples the stream's scrambling seed, the noise floor, the LLR shift and
   the active pattern bank, gives it the stream's next sequence number and puts
   it in the stream's queue.
#. The RE source sends every symbol of the descriptor's nominal repetitions as
   beats of eight REs, the first beat marked with the start flag. The start
   beat takes the stream's next descriptor from its queue.
#. The segmenter classifies each beat as DMRS, data or discard and emits job
   records. Discarded beats are accepted at the full beat rate and go no further.
#. The beat runs east along the ingress bus to the slice of its stream, which
   serializes it to one RE per cycle for the engine, behind the job record of
   its actual repetition.
#. The engine turns each actual repetition into LLRs and adds them into the
   soft buffer of the code block. At the end record it hands the buffer to its
   drain.
#. The drain sends the code block as beats of 16 LLRs into the output merge,
   which grants whole code blocks round robin over the engines.

Segmentation
============

Segmentation follows TS 38.214 (Physical layer procedures for data), section
6.1.2.1, for PUSCH repetition type B, with one DMRS symbol at the start of each
actual repetition. For a descriptor with first symbol S, length L and K nominal
repetitions:

* The descriptor covers symbols t = 0 to KL-1, counted across slots from S.
  Symbol t lies in relative slot r = (S + t) div 14 at symbol (S + t) mod 14,
  and relative slot r uses pattern row (row + r) mod period of the descriptor's
  pattern bank.
* Nominal repetition n covers t from nL to (n+1)L - 1.
* A symbol is invalid when its bit in the pattern row is 1.
* A piece is a maximal run of valid symbols within one nominal repetition and
  one slot. Pieces are numbered m = 0, 1, ... in time order, counting pieces of
  one symbol.
* A piece of one symbol is dropped. L is at least 2, so only pieces cut by a slot
  boundary or an invalid symbol can be that short.
* Piece m takes the RV in entry m mod 4 of the descriptor's RV sequence.
* A kept piece of len symbols has its DMRS on the first symbol and
  nd = (len - 1) 12 P data REs, with P the descriptor's PRB count.

Because the RV index counts dropped pieces, a dropped piece shifts the RVs of
every later piece. The period of the invalid-symbol pattern is programmable from
1 to 16 slots, so a transmission longer than the period is served. TDD periods
above 16 slots are not served.

The segmenter keeps one context per stream (the descriptor in progress, the
expected tag, the piece counter and the state of the current piece) and handles
one beat per cycle. It emits these job records to the stream's slice:

* ``JOB_REP`` with the first beat of every kept piece. Its ``first`` bit is set on
  the first kept piece of the code block.
* ``JOB_END`` after the descriptor's last symbol, if any piece was kept. It
  carries the sequence number.
* ``JOB_ABORT`` when a code block that has sent a ``JOB_REP`` is aborted.

A descriptor whose pieces are all dropped sends nothing. It is counted as empty
and its sequence number is skipped. The error rules (malformed descriptors,
mismatched beats, early and orphan start flags) are given in the interface
document together with their counters.

Rate matching
-------------

The engine needs, per actual repetition, the start offset k0 and the filler
range of TS 38.212 (Multiplexing and channel coding), section 5.4.2.1, for base
graph 2 with K = 10 Zc:

* k0 = floor(c Ncb / (50 Zc)) Zc with c = 0, 13, 25, 43 for RV 0 to 3.
* The filler bits occupy circular positions fs to fs + F - 1, with
  fs = 8 Zc - F (K' - 2 Zc with K' = K - F).

The segmenter computes k0 and fs for every ``JOB_REP`` it emits.

Job record
----------

The record type ``job_t`` is 133 bits (``JOB_W``). Fields from the most
significant bit:

=======  ============  =====  =============================================
Bits     Field         Width  Content
=======  ============  =====  =============================================
132:131  kind          2      0 ``JOB_REP``, 1 ``JOB_END``, 2 ``JOB_ABORT``
130      first         1      first kept piece of the code block
129:124  prb           6      P
123:122  modulation    2      0 QPSK, 1 16QAM, 2 64QAM
121:109  data_res      13     nd, data REs of the piece (at most 6,240)
108:97   k0            12     start offset of the piece's RV
96:85    ncb           12     circular buffer size
84:73    filler_start  12     fs
72:63    filler_count  10     F
62:32    c_init        31     scrambling seed sampled at acceptance
31:16    noise_floor   16     sampled at acceptance
15:11    llr_shift     5      sampled at acceptance
10:0     seq           11     sequence number (used by ``JOB_END``)
=======  ============  =====  =============================================

Spine units
===========

=================  =====================================================================================
Unit               Work and pipeline
=================  =====================================================================================
Descriptor intake  Input register (``desc_ready`` is a flop), range check, sampling of
                   the configuration, sequence number, per-stream queue of 2 waiting
                   descriptors (``DESC_QUEUE_DEPTH``).
Mirror             ``nias_cfg_core``: mirror of the APB registers, two pattern banks with
                   use counters, event counters and error flags, core side of the crossing.
Ingress stage      Input register with ``re_ready`` as a flop and a skid register, so the
                   stage takes one beat per cycle while the spine moves.
Segmenter          Per-stream context, tag compare and classification, job records.
                   Pipelined, with the context of a stream forwarded when it has beats
                   in consecutive cycles.
Ingress bus        Beat, class and stream run east along the spine, with a register stage
                   every two partition columns.
Slice              One per stream, beside its engine's pins: beat FIFO of 2 beats (``BEAT_FIFO_DEPTH``),
                   serializer to one RE per cycle, job record path to the engine, zero
                   padding of an aborted piece, and the credit flag ``re_stream_ready[s]``.
LLR merge          A register per engine and a chain of pipelined merge stages running east
                   to the output register. Whole code blocks, round robin, handoff of at
                   most two cycles.
APB registers      ``nias_apb_regs`` on ``pclk``: the registers, the APB side of the
                   crossing and the resend.
Reset stages       ``nias_sync2`` for each reset in its own domain, then register stages
                   along the spine to each engine's ``rst_n``.
=================  =====================================================================================

The credit flag of stream ``s`` is a registered function of the beats of that
stream that have been accepted but not yet left its slice FIFO. The threshold
allows for the beats that can still be accepted while the flag falls, so a source
that offers a stream only while its flag is high never blocks the shared ingress.
A source that ignores the flags may block the ingress behind a full slice
(head-of-line), which is legal but slow. Without the flags, one stream with small
code blocks (which stall its engine) would stop every stream.

Configuration crossing
----------------------

The APB registers live on ``pclk``, the mirror on ``clk``. They talk through one
four-phase request and acknowledge handshake with held data, each level through
``nias_sync2``. The APB side sends the write flag, address and data, and the core
returns read data and an error bit.

* Neither side raises its request or acknowledge while its synchronized copy of
  the other side's signal says the previous phase is unfinished. This also holds
  right after a core reset, so a short core reset is never mistaken for a
  completion.
* A write to a configuration register completes on APB only when the core has
  acknowledged it, so the core uses the value from ``pready`` on. While the APB
  side sees the core in reset it completes the write at once, because the
  reload will carry it.
* After a core reset the core holds a reload request. The APB side then sends
  every configuration register and a commit, and then an end-of-reload message.
  The core sets ``mirror complete`` and opens ``desc_ready``.
* After an APB reset the APB side sends the same set with the reset values on
  its own. Every resend opens with a begin message that clears ``mirror
  complete``, so the descriptor and RE ports close for the resend and no
  descriptor sees a half-updated mirror.
* Software accesses wait (``pready`` low) behind a resend.
* The APB side watches ``rst_n`` through its own ``nias_sync2`` on ``pclk`` and
  ends a pending access to a core register with ``pslverr`` when it sees the
  core reset.

Pattern banks
-------------

The core holds a pending copy of the pattern (period and 16 rows of 14 bits) and
two banks. A descriptor samples the active bank's index at acceptance and keeps
that bank to its end. Per bank, a use counter counts the accepted descriptors
(in the input register, queued or in the segmenter) that hold it. A descriptor is
done with its bank when its last beat has been classified, when it is aborted,
when it is discarded as malformed, or when a core reset drops it (the reset
clears the counters).

A commit copies the pending copy into the inactive bank once that bank's counter
is zero, then makes it active. Until then ``CORE_STATUS[1]`` shows the commit
waiting. Descriptors accepted after the switch use the new bank. Two copies
alone cannot keep a pattern for the code blocks in flight while a third pattern
is committed, which is why the commit waits for the bank's users. A core reset
makes both banks all valid with period 1 and bank 0 active. The reload then
commits the pending copy, which makes bank 1 active.

Engine
======

The engine has a front end that takes one RE per cycle and a back end that
combines. Every input goes to a flop after at most a little logic and every
output comes from a flop, so each side of the partition boundary has half a
period.

Front end
---------

=================  =================================================================
Unit               Work and pipeline
=================  =================================================================
Input              Job record queue two deep, RE register. The first 12 P REs of a
                   piece are its DMRS symbol, the next nd are data.
Channel estimator  Pilots on even subcarriers, three-tap smoothing with a two-pilot
                   delay line, interpolation of odd subcarriers, residual energy,
                   noise variance by a 40-entry reciprocal table, noise weight by a
                   leading-one detector and a 64-entry table.
Estimate banks     Two macros in ping-pong. A piece's DMRS writes one bank while the
                   data of the previous piece read the other.
Equalizer          z = y conj(h) and g = \|h\|^2. Each 16 x 16 multiply takes three
                   stages (partial products, compression, final add).
Demapper           Noise weighting (three 20 x 8 bit multiplies by wm and a barrel
                   shift), max-log LLRs with thresholds from the weighted g,
                   saturation.
Descrambler        Gold sequence, Qm bits per RE, restarted at each piece.
=================  =================================================================

DMRS REs never stall. A data RE is admitted only while the back end has a credit.
The back end has ``BE_FIFO_DEPTH`` = 32 entries of one RE's six LLRs and returns
a credit for each entry it pops. The data path from the RE input to the weight
multiply is at least as deep as the estimator's latency from the last DMRS RE to
a valid noise weight, so the first data RE of a piece never waits for it.

The descrambler must have its sequence ready on the first data RE, which may come
12 cycles after the piece starts. The state of x2 at n = 1600 is a linear function
of c_init over GF(2), so the engine forms it with a fixed XOR network instead of
stepping 1,600 times. The state of x1 at n = 1600 is a constant.

The front end passes to the back end, in order, the job records (``JOB_REP``
before its first LLR) with a valid and ready handshake, and one RE's LLRs on
``fe_llr[47:0]`` (LLR i in bits 8i+7:8i, lanes from Qm up zero) with a valid and
no ready. The back end returns ``be_credit`` pulses.

Back end
--------

===============  ==================================================================
Unit             Work and pipeline
===============  ==================================================================
De-interleaver   LLR i of each RE goes to bit stream i.
Stream aligners  Six, one per bit stream. Each advances its own circular position,
                 skips the filler, wraps at Ncb and packs LLRs into words of eight
                 with a lane mask.
Combiner         In-order issue of aligner words, read at t, macro data at t+1, add
                 at t+2, write at t+3, forwarding from every in-flight write.
Soft buffer      Four macros, two buffers of 4,096 LLRs in ping-pong, 512 written
                 flags per buffer.
Drain            Reads words 2j and 2j+1 of the finished buffer in one cycle, sends
                 zeros for a word whose flag is clear, skid register for
                 ``llr_ready``.
===============  ==================================================================

A code block takes a free buffer at its first ``JOB_REP`` and clears the buffer's
written flags in that cycle. If no buffer is free it waits, and the front end
stalls through the credits. ``JOB_END`` hands the buffer to the drain with the
sequence number. ``JOB_ABORT`` frees the buffer without output.

Each aligner emits its open word when the next position leaves the word, when
the next position's lane is already taken (a wrap inside one word), or when the
piece ends. A word carries a 9-bit word address, eight LLRs and an 8-bit lane
mask.

Combine loop
------------

A word is read in cycle t, its data return in t+1, the add is in t+2 and the
write in t+3, so it is written back three cycles after its read (the limit is
five). The scheduler reserves the write slot of a bank when it issues the read,
so a single-port bank never sees a read and a write in one cycle.

Two streams, or one stream after a wrap, can hit the same word inside that
window. The combiner compares each issued word with every write in flight and
takes the youngest matching one as its old value, lane masks included, because
each write carries the whole merged word. The written flag is set at issue, so a
second access in the window never takes the macro's stale data. The first add of
a code block into a word takes 0 as the old value of all eight lanes and writes
the whole word, so lanes outside the mask read 0 later.

Saturating addition is not associative, so the order of adds into one position
is part of the arithmetic. The combiner applies words in this order:

* every word of a piece before any word of the next piece,
* within a piece, by the data RE at which the aligner emits the word, then by
  stream index. A word that the LLR of data RE j cannot join (its position lies
  in another word, or its lane is taken) is emitted at j, and the last word of
  a piece at nd.

This order depends only on the job records, not on stalls, so the model can
reproduce it.

Engine arithmetic
=================

The arithmetic below is bit-exact. ``>>>`` is an arithmetic (floor) shift of a
signed value and ``>>`` a logical shift of an unsigned value. A received RE
y = (yI, yQ) is 16-bit signed. P is the PRB count, Np = 6P the pilot count.

Channel estimate
----------------

From the DMRS symbol's REs k = 0 to 12P-1, only even k are used.

* r[p] = y[2p] for p = 0 to Np-1, both components.
* s[0] = (r[0] + r[1]) >>> 1 and s[Np-1] = (r[Np-2] + r[Np-1]) >>> 1.
* s[p] = (r[p-1] + 2 r[p] + r[p+1]) >>> 2 for 1 <= p <= Np-2.
* h[2p] = s[p], h[2p+1] = (s[p] + s[p+1]) >>> 1 for p <= Np-2, and
  h[12P-1] = s[Np-1]. Each estimate is 16 bits.
* d[p] = r[p] - s[p] (17 bits), q[p] = (dI^2 + dQ^2) >> 8, acc = sum of q[p].
* nv = (acc INV[P]) >> 16 with INV[P] = floor(65536 / (6P)).
* nf = max(nv, noise_floor, 1), with noise_floor 16-bit unsigned from the record.
* e is the index of the most significant 1 of nf. m is the 6 bits of nf just
  below it, with zeros shifted in from the right when e < 6.
* wm = floor(8192 / (64 + m)), which lies from 64 to 128.

Equalizer and noise weight
--------------------------

Data RE j of a piece lies on subcarrier k = j mod 12P and uses h = h[k].

* zI = yI hI + yQ hQ, zQ = yQ hI - yI hQ, g = hI^2 + hQ^2.
* a = zI >>> 12, b = zQ >>> 12, c = g >> 12.
* For x in (a, b, c), W(x) = sign(x) ((\|x\| wm) >> sh) with sh = e + llr_shift.
  A shift of all bits gives 0. aw = W(a), bw = W(b), cw = W(c).

Demapper
--------

A positive LLR means bit 0. Constellations are those of TS 38.211 (Physical
channels and modulation), section 5.1.

* QPSK: L0 = aw, L1 = bw.
* 16QAM: T = (cw 81) >> 7. L0 = aw, L1 = bw, L2 = T - \|aw\|, L3 = T - \|bw\|.
* 64QAM: T = (cw 79) >> 7, U = T >> 1. L0 = aw, L1 = bw, L2 = T - \|aw\|,
  L3 = T - \|bw\|, L4 = U - \| \|aw\| - T \|, L5 = U - \| \|bw\| - T \|.
* Every Li is saturated to -127 to 127.

Descrambling and de-interleaving
--------------------------------

* The scrambling sequence c(n) is the Gold sequence of TS 38.211, section
  5.2.1, with c_init from the record. It restarts at every piece.
* LLR i of data RE j uses c(j Qm + i). Where c = 1 the LLR is negated.
* LLR i of data RE j goes to bit stream i at position j. Stream i carries
  rate-matched bits e = i nd + j (TS 38.212, section 5.4.2.2).

Rate-matched bit to circular position
-------------------------------------

With Nnf = Ncb - F:

* rank(p) = p - clamp(p - fs, 0, F)
* idx = (rank(k0) + e) mod Nnf
* pos = idx if idx < fs, else idx + F

A k0 inside the filler range starts at the first position after it.

Combine
-------

soft[pos] = sat(soft[pos] + L) to -127 to 127, applied in the order given under
Combine loop, starting from 0 in every position of a code block. When E = nd Qm
exceeds Nnf, positions repeat within a piece and every add counts.

Output
------

A code block is ceil(Ncb / 16) beats. Beat b carries circular positions 16b to
16b+15, LLR n at position 16b+n. A position never written in the code block
(filler, at or beyond Ncb, or not reached) reads 0.

Memories
========

Every memory is the single-port macro ``fakeram_256x64`` (16.72 x 42.0 um, 139
signal pins on one 42.0 um edge on M4) behind the wrapper ``nias_sram_256x64``.
Read data are valid the cycle after the chip enable. The wrapper holds the chip
enable low while ``scan_en`` is high. Simulation uses the project's own model of
the macro, which overwrites a word on a write and holds its output while the
chip enable is low. The installed behavioural model ORs a write into the old
word, which would corrupt every combine.

===================  ======  ============================================================
Memory (per engine)  Macros  Words and content
===================  ======  ============================================================
Soft buffer 0        2       Banks 0 and 1. Word address bit 0 selects the bank, bits
                             8:1 the row. A word holds 8 LLRs, position 8w+n in bits
                             8n+7:8n. At most 250 rows used (Ncb up to 4,000).
Soft buffer 1        2       Banks 2 and 3, organized as buffer 0.
Estimate banks       2       Ping-pong. Word w (up to 240 used) holds h[2w] in bits
                             31:0 and h[2w+1] in bits 63:32, I in the upper half of each.
Written flags        flops   512 per buffer, cleared in one cycle.
===================  ======  ============================================================

A soft buffer holds 4,096 LLRs. With base graph 2 and Zc up to 80 the circular
buffer holds at most 50 x 80 = 4,000 LLRs, so one code block fits a buffer.

Throughput budget
=================

A code block spans N REs when it has N data REs in one actual repetition
(E = N Qm). Each engine must take one RE per cycle, without bubbles between
repetitions, when a code block spans 2,048 REs or more.

* Ingress. Eight engines at one RE per cycle need 8 REs, one beat, per cycle.
  With 6 or 7 engines the same bus carries 6 or 7 beats in 8.
* Front end. One RE per cycle. Between pieces the estimate banks swap and the
  job queue holds the next record, so a piece starts in the cycle after the
  previous one ends.
* Combine. At 64QAM six streams each complete a word every 8 REs, 0.75 words per
  cycle, plus a few partial words per stream at the piece's ends, the filler
  edge and the wrap. A word costs a read and a write. Word addresses alternate
  between the two banks as a stream advances, so each bank sees about 0.75
  accesses per cycle against its limit of one.
* Drain. 4,096 LLRs at 16 per cycle take 256 cycles. The merge grants one code
  block at a time with a handoff of at most two cycles, so a finished buffer is
  free at most 8 x 258 = 2,064 cycles after its code block ends.
* A code block that spans 2,048 REs needs at least 14 PRBs (at most 13 data
  symbols), so a repetition lasts at least 2,048 + 168 = 2,216 cycles with its
  DMRS symbol. The other buffer is free before the engine needs it. Smaller code
  blocks may stall their engine, which is allowed, and the credits keep that
  stall inside the stream.

The testbench run test=workload measures this. In its window the source offers
one beat per engine every eight cycles, rotating over the streams and only while
each stream's credit is high, at 64QAM with every code block spanning at least
2,048 REs, and ``llr_ready`` stays high. It prints ``FIGURE ingress_stall_cycles``
(cycles with ``re_valid`` high and ``re_ready`` low) and ``FIGURE ingress_beats``.
The goals are 0 stalls and at least 8,192 beats. The run test=threshold repeats
it near the limit (16 PRBs with 11 data symbols, and 19 PRBs with 9).

Clocks and resets
=================

==========  ======  ===========================================
Clock       Period  Use
==========  ======  ===========================================
``clk``     1.0 ns  spine and every engine
``pclk``    10 ns   APB registers only, asynchronous to ``clk``
scan shift  10 ns   on both clocks
==========  ======  ===========================================

Each reset pin (``rst_n``, ``presetn``, active low) is asynchronous and passes a
``nias_sync2`` in its own domain, which samples the raw level. Every other flop
has a synchronous reset, because the ASAP7 scan flops have no asynchronous reset.
The core reset reaches each engine's ``rst_n`` through the register stages along
the spine. The engine treats its ``rst_n`` as synchronous. A reset pulse that
covers a full period of its clock is always seen. A shorter one is either a full
reset or none.

===========  ========================================================================
Reset alone  Effect
===========  ========================================================================
Core reset   Clears the spine, every engine, the mirror, the pattern banks and
             their use counters, the counters, the error flags and the sequence
             numbers. Drops descriptors, beats and code blocks in flight.
             ``re_ready``, ``re_stream_ready``, ``desc_ready`` and ``llr_valid``
             are low. After it the core requests the reload and keeps
             ``desc_ready``, ``re_ready`` and ``re_stream_ready`` low until the
             mirror is complete. The APB registers keep their values. Core
             registers answer with ``pslverr`` while the APB side sees the reset.
APB reset    Returns the APB registers to their reset values and holds ``pready``
             low. When it ends, the APB side resends every register with its reset
             value and a commit. Code blocks in flight finish with the values they
             took at acceptance. ``desc_ready``, ``re_ready`` and ``re_stream_ready``
             are low during the resend, and descriptors accepted after it use the
             reset values.
===========  ========================================================================

No port accepts a transfer while the logic behind it is in reset. In the first
cycle after a core reset the descriptor and RE ports are still closed, because
they open only with the complete mirror. An APB access to a configuration
register is served by the APB side, and one to a core register either ends with
``pslverr`` or waits for the reload. In the first cycle after an APB reset an APB
access waits behind the resend, and the core's ports stay open until the resend
begins. The interface document lists every such outcome.

Test
====

Every flop is a scan flop except the first stage of each synchronizer. No chain
ends on a synchronizer's first stage. Each chain stays in one clock domain, so no
lockup latch is needed.

===============  ======  ========================================================================================
Level            Chains  Notes
===============  ======  ========================================================================================
``nias_engine``  6       about 830 flops each (estimate, 5,000 flops)
``nias_prc``     10      nine on ``clk``, about 1,100 flops each at 10,000 flops, and one on ``pclk`` (estimates)
===============  ======  ========================================================================================

``scan_in`` and ``scan_out`` have NUM_ENGINES x 6 + 10 bits (58 with 8 engines).
Chain k of engine e is bit 6e + k. The top's chains follow, the ``pclk`` chain
last. The RTL ties the outputs low, and stitching after the first placement
connects them. In shift mode both clocks run at 10 ns.

Clock gates use the wrapper ``nias_clock_gate`` around the kit's integrated clock
gate, with ``scan_en`` on its test enable so that every gated flop shifts. We gate
register groups that load together and hold otherwise, such as the slices' beat
FIFO entries, the descriptor queue entries and the configuration registers and
mirror. Pipeline registers of the data path run free.

Libraries
=========

The foundry's yield-approved list withdraws, at every threshold voltage, every
cell of drive xp33 and every AOI or OAI cell with a group of three inputs (AOI31,
AOI311, AOI32, AOI321, AOI322, AOI33, AOI331, AOI332, AOI333 and the OAI cells of
the same groups). AO and OA cells, which have no output inversion, stay on the
list. A script builds the list and restricted Liberty files from the installed
libraries. Synthesis, placement, the clock tree, repair, hold fixing and ECOs use
only those, and sign-off times with them. SLVT cells are at most 32% of the cells
at every level, and LVT and RVT are free. A per-stage report from synthesis to
final route covers every level.

The equalizer's complex multiplies are the hardest paths for this list, because
multiplier trees prefer the withdrawn small drives and stacked gates. We give
each 16 x 16 multiply three stages so that it can close mostly in LVT and leave
the SLVT share for the rest.

Floorplan
=========

Partition
---------

The partition is a landscape rectangle of 1.5:1 at 53% utilization, counting
standard cells, taps and macros over the core area. Its size follows from the
estimate:

================  ===========  =======================================
Item              Area (um2)   Basis
================  ===========  =======================================
Standard cells    3,120        26,000 cells (24,000 planned plus scan
                               and repair) of about 0.12 um2, estimate
Macros            4,213        6 x 16.72 x 42.0 um
Core at 53%       13,840       (3,120 + 4,213) / 0.53
Outline at 1.5:1  144 x 96 um  estimate
================  ===========  =======================================

The first synthesis sets the real figure. The height is then rounded to a
multiple of 8.64 um, which both the 0.27 um row and the 0.064 um M6 pitch divide,
so that the mirrored row keeps its M6 shapes and reserve bands on the top's
tracks.

Signal pins sit on the long edge that faces the spine (south in the master's
frame), on M5 at 0.192 um (every fourth track):

==========================  ====  ==================================================
Group (west to east)        Pins  Ports
==========================  ====  ==================================================
RE input and job, west end  169   ``job_valid``, ``job_ready``, ``job_data[132:0]``,
                                  ``re_valid``, ``re_ready``, ``re_data[31:0]``
Clock, reset, scan, middle  15    ``clk``, ``rst_n``, ``scan_en``, ``scan_in[5:0]``,
                                  ``scan_out[5:0]``
LLR output, east end        143   ``llr_valid``, ``llr_ready``, ``llr_data[127:0]``,
                                  ``llr_info[12:0]``
Total on the spine edge     327
Other three edges           0     supply pins on M6 over the area
==========================  ====  ==================================================

The two large groups take about 32 and 27 um of the 144 um edge, which leaves
room to spread them under their units.

The six macros form one row along the opposite long edge, flush with it, in
facing pairs (one of each pair mirrored) whose pin edges share a channel. All 139
pins of a macro lie on its 42 um edge, so each channel brings 278 nets out of a
42 um slot. They leave it southward on the vertical layers M3 and M5, which offer
1/0.036 + 1/0.048 = 48.6 tracks per um, so 278 nets need 5.7 um at full use. With
about 70% of those tracks usable next to the M5 straps and the via stacks to the
M4 pins, each channel is 8 um wide. A pair then takes 2 x 16.72 + 8 = 41.4 um and
the row 3 x 41.4 um plus two gaps of about 6 um, 137 um, leaving 3.5 um at each
end. The estimate banks sit at the west end near the estimator and equalizer, the
LLR banks at the east end near the combiner and drain. M1 to M4 are blocked over
the macros. Standard cells stay out of the pin channels.

Routing stays on M1 to M6. One third of the M6 tracks is reserved for the top in
bands: in every period of 84 tracks (84 x 0.064 = 5.376 um), 28 contiguous tracks
(1.792 um) carry no partition shape, and the partition's abstract leaves them
open. A one-in-three reserve per track would leave only minimum-width wires
between reserved tracks, and an M6 wire wider than 0.032 um needs 0.072 um of
space. The other 56 tracks (3.584 um) take the M6 straps and supply pins. A
0.288 um strap with its wide-wire spacing blocks 7 tracks, so a VDD and VSS pair
leaves 42 tracks of the period for signals.

Top
---

Partitions form two rows: four and four with 8 engines, four and three with 7,
three and three with 6. The north row is placed as drawn with its pin edge
facing south, the south row is mirrored about the x axis so that its pin edge
faces north. The spine runs between the rows. Every top channel is at most 12 um
wide: the spine, the gaps between partitions in a row and the margins to the die
edge.

::

    +--------------------------------------------------------------+
    |  north pins (descriptor, APB, clock, reset, scan)            |
    |  +--------+  +--------+  ||  +--------+  +--------+          |
    |  | eng 0  |  | eng 1  |  ||  | eng 2  |  | eng 3  |          |
    |  +--pins--+  +--pins--+  ||  +--pins--+  +--pins--+          |
    W  ===== spine: ingress bus east ====> slices ==> LLR merge == E
    |  +--pins--+  +--pins--+      +--pins--+  +--pins--+          |
    |  | eng 4  |  | eng 5  |      | eng 6  |  | eng 7  |          |
    |  +--------+  +--------+      +--------+  +--------+          |
    +--------------------------------------------------------------+

=======================  ============  ===============================
Item                     Size          Basis
=======================  ============  ===============================
Spine, gaps              12 um         channel limit
Margins to the die edge  6 um
Die, 8 or 7 engines      624 x 216 um  6 + 4 x 144 + 3 x 12 + 6 by
                                       6 + 2 x 96 + 12 + 6, estimate
Die, 6 engines           468 x 216 um  estimate
Channel area, 8 engines  24,190 um2    die less 8 partitions, estimate
=======================  ============  ===============================

Top pins, with 8 engines:

========  ====  ==============================================================
Die edge  Pins  Ports
========  ====  ==============================================================
West      298   ``re_valid``, ``re_ready``, ``re_data``, ``re_tag``,
                ``re_stream_ready``
East      146   ``llr_valid``, ``llr_ready``, ``llr_data``, ``llr_tag``
North     268   descriptor (66), APB (83), ``clk`` and ``rst_n``, ``scan_en``,
                ``scan_in`` and ``scan_out`` (117)
South     0
========  ====  ==============================================================

The west and east pins are on M4 and M6, centred on the spine. At two tracks each
the ingress pins take about 20 um of the west edge and jog into the spine in the
west margin. The north pins are on M5 and M7 near the centre. They reach the
spine down the middle channel, or over the middle partition on M7 where the
column count is odd (6 engines).

The ingress beat bus runs east along the spine with a register stage every two
partition columns, and each slice sits beside its engine's west pin group. The
output merge is a chain of pipelined stages running east beside the engines'
east pin groups. The descriptor intake, segmenter, mirror and APB unit sit near
the centre, where the north pins come down.

The top's own logic is larger than first planned. The slices' beat FIFOs hold
8 x 2 x 256 = 4,096 flops, and the job records in the slices, the descriptor
queues, the merge and bus stages, the segmenter contexts, the mirror and the APB
registers add several thousand more. We expect 9,000 to 12,000 flops and 20,000
to 25,000 cells (estimate). At about 5,000 um2 this is a fifth of the channel
area but two thirds of the spine's 7,300 um2. Each slice sits in the spine beside
its engine (the two slices of a column take about a quarter of its spine area),
and the central units go into the middle gap channels. The spine's density after
the first top placement is the figure to watch.

Top signals use M1 to M7. Buses that cross a partition use its reserved M6
bands or M7. M8 and M9 carry power only.

Power
-----

Each partition has M1 rails, M5 and M6 straps, and supply pins on M6 in the open
part of each reserve period. The top adds M7 connections and M8 and M9 straps
over the whole die, fed at bump points on M9. Each macro is taken at 3 mW.

The static drop limit of 3% per rail is shared between the levels, because their
drops add: 1.0% inside a partition from its supply pins, and 2.0% at the top from
the bumps to the partition pins and the spine's rails.

We plan bumps on a 40 um grid, VDD and VSS in a checkerboard, so each rail has a
bump for every 3,200 um2. The reason is the top's 2.0% share at this power
density. With 48 macros at 3 mW and the logic, the die draws about 220 mW, about
1.6 W/mm2 (estimate), so each bump carries about 7 to 8 mA. A standard 150 um
C4 array would give the die only a few bumps per rail, each feeding some
45,000 um2 through the thin M9, and the drop along M8 and M9 grows with the area
that each bump feeds. The IR check of sign-off, with the bumps as the supply
sources, confirms the figure.

Clocking
--------

``clk`` enters at the north edge near the centre, runs down the middle channel to
the spine (over the middle partition on M7 with 6 engines) and is distributed
along the spine by a balanced trunk to each
partition's clock pin and to the top's own sinks. The top's sinks are balanced to
the partitions' internal insertion delay as their timing model gives it, so that
paths between the spine and an engine see little skew. Inside a partition the
macros' clock pins join the register tree. ``pclk`` has a small tree of its own in
the APB unit near the centre.

Estimates
=========

===============  =================================  ==========  ===============
Level            Cells                              Macros      Area
===============  =================================  ==========  ===============
``nias_engine``  24,000 planned, about 5,000 flops  6           13,840 um2 core
                 with the written flags
``nias_prc``     14,000 planned for its own logic,  8           134,800 um2 die
                 20,000 to 25,000 expected          partitions
All, 8 engines   206,000 planned                    48
===============  =================================  ==========  ===============

Every figure in this table is an estimate. The size is counted as placed standard
cells without taps, fill or decap, each partition copy counted. At the first
synthesis we count the cells, project the placed count with the growth measured
at placement, and set ``NUM_ENGINES`` within 6 to 8 to come nearest 206,000. If
the count is still off with that setting, the planned size is corrected. Nothing
is added or cut to reach it.
