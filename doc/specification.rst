=======================
Nias-PRC specification
=======================

Nias-PRC is the PUSCH repetition type B segmenter-combiner of the base-station
baseband. It takes the resource elements (REs) of each user's transmission,
splits the nominal repetitions into actual ones, and combines the soft bits of
every actual repetition into one circular buffer per code block, which it hands
to the LDPC decoder. The chip carries two such blocks.

The design has two levels. The top, ``nias_prc``, holds the shared logic in a
spine between two rows of engines: descriptor intake and queues, the
configuration mirror, the RE ingress with its per-stream credits, the
segmenter, the beat bus, the LLR merge chain and the APB registers. Each engine,
``nias_engine``, is a hardened partition placed ``NUM_ENGINES`` times from one
master with no parameter override. ``NUM_ENGINES`` is 6 by default, and 6 to 8
are allowed. An engine takes its stream's beats and job fields at its input
pins into its own slice, then estimates the channel, equalizes, demaps,
descrambles, de-interleaves and combines, and drains its soft buffer.

Ports, formats, registers and the outcomes seen at the ports are given in the
Nias-PRC interface document. This document gives the inside of the design and
the arithmetic from which the reference model and the testbench are checked.

Data flow
=========

Stream ``s`` is a fixed path through the design: its descriptors, its REs,
engine ``s`` and its LLR output. Streams meet only in the shared units of the
spine, which are built for one beat per cycle.

#. The scheduler writes a descriptor for stream ``s``. The descriptor intake
   checks it, samples the stream's scrambling seed, the noise floor, the LLR
   shift and the active pattern bank, computes k0 for RV 1 to 3 and the plans
   of the first four symbols, gives it the stream's next sequence number and
   puts it in the stream's queue.
#. The RE source sends every symbol of the descriptor's nominal repetitions as
   beats of eight REs, the first beat marked with the start flag. The ingress
   takes a beat of stream ``s`` only against the stream's beat and job credits.
   The start beat takes the stream's next descriptor from its queue.
#. The segmenter classifies each beat as DMRS, data or discard and derives the
   job fields of the beat. Discarded beats are accepted at the full beat rate
   and go no further.
#. The beat bus carries the beat, its job fields and, on a start beat, the
   descriptor's code block fields east along the spine to engine ``s``.
#. The engine's slice holds the beat in its beat FIFO, builds the job record
   from the job and code block fields, and serializes the beat to one RE per
   cycle behind its record. It returns a beat credit for every beat it pops and
   a job credit for every record the front end takes.
#. The engine turns each actual repetition into LLRs and adds them into the
   soft buffer of the code block. At the end record it hands the buffer to its
   drain.
#. The drain sends the code block as beats of 16 LLRs into the merge chain,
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
one beat per cycle. It derives the following job records, which the engine's
slice assembles from the job and code block fields:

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

The descriptor intake computes fs and the k0 of RV 1 to 3 once per descriptor
(k0 of RV 0 is 0). The slice picks the k0 of each ``JOB_REP`` by the RV of its
piece.

Job record
----------

The slice hands the front end one record of type ``job_t`` per job, 133 bits
(``JOB_W``). Fields from the most significant bit:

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
Descriptor intake  Input register (``desc_ready`` is a flop), configuration sampling, range
                   check, sequence number, an iterative divider for k0 of RV 1 to 3 and the
                   plans of symbols 0 to 3. One descriptor at a time, 9 cycles from its
                   handshake to its queue.
Descriptor queues  Per stream, 2 waiting descriptors (``DESC_QUEUE_DEPTH``) in clock-gated
                   slots with read and write pointers. A start beat moves only the read
                   pointer.
Mirror             ``nias_cfg_core``: mirror of the APB registers, two pattern banks with
                   use counters, event counters and error flags, core side of the crossing.
Ingress            Input FIFO of two beats with ``re_ready`` as a flop, per-stream beat and
                   job credits, and the credit flags ``re_stream_ready``.
Segmenter          Per-stream context, tag compare and classification, job fields, a
                   symbol planner that runs two symbols ahead. One stage with the context
                   of a stream forwarded when it has beats in consecutive cycles, then the
                   output register that starts the beat bus.
Beat bus           Beat, beat class, job fields and code block fields with a one-hot engine
                   valid, east along the spine, with a register stage every two partition
                   columns. Credit pulses return west through the same stages.
LLR merge chain    A stage per partition column, running east to the output register, and
                   the round-robin arbiter. Whole code blocks, handoff of at most two cycles.
APB registers      ``nias_apb_regs`` on ``pclk``: the registers, the APB side of the
                   crossing and the resend.
Reset stages       ``nias_sync2`` for each reset in its own domain, then a register stage per
                   partition column to each engine's ``rst_n``.
=================  =====================================================================================

Descriptor timing
-----------------

A descriptor accepted in cycle c (the cycle whose closing edge sees
``desc_valid`` and ``desc_ready`` high) is sampled in c+1, its k0 divider runs
from c+2 and gives k0 in c+8, and its four symbol plans are ready in c+9. It is
pushed into its stream's queue in c+9 and is at the head from c+10, provided the
queue has room. ``desc_ready`` opens again in c+10 at the earliest.

A start beat accepted in cycle b (edge with ``re_valid`` and ``re_ready`` high)
reaches the segmenter's stage in b+2 at the earliest, where it looks for the
head of its stream's queue. The start beat of a descriptor accepted in cycle c
must therefore be accepted in c+8 or later. At exactly c+8 the rule holds with
no cycle to spare. A start beat accepted earlier may find no descriptor and is
then an orphan. The same margin holds when the descriptor waited in the intake
for room in its queue, because its stream's earlier start beats free that room
and reach the segmenter at least one cycle each ahead of its own.

Credits
-------

The ingress keeps, per stream, the free entries of the engine's beat FIFO
(``BEAT_FIFO_DEPTH`` = 3) and of its job FIFO (``JOB_FIFO_DEPTH`` = 4). A beat
issued to the segmenter takes one beat credit and one job credit, or two job
credits when it is a start beat (an abort and a ``JOB_REP``). A beat whose tag
stream is at or above ``NUM_ENGINES`` needs no credit. The segmenter gives back
what the beat did not use once it has classified it, and the engine returns a beat
credit for each beat that leaves its FIFO and a job credit for each record that
its front end takes.

``re_stream_ready[s]`` is registered high when stream s has at least one free
beat and two free job credits after the beats already waiting in the input FIFO,
or two and four when a beat of the stream arrives in that cycle. A source that
offers a stream only while its flag is high therefore never blocks the shared
ingress. A source that ignores the flags may block the ingress behind a stream
whose FIFO is full (head-of-line), which is legal but slow. Without the flags,
one stream with small code blocks (which stall its engine) would stop every
stream.

A beat credit goes round a loop of 10 to 12 cycles (issue, segmenter, output
register, bus stage, slice, pop, credit flop, return stage, credit count), and
the workload source offers each stream one beat in eight cycles, so the FIFO
needs three beat entries to keep its engine at full rate. Two fell short of it.

LLR arbitration
---------------

An engine requests the output chain when its drain holds a finished code block,
and a grant covers that whole code block. The arbiter grants round robin: the
next grant goes to the first requesting engine after the engine granted last,
counting from west to east and wrapping to the westmost. An engine whose granted
block has not passed its merge stage yet is not a candidate.

* With no block outstanding, the next requester is granted at once.
* With one block outstanding, a second grant is given only when it wraps the
  round, that is, when no requester lies after the engine granted last and the
  first requester lies in a column west of it. Its beats queue at its own merge
  stage behind the outstanding block, so the handoff between the two blocks
  stays at two cycles or less although the chain runs east.
* A third block is never granted. A grant eastward waits until no block is
  outstanding.

Each merge stage counts the blocks granted to engines west of it and lets a
local block start only when they have all passed, so blocks leave in the order
of their grants and never mix. The drain budget under Throughput budget rests on
the two-cycle handoff. ``nias_llr_arbiter`` asserts that at most two blocks are
granted at a time and that the second lies in a column west of the first.

Configuration crossing
----------------------

The APB registers live on ``pclk``, the mirror on ``clk``. They talk through one
four-phase request and acknowledge handshake with held data, each level through
``nias_sync2``. The APB side sends the write flag, address and data, and the core
returns read data and an error bit.

* Neither side raises its request or acknowledge while its synchronized copy of
  the other side's signal says the previous phase is unfinished. This also holds
  right after a core reset, so a short core reset is never mistaken for a
  completion. An APB reset can drop the request while the core still answers
  it, so the APB side raises a request only after its synchronized acknowledge
  has been low for two ``pclk`` cycles, and a launch waits while it is high.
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
  the reload request through another. An access that waits for the crossing
  ends at once when either shows: a core register with ``pslverr``, a
  configuration write without. The crossing transfer it started finishes in
  the background. An access that finds the reload request already up when it
  starts waits behind the resend instead.
* While the core is in reset it answers a new request at once with the error
  bit set and executes nothing.

Pattern banks
-------------

The core holds a pending copy of the pattern (period and 16 rows of 14 bits) and
two banks. A descriptor samples the active bank's index at acceptance and keeps
that bank to its end. Per bank, a use counter counts the accepted descriptors
(in the input register, queued or in the segmenter) that hold it. A descriptor is
done with its bank when its last beat has been classified, when it is aborted,
or when a core reset drops it (the reset clears the counters). A descriptor is
done with its bank within 16 ``clk`` cycles of its last beat. A malformed
descriptor holds no pattern bank.

A commit copies the pending copy into the inactive bank once that bank's counter
is zero, then makes it active. Until then ``CORE_STATUS[1]`` shows the commit
waiting. Descriptors accepted after the switch use the new bank. Two copies
alone cannot keep a pattern for the code blocks in flight while a third pattern
is committed, which is why the commit waits for the bank's users. A core reset
makes both banks all valid with period 1 and bank 0 active. The reload then
commits the pending copy, which makes bank 1 active.


Engine
======

The engine has three parts: the slice at its input pins, a front end that takes
one RE per cycle, and a back end that combines and drains. Every input goes to a
flop after at most a little logic and every output comes from a flop, so each
side of the partition boundary has half a period. The engine registers its
``rst_n`` twice more inside, once at the root and once per unit.

Partition boundary
------------------

The slice's input side is the partition boundary. Three groups of fields come
in, each with its own valid, and two credit pulses go out. The beat data go
straight into their FIFO entry behind a clock gate, so they too meet a flop at
the pin.

=================  ===  =====  ==================================================
Port               Dir  Width  Content
=================  ===  =====  ==================================================
``beat_valid``     in   1      the beat takes a beat FIFO entry
``beat_info``      in   2      beat class, below
``beat_data``      in   256    the eight REs, lanes as on ``re_data``
``job_valid``      in   1      the beat carries job events
``job_info``       in   10     job events of the beat, below
``block_valid``    in   1      a descriptor starts, ``block_data`` is its fields
``block_data``     in   158    code block fields, below
``beat_credit``    out  1      one beat left the beat FIFO
``job_credit``     out  1      the front end took one job record
``llr_valid``      out  1      drain output
``llr_ready``      in   1
``llr_data``       out  128    16 LLRs, as on the top's ``llr_data``
``llr_info``       out  13     [0] first beat, [1] last beat, [12:2] seq
``scan_en``        in   1
``scan_in``        in   6
``scan_out``       out  6
=================  ===  =====  ==================================================

The valids of one beat arrive in the same cycle. An abort always comes with a
beat entry, so that the slice pads the piece in order. A ``JOB_END`` may come
without one when the descriptor's last symbol is discarded. The code block
fields come with every start beat that finds a descriptor, a malformed one
included, so the slice always holds the fields of its current descriptor.

After three rising ``clk`` edges with ``rst_n`` low, ``llr_data`` and
``llr_info`` are zero, and they stay zero until ``llr_valid`` next rises.

``beat_info`` (``beat_info_t``):

====  =====  ===================================================================
Bit   Field  Meaning
====  =====  ===================================================================
1     res    the beat carries REs of a kept piece (else it only carries an abort)
0     half   only lanes 0 to 3 carry REs (last beat of a symbol with P odd)
====  =====  ===================================================================

``job_info`` (``job_info_t``):

=====  ============  ==========================================================
Bits   Field         Meaning
=====  ============  ==========================================================
9      abort_block   close the code block in progress (``JOB_ABORT``)
8      rep           a kept piece starts with this beat (``JOB_REP``)
7      finish        the code block is complete (``JOB_END``)
6      first         first kept piece of the code block
5:4    piece         piece number m mod 4, which selects the RV
3:0    data_symbols  piece length minus the DMRS symbol
=====  ============  ==========================================================

``block_data`` (``block_t``):

=======  ==============  ==================================================
Bits     Field           Meaning
=======  ==============  ==================================================
157:152  prb             P
151:143  res_per_symbol  12 P
142:141  modulation      0 QPSK, 1 16QAM, 2 64QAM
140:129  ncb             Ncb
128:117  filler_start    fs
116:107  filler_count    F
106:71   k0              k0 of RV 3 in 106:95, RV 2 in 94:83, RV 1 in 82:71
70:63    rv_seq          the descriptor's RV sequence
62:32    c_init          scrambling seed sampled at acceptance
31:16    noise_floor     sampled at acceptance
15:11    llr_shift       sampled at acceptance
10:0     seq             sequence number
=======  ==============  ==================================================

The slice forms ``data_res`` of each record as ``data_symbols`` times 12 P, and
its ``k0`` as entry ``rv_seq[2 piece + 1 : 2 piece]`` of (0, k0 of RV 1 to 3).
An abort that arrives together with a new descriptor's fields carries the
sequence number of the descriptor it closes.


Slice
-----

===============  ==================================================================
Unit             Work and pipeline
===============  ==================================================================
Input registers  Beat class, job fields and valids, one cycle. The beat data go
                 straight into the FIFO entry named by the write pointer, and the
                 code block fields into their register, each behind a clock gate.
Beat FIFO        ``BEAT_FIFO_DEPTH`` = 3 entries of 256 bits, one-hot read pointer,
                 with the beat's class, abort and REP flags and the RE count of its
                 piece beside each entry.
Serializer       One RE per cycle to the front end, lanes 0 to 7 (0 to 3 on a half
                 beat), the lane selected by registered one-hot selects. On an
                 abort it first pads the piece in progress with zero REs to its
                 full length of 12 P (1 + data_symbols).
Job FIFO         ``JOB_FIFO_DEPTH`` = 4 records of ``job_t``, built from the job and
                 code block fields. An abort record goes ahead of a record that
                 arrives with it.
Credits          ``beat_credit`` for each popped beat, ``job_credit`` for each
                 record taken by the front end, both from flops.
===============  ==================================================================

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
The back end has ``BE_FIFO_DEPTH`` = 28 entries of one RE's six LLRs and returns
a credit for each entry it pops. A credit goes round a loop of about 25 cycles
(admission, the front end's pipeline, the push, the pop, the credit flop and the
front end's count), so 28 entries keep one RE per cycle with three to spare: in
the top testbench 24 entries hold the source back in test=workload and
test=full_rate, and 25 do not.

The descrambler must have its sequence ready on the first data RE, which may come
12 cycles after the piece starts. The state of x2 at n = 1600 is a linear function
of c_init over GF(2), so the engine forms it with a fixed XOR network instead of
stepping 1,600 times. The state of x1 at n = 1600 is a constant.

The front end passes to the back end the job records with a valid and ready
handshake, and one RE's LLRs on ``fe_llr[47:0]`` (LLR i in bits 8i+7:8i, lanes
from Qm up zero) with a valid and no ready. The back end returns ``be_credit``
pulses. The two paths keep strict stream order. A record leaves the front end
only when every LLR of the previous piece has left it, so the back end sees a
``JOB_REP`` before the first LLR of its piece and a ``JOB_END`` or ``JOB_ABORT``
after the last LLR of the code block. While a record waits for the pipeline to
empty, the next piece's DMRS symbol is already taken in, so the wait costs no
cycle as long as that symbol (12 P REs) outlasts the pipeline.

Latencies of the front end, from an RE in its input register:

=========================================  =====================
Path                                       Cycles
=========================================  =====================
Data RE to its LLRs on ``fe_llr``          about 18
Last DMRS RE to a valid noise weight       10 to 12
Data RE to its weight multiply             at least the above
=========================================  =====================

The weight latency sets the depth of the data path in front of the weight
multiply (a delay line in the equalizer), so the first data RE of a piece never
waits for its weight, and these figures move together when the estimator is
re-pipelined. The first data RE of a piece can follow its last DMRS RE in the
next cycle.

Back end
--------

===============  ==================================================================
Unit             Work and pipeline
===============  ==================================================================
De-interleaver   LLR i of each RE goes to bit stream i. Streams that start at one
                 position of a small buffer are merged (see Stream merge).
Stream aligners  Six, one per bit stream. Each advances its own circular position,
                 skips the filler, wraps at Ncb and packs LLRs into words of eight,
                 lanes it does not reach at 0, with one output slot per bank.
Combiner         Issue per bank in age order within each row (an age matrix and
                 a hold queue of two entries per bank), up to two words of one
                 row per issue, read at t, macro data at t+1, add at t+2, write
                 at t+3, forwarding from every in-flight write, a write skipped
                 when the next word of its row follows one stage behind.
Soft buffer      Four macros, two buffers of 4,096 LLRs in ping-pong, 500 written
                 flags per buffer, banks swapped past the filler where it helps.
Drain            Reads words 2j and 2j+1 of the finished buffer in one cycle, sends
                 zeros for a word whose flag is clear; a beat that waits for
                 ``llr_ready`` stays on the macro outputs, and the buffer is
                 freed once its last beat has left them.
===============  ==================================================================

A code block takes a free buffer at its first ``JOB_REP`` and clears the buffer's
written flags in that cycle. If no buffer is free it waits, and the front end
stalls through the credits. ``JOB_END`` hands the buffer to the drain with the
sequence number. ``JOB_ABORT`` frees the buffer without output. The back end
acts on a ``JOB_END``, a ``JOB_ABORT`` or a first ``JOB_REP`` that finds a code
block open only once the stream register, every aligner slot (a second word's
included), both hold queues and every bank stage up to the write are empty,
so the block's last write lands before its buffer goes to the drain or is
freed. An assertion checks that no bank reaches its macros without an active
buffer. The drain takes each word's written flag with its read, and frees the
buffer only once its last beat has moved from the macro outputs into the
output register, so a block that takes the buffer next never overwrites a
beat that waits for ``llr_ready``.

A word that an aligner emits at data RE j stands in its bank's slot from the
next cycle, when the combiner can already issue it or move it into the bank's
hold queue. A slot whose word the combiner picks in a cycle takes the
aligner's next word of that bank in the same cycle. A slot whose word goes as
the second word of an issue keeps it until the word's add, two cycles later:
it leaves the candidates in the cycle after the issue and takes a new word
from the cycle of the add on.

Each aligner emits its open word when the next position leaves the word, when
the next position's lane is already taken (a wrap inside one word), or when the
piece ends. A word carries an 8-bit row and eight LLRs, 0 in every lane that the
piece did not reach in it, since adding 0 leaves a lane as it was. It goes into
the aligner's slot for its bank (see Bank swap). When an aligner must emit into
a slot that is still full, all six aligners wait for that cycle. This is the
only stall of the back end.

Stream merge
------------

Stream i starts at rank (rank(k0) + i nd) mod Nnf, so streams t apart start at
one position exactly when t nd is a multiple of Nnf, and then meet one position
at every data RE of the piece. Their words then reach one bank in the same
cycle, all in one row. The period T is the smallest such t up to 5, or none.
Streams that start together are merged on a buffer of up to 64 positions
outside the filler, or where a run end leaves a stream's slot under five data
REs to empty in (the rule is stated once under Combine). There the bank could
not clear the words before the streams need their slots again. The lowest
stream of each set (i below T) takes the sum of its members' LLRs of each data
RE (i, i + T, ...), saturated to -127 to 127, and the other streams' aligners
stay idle for the piece. The segmenter and the front end see no difference.

Bank swap
---------

Word w of the buffer sits in bank w[0] at row w[8:1], except that past the
filler (positions from 8 Zc on) the two banks of a row may swap. A bit stream
walks the words of both runs in a circle, spending one data RE in each position,
and its slot of a bank takes the next word of that bank only once the last one
has left. With an even count of words in the two runs, the swap is chosen so
that the banks alternate all round. With an odd count, one pair of neighbours
must share a bank, either at the filler or at the wrap from Ncb - 1 to 0. The
emptying time of a slot there is the number of data REs between the two words'
emits: the length of the second word where neighbours share a bank, and the
lengths of the two words after it where they alternate. With r0f and r0l the
data REs a stream spends in the first and last word of the run before the
filler and r1f and r1l those of the run after it, sharing at the wrap gives
min(r0f, r0l + r1f) and sharing at the filler min(r1f, r1l + r0f). The swap
shares at the filler only where that figure is the larger, so a tie shares at
the wrap, and the smaller where alternating all round, min(r0l + r1f, r1l +
r0f), is the emptying time of an even count. Without filler (F = 0) the banks
do not swap. Without the first run (fs = 0) every word lies past the filler,
the swap alternates the banks from word Zc on, and the wrap returns to 8 Zc
with the swap still on.

A word w past the filler (w >= Zc) takes bank w[0] xor swap. A row never holds
two words of one bank. Where the filler takes whole words, the words before and
after it lie in different rows. Where it takes under eight positions and Zc is
odd, word Zc - 1 holds both the end of the first run and the filler and shares
a row with word Zc, but then r0f is 8, sharing at the filler gives r1f, which
is never larger than min(8, r0l + r1f), and the banks alternate there. The
drain takes the two words of row r from swapped banks when the swap is on and
2r + 1 >= Zc.

Combine loop
------------

A word issued in cycle t is read in t, its data return in t+1, the add is in
t+2 and the write in t+3. Every issue reserves the bank's write slot three
cycles on, with or without a read, so a single-port bank never sees a read and
a write in one cycle. A word read at t is written back at t+3, or at t+4 when
its write is skipped (below), against a limit of five cycles. This is the
write-back window. A bank takes one issue per cycle. On a write cycle the picked
word joins the bank's hold queue of two entries, so that its slot frees early.
Held words issue in the order they joined, and a picked word issues directly
only while the queue is empty.

Each bank picks one word per cycle from its six slots:

* a stream that emits a word of the bank in this cycle while its slot of the
  bank is full would stall every stream, so its slot is picked first, provided
  its word is the oldest waiting word of its row (among several such slots, the
  one with the oldest word), and it joins the queue behind any held word of its
  row;
* otherwise the oldest waiting word is picked whose row is not the head's row
  of the hold queue, since the words of that row wait to go with it. A word of
  the second entry's row may join the queue behind it.

A pick needs room: a free queue entry, or the head of the queue issuing in that
cycle.

A word that waits as a second word (from its issue to its add) is not a
waiting word for these rules.

An issue (the head of the queue, or else the picked word) takes with it the
oldest other waiting word of its row, if there is one, as its second word. The
picked word of that cycle is never the second word, and a held word takes none
while a word of its row waits in the queue behind it or is picked in that
cycle, because that word is older. The add stage adds the first word to the old
value and the second word to that sum, so one read and one write serve both.

A word whose row is in the bank's read or add stage takes its old value from
the write or post-write stage, so it needs no read. A word whose row is in the
write stage needs none either when it is the head of the hold queue: the
macro would return the word that is being written over, so the read stage takes
the old value from the post-write stage one cycle later. A picked word whose row
is in the write stage joins the queue instead of issuing at once. The bank
issues a word that needs no read on a write cycle too, and the port then
carries only the write. Its own write still follows three cycles after the
issue.

A word whose old value came from the macro (not forwarded) skips its write
when the next word of its row is in the read stage as it adds. That word takes
the sum forwarded from the write stage and writes it one cycle later, four
cycles after the first word's read. A forwarded word never skips, so the
window never exceeds four cycles. A skipped write frees the port for a read.

Two streams, or one stream after a wrap, can hit the same word inside that
window. The combiner compares each issued word with every write in flight and
takes the youngest matching one as its old value, because each write carries
the whole merged word. The written flag is set at issue, so a
second access in the window never takes the macro's stale data. The first add of
a code block into a word takes 0 as the old value of all eight lanes and writes
the whole word, so lanes that no word reached read 0 later.

Saturating addition is not associative, and positions repeat within a piece
when E exceeds Nnf, so the order of adds into one position is part of the
design's behaviour. The combiner applies words in this order:

* every word of a piece before any word of the next piece,
* within a piece, by the data RE index j of the word's last LLR, then by
  stream index. The aligner emits a word with its last LLR, at the data RE
  after which the next position leaves the word or finds its lane taken, and
  the words still open at the end of the piece have j = nd - 1.

Where streams merge (see Stream merge), the saturated sum of the merged LLRs of
one data RE is one add, and the words are those of the lowest stream of the
set, ordered by its index.

The combiner keeps this order within each row: a word is picked, held or taken
as a second word only when it is the oldest waiting word of its row, held words
issue in the order they were picked, and a second word is younger than the word
it goes with and adds after it. Words of
different addresses never interact, so the order between rows and between banks
does not matter. The order depends only on the job records, not on stalls.

The reference model merges streams and packs each bit stream into words as the
aligners do, and applies the words of a piece in this order. The order matters only where one
position takes adds of opposite sign that saturate. Most test cases avoid such
positions, so their results hold for any order. test=segment carries four code
blocks on streams 4 and 5 (Zc = 10, Ncb - F of 83 or 84, nd = 168 in the first
piece) in which every bit stream of a piece meets the same word at nearly the
same data RE, so one bank reads a word again while its earlier writes are in
flight, and noise on the data REs alone makes the repetitions saturate with
opposite signs. The generator
requires each of these blocks to give other values under the rate-matched bit
order and under the stream order reversed, so a combiner that breaks either
part of the rule fails the run. test=small_buffer carries six such blocks on
small buffers, where the slots hold several words of one row and the bank's
pick rules decide their order. Two of them (Nnf 6, nd a multiple of it) merge
every stream, and the generator requires them to give other values with the
streams kept apart too, so a combiner that does not merge fails.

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

Where streams merge (see Stream merge), the LLRs of one data RE that meet one
position are first summed exactly and saturated, L = sat(L(i) + L(i+T) + ...),
and that L is one add. The rule is decided per piece from Zc, Ncb, F and nd:

* the period T is the smallest t from 1 to 5 with t nd a multiple of Nnf, and
  without one no stream merges;
* streams merge when Nnf <= 64, or when F > 0, fs > 0 and the emptying time of
  the section Bank swap is under 5, with r0f = min(8, fs), r0l = ((fs - 1) mod
  8) + 1, r1f = min(8, Ncb - 8 Zc) and r1l = ((Ncb - 8 Zc - 1) mod 8) + 1.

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
chip enable is low. The drain relies on that hold for a beat that waits. The
installed behavioural model ORs a write into the old word, which would corrupt
every combine.

===================  ======  ============================================================
Memory (per engine)  Macros  Words and content
===================  ======  ============================================================
Soft buffer 0        2       Banks 0 and 1. Word address bit 0 selects the bank, bits
                             8:1 the row; past the filler the banks of a row may swap
                             (see Bank swap). A word holds 8 LLRs, position 8w+n in bits
                             8n+7:8n. At most 250 rows used (Ncb up to 4,000).
Soft buffer 1        2       Banks 2 and 3, organized as buffer 0.
Estimate banks       2       Ping-pong. Word w (up to 240 used) holds h[2w] in bits
                             31:0 and h[2w+1] in bits 63:32, I in the upper half of each.
Written flags        flops   500 per buffer (250 rows), cleared in one cycle.
===================  ======  ============================================================

A soft buffer holds 4,096 LLRs. With base graph 2 and Zc up to 80 the circular
buffer holds at most 50 x 80 = 4,000 LLRs, so one code block fits a buffer.


Throughput budget
=================

A code block spans N REs when it has N data REs in one actual repetition
(E = N Qm). Each engine must take one RE per cycle, without bubbles between
repetitions, when a code block spans 2,048 REs or more.

* Ingress. Six engines at one RE per cycle need 6 REs per cycle, which is 6
  beats in 8 on a bus that carries one beat per cycle (7 in 8 with 7 engines,
  every cycle with 8).
* Slice. A beat feeds its engine for 8 cycles, and a beat credit returns within
  10 to 12 cycles, so three FIFO entries keep the engine fed (see Credits).
* Front end. One RE per cycle. Between pieces the estimate banks swap and the
  job queue holds the next record, so a piece starts in the cycle after the
  previous one ends.
* Combine. A single word costs a read and a write, so a bank takes one word in
  two cycles over time from words of different rows. Two words of one row cost
  no more than one when they go in one issue, a word whose row is in the read,
  add or write stage needs no read, and a skipped write frees the port too. A
  bit stream walks two runs of the circular buffer, 0 to fs - 1 and 8 Zc to
  Ncb - 1, and both start on a word boundary because fs + F = 8 Zc. Within a
  run a stream completes a word every 8 REs and its words alternate banks, so
  at 64QAM the six streams send each bank 0.375 words per cycle. The last word
  of a run is partial, and with the bank swap a stream's slot has the emptying
  time of the section Bank swap, at least two data REs, at a run end.
* Combine bursts. When the streams' start offsets agree modulo 16 positions,
  they complete words of one bank in the same cycles, and when nd is a multiple
  of Nnf the six streams sit at one position and send six words of one row in
  one cycle. A word that waits for its bank holds back only the stream's next
  word of that bank, and the slot of a stream that needs its slot again is
  picked first. Six words of different rows that reach an idle bank together
  leave their slots within 7 cycles: three issue in the first three cycles, two
  join the hold queue during the writes, and the sixth leaves when the queue's
  head issues after the third write. Six words of
  one row leave in three issues of two words, and where that is too slow
  (buffers of up to 64 positions, emptying times under five) the streams merge.
* Small buffers. With streams merged, a buffer of one word takes at most one
  word per cycle from the streams that remain, which wrap at different data REs,
  and every issue after the first takes its old value forwarded. A buffer of one
  word per run keeps one row in each bank, with the bank swap, at most one word
  per cycle each.
* The back end never stalls on a code block that spans 2,048 REs or more when
  Nnf is at least 128 and each run is empty or at least 32 positions long,
  except on the last data RE of a piece. There every stream closes its word at
  once and the back end can wait a cycle, which holds no RE back, because the
  next piece's data follow its DMRS symbol. Below that bound it is stall-free on
  every buffer of one to six positions and on the back end testbench's directed
  small buffers and short runs, but not on every geometry, so the rule at the
  head of this section is not met. Where a run end leaves a stream's slot two to
  five data REs to empty in, and the bank meanwhile serves cold rows of other
  streams whose offsets agree modulo 16, a stream can still find its slot full,
  and so can a buffer of ten positions in three words (six directed code
  blocks of the testbench on five geometries, among them Zc 80, Ncb 642, F 503
  and Zc 18, Ncb 145, F 135). It stands open in signoff/pending (see Known weaknesses).
* ``make throughput`` runs the back end's testbench in the simulator and judges
  every code block whose pieces each span 2,048 REs or more: none may hold the
  source back. The testbench also checks the bound above (no stall inside it)
  and the combined contents of every code block.
* Drain. A code block ends at most 200 cycles after the handshake of its last
  beat. 4,096 LLRs at 16 per cycle take 256 cycles. The merge grants one code
  block at a time with a handoff of at most two cycles, so with six engines a
  finished buffer is free at most 6 x 258 = 1,548 cycles after its code block
  ends (2,064 with eight).
* A code block that spans 2,048 REs needs at least 14 PRBs (at most 13 data
  symbols), so a repetition lasts at least 2,048 + 168 = 2,216 cycles with its
  DMRS symbol. The other buffer is free before the engine needs it. Smaller code
  blocks may stall their engine, which is allowed, and the credits keep that
  stall inside the stream.

The testbench run test=workload measures this. In its window the source offers
one beat per engine every eight cycles, rotating over the streams and only while
each stream's credit flag is high, at 64QAM with every code block spanning at
least 2,048 REs, and ``llr_ready`` stays high. It prints ``FIGURE
ingress_stall_cycles`` (cycles with ``re_valid`` high and ``re_ready`` low) and
``FIGURE ingress_beats``. The goals are 0 stalls and at least 8,192 beats. The
run test=threshold repeats it near the limit (16 PRBs with 11 data symbols, and
19 PRBs with 9).

The case full_rate, which follows threshold in its run, offers some streams
one beat in eight cycles and the others whenever their flag is high, with
geometries whose streams meet one bank at once (among them P 40, Zc 80, Ncb
3,777, F 65 at 64QAM, and P 40, Zc 52, Ncb 857, F 177 at 16QAM). A stream paced
at one beat in eight must find its flag high at every slot. A stream offered
whenever its flag is high takes its beats from the eighth on at one full beat
per 8 cycles, so from the eighth beat's handshake to its last one it spends at
most 8 cycles per full beat between them, plus 5 cycles for beats of other
streams on the bus.

The case small_buffer, which follows pattern_commit in its run, offers every
stream one beat in eight cycles, two identical code blocks each at 64QAM, on
six small buffers or short runs (Nnf 198 with a run of one position, 29, 212
with a run of 19, 37, 73 with a run of one position, and 50). Streams 2 and 5
then take two more with Nnf 6, and stream 2 two at P 23 with runs of one
position that meet one bank (Zc 6, Ncb 145, F 15 and Zc 8, Ncb 161, F 31).
These last blocks carry noise alone on their data REs, so their values depend
on the order of adds. Stream 3 then takes two code blocks with Nnf 1 (Zc 2, Ncb
17, F 16) and two with Nnf 5 (Zc 18, Ncb 147, F 142, RV 3). Stream 0 takes two
of P 18 with 10 data symbols on Zc 3, Ncb 42, F 23 (Nnf 19, RV 2), where the
banks keep up only while most words issue in the cycle they are picked, and one
of P 17 with 11 data symbols on Zc 16, Ncb 170, F 127 (RV 2), which keeps up only
while a held word takes the next word of its row with it, and one of P 32 with
7 data symbols on Zc 2, Ncb 21, F 16 (Nnf 5 in one word, RV 1), where a bank that
holds none of the buffer's words still serves the other. Stream 4 takes one on
a buffer without a first run (Zc 5, Ncb 120, F 40), whose banks swap and whose
streams wrap past the filler. Every stream must find its flag high at every
slot.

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
The core reset reaches each engine's ``rst_n`` through one register stage per
partition column along the spine. The engine treats its ``rst_n`` as
synchronous. A ``rst_n`` pulse that covers a full period of ``clk`` is always
seen, and a shorter one is either a full reset or none.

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

No port accepts a transfer while the logic behind it is in reset. The core
reset reaches the port registers through the synchronizer, the stretch
register and the spine stages, so a port can still transfer at up to the
eighth rising ``clk`` edge after ``rst_n`` falls (the ninth with seven or eight
engines) and is low from the next one. We therefore require ``rst_n`` to stay
low for at least 8 ``clk`` cycles (9 with seven or eight engines), so that
every port is closed before it rises. The ports are not closed straight
from the pin, because that would put the asynchronous reset into the output
paths of ``re_ready``, ``desc_ready`` and ``llr_valid``, which have budgets.
``presetn`` needs one ``pclk`` period plus the flops' setup and hold time, so
that the pulse covers a rising ``pclk`` edge with that margin. A shorter pulse
can reset part of the APB side alone.
The APB slave takes the pin and its synchronized copy together as its reset,
and ``pready`` is the ready register gated by that reset. So ``pready`` is low
from the fall at any phase against ``pclk``, no access starts or completes
while the pin is low, and the synchronizer holds the slave in reset for two
``pclk`` edges after the pin rises, after which an access waits behind the
resend. Only the APB slave takes the pin this way, and its outputs have the
APB budget of 4.5 ns. In the first
cycle after a core reset the descriptor and RE ports are still closed, because
they open only with the complete mirror. The APB side sees ``rst_n`` through two
``pclk`` flops, so after a core reset of at least two ``pclk`` periods it still
sees the core in reset at the first two ``pclk`` edges after ``rst_n`` rises. An
access that starts then is served at once: a configuration register by the APB
side, a core register with ``pslverr``. An access that starts later finds the
reload request and waits behind the resend, then completes normally. In the
first cycle after an APB reset an APB access waits behind the resend, and the
core's ports stay open until the resend begins. The interface document lists
every such outcome.

Test
====

Every flop is a scan flop except the first stage of each synchronizer. No chain
ends on a synchronizer's first stage. Each chain stays in one clock domain, so no
lockup latch is needed.

===============  ======  ========================================================
Level            Chains  Notes
===============  ======  ========================================================
``nias_engine``  6       about 1,700 flops each (10,091 flops after the slice
                         moved into the partition)
``nias_prc``     10      nine on ``clk`` and one on ``pclk``, about 900 flops
                         each (9,075 flops with six engines)
===============  ======  ========================================================

``scan_in`` and ``scan_out`` have NUM_ENGINES x 6 + 10 bits (46 with six
engines). Chain k of engine e is bit 6e + k. The top's chains follow, the
``pclk`` chain last. The RTL ties the outputs low, and stitching after placement
connects them. In shift mode both clocks run at 10 ns.

A partition's chains are stitched by place after global placement, one
horizontal band of flops a chain, west to east. The flops of one clock gate
follow each other in their band's chain, entered where their mean lies, so
that few shift links join two gated branches. Such a link has no logic, and
two branches that part at the root see on-chip variation over their whole
length: with the back end's gates (60 in those runs) and a plain west-to-east
order the partition took 3,812 hold cells, and 1,527 with this order (runs b15a
and b15).

The top's chains are stitched by place after global placement and ordered
again once the clock tree is built. Each chain keeps its flops and walks
them down the tree, branch by branch and the nearest branch first, so that a
shift link between two flops parts from its neighbour's branch only near the
leaves, where the skew between them is small. A buffer that takes a chain's
last flop to its scan output moves with the tail only where it drives nothing
else.

``scan_en`` changes only while both clocks run at the shift period, and at
least 10 ns before the next edge of either clock. The layout's constraints give
its tree that whole period to reach every flop (a maximum delay from the port),
because at the core period the tree to about 72,000 scan flops took thousands
of repair cells on paths that neither sign-off mode times. The scan shift
bench asserts the rule at every clock edge.

Clock gates use the wrapper ``nias_clock_gate`` around the kit's integrated clock
gate, with ``scan_en`` on its test enable so that every gated flop shifts. We gate
register groups that load together and hold otherwise: the entries of the
engine's beat and job FIFOs, its code block register, the ingress FIFO slots,
the descriptor queue slots and the configuration registers and mirror. In the
engine's back end the 28 entries of the de-interleaver's queue, each aligner's
packing word and its two bank slots, the four entries of the combiner's hold
queues and the data of each bank pipeline's read, add, write and post-write
stages are gated too, 58 gates, which with the slice's and the front end's make
66 in the partition. Pipeline registers of the front end's data path run free.

===========================  =====  ==========================================
Group                        Gates  Enable
===========================  =====  ==========================================
De-interleaver queue entry   28     a push into that entry
Aligner packing word         6      a step of the stream that does not emit
Aligner bank slot            12     a step that emits into that bank's slot
Combiner hold queue entry    4      the entry takes a picked word, or the
                                    word behind it when the head issues
Bank stage data              8      the stage's valid input (issue, then the
                                    read, add and write stage's valid flag)
===========================  =====  ==========================================

A step needs the back end to advance, which the stall holds back, so a slot
that is full and not taken in that cycle never loads. An aligner emits ahead,
when the next position will leave the word, so a step that emits never packs.

The back end's gated data registers have no reset. The packing word is read
only under its lane mask, which resets. Every other gated row and data
register loads in the same cycle as the valid flag beside it and is read only
behind that flag, which resets, so a reset leaves stale or unknown data there
that nothing reads. The gates replace a hold multiplexer in front of every
such flop, which saved 2 points of the partition's utilization (see
Partition).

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
standard cells, taps and macros over the core area, with every flop counted as
its scan flop. The core was sized at 53% from the netlist at RTL freeze (run
b4, below) and the die goal holds that outline, so the floorplan script keeps
the frozen core and stops when a netlist fills it outside 53% plus or minus 3
points. The first placement, of the engine without the slice, gave:

===================  ===================  ===========================================
Item                 Size                 Basis
===================  ===================  ===========================================
Standard cells       35,500 cells         first synthesis, 37,800 after placement
Macros               4,213 um2            6 x 16.72 x 42.0 um
Core                 165.24 x 110.16 um   53% at synthesis, 54.2% after placement
Outline              169.56 x 114.48 um   core plus a 2.16 um margin on each side
Core, slice inside   174.96 x 116.64 um   run b4: 42,800 cells at synthesis,
                                          55.7% after routing
Outline, slice       179.28 x 120.96 um   run b4, the abstract at the top
===================  ===================  ===========================================

The back end's stall mend added 667 cells at synthesis and took the routed
figure to 57.0% (run b14), over the bound. Clock gates on the back end's data
registers (see Clocks and resets) then removed 4,839 cells at synthesis
(43,615 to 38,776), and the partition now stands at 53.0% at the floorplan,
53.8% at placement and 55.0% after routing, 55.2% with its spares (run b15).

The height is a multiple of 2.16 um, which both the 0.27 um row and the M4 pitch
divide, so that the macros' M4 pins and the rows keep to their grids. At the top
the partition origins sit on 0.432 um in x and on the M6 pitch in y, and the
mirrored row is shifted by what its height leaves over, so every partition
keeps its M5 and M6 tracks and reserve bands on the top's.

Signal pins sit on the long edge that faces the spine (south in the master's
frame), on M5. The boundary groups are placed within the west and east 42% of
the edge, the clock at its middle:

=====================  ====  ===================================================
Group (west to east)   Pins  Ports
=====================  ====  ===================================================
Beats and jobs,        439   ``beat_valid``, ``beat_info[1:0]``,
west end                     ``beat_data[255:0]``, ``job_valid``,
                             ``job_info[9:0]``, ``block_valid``,
                             ``block_data[157:0]``, ``beat_credit``,
                             ``job_credit``, ``rst_n``, ``scan_en``,
                             ``scan_in[5:0]``
Clock, middle          1     ``clk``
LLR output, east end   149   ``llr_valid``, ``llr_ready``, ``llr_data[127:0]``,
                             ``llr_info[12:0]``, ``scan_out[5:0]``
Total on the spine     589
edge
Other three edges      0     supply pins on M6 over the area
=====================  ====  ===================================================

Pins take every third M5 track (0.144 um), so the west group needs at least
439 x 0.144 = 63.2 um of its 75.3 um. It lies under the slice, which sits at the
west end next to the front end. The east group lies under the drain.

The partition's M4 and M5 routing stays out of a strip 0.24 um deep along the
pin edge, which only each pin's own M5 wire crosses, straight on the pin's
track. The depth is the pin itself (0.084 um, the M5 area rule of 0.002 um2
over its 0.024 um width), the spacing that a wire needs from a wide shape
(0.072 um, since the shape beside it may be a wide obstruction) and the M5
end-of-line keep-out (0.048 um), rounded up to the 0.048 um M4 pitch. M5 is
blocked in the strip wherever no pin lies within 0.072 um. Between two
neighbouring pins an M5 wire could only end there.

The partition's abstract is the contract between the levels (see Layer plan
below). The views step writes it from the routed partition with each pin's own
wire through the strip, reads the band positions from the layout and writes
them out, and then replaces every obstruction on M1 to M6 by a cover:

* M1 to M4 are closed by one shape each over the whole outline.
* M5 is closed by one shape from the strip's far edge (0.24 um) to the far
  side of the outline. In the strip each pin's own track stays open, and every
  other M5 track carries a bar of minimum width (0.024 um).
* M6 is closed by one shape in each gap between the 23 bands, which stay open.

The bars keep the top's wire on the pin's track. M5 asks 0.072 um of space
from a shape 0.025 um wide or wider and 0.024 um from a narrower one, and the
kit's technology file spaces obstructions by their own width. A bar is
0.024 um wide, so the top's 0.024 um wire on the pin's track lies 0.024 um
from the bar on each neighbouring track at the 0.048 um pitch, which is the
minimum spacing. A wide cover in the strip would keep that wire off the track.

The boundary check's pin strip item holds the abstract to this on the pin's
layer and the access layer above it (M5 and M6). Within 0.24 um of the edge
no obstruction may lie over a pin's own track, and none wider than the pin
within 0.072 um on either side. The bars are as wide as a pin and pass. The layers
below the pin's are closed and not judged.

The partition's own layout does not change with the abstract. Run b7's GDS,
netlist and timing views stand, and only the abstract is new.

The six macros form one row along the opposite long edge, flush with it, in
facing pairs (one of each pair mirrored) whose pin edges share a channel. All 139
pins of a macro lie on its 42 um edge, so each channel brings 278 nets out of a
42 um slot. They leave it southward on the vertical layers M3 and M5, which offer
1/0.036 + 1/0.048 = 48.6 tracks per um, so 278 nets need 5.7 um at full use. With
about 70% of those tracks usable next to the M5 straps and the via stacks to the
M4 pins, each channel is 8 um wide. A pair then takes 2 x 16.72 + 8 = 41.4 um and
the row 3 x 41.4 um plus two gaps of about 6 um, 137 um of the 165 um edge.
The estimate banks sit at the west end near the estimator and equalizer, the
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

Band 0 lies at the pin edge, and the 120.96 um outline holds 23 bands (band 22
ends at 22 x 5.376 + 1.792 = 120.06 um). The abstract's M6 cover between the
bands is a wide shape, so the top's wire on a band's edge track would lie
nearer to it than the 0.072 um that a wide shape asks, and the next track
clears it. A band beside the cover on both sides therefore offers 26 usable
tracks. Band 0 has no cover on its spine side and offers 27, so a partition
offers 27 + 22 x 26 = 599 band tracks to the top. Within 30 um of the spine a
row offers 157 of them (bands 0 to 5, 27 + 5 x 26), within 60 um 300.


Top
---

Partitions form two rows: three and three with 6 engines, four and three with
7, four and four with 8. The north row is placed as drawn with its pin edge
facing south, the south row is mirrored about the x axis so that its pin edge
faces north. The spine runs between the rows. Engines 2c and 2c+1 share column
c, counted from the west, because the beat bus taps, the reset stages and the
merge stage of column c serve exactly those two. Every top channel is at most
12 um wide: the spine, the gaps between partitions in a row and the margins to
the die edge.

::

    +-------------------------------------------------------------+
    |     descriptor v              v APB                         |
    |   +----------+ | +----------+ | +----------+                |
    |   | column 0 |   | column 1 |   | column 2 |                |
    |   +--pins----+   +--pins----+   +--pins----+                |
    W ==== spine: ingress, segmenter, beat bus east ==> merge ==== E
    |   +--pins----+   +--pins----+   +--pins----+                |
    |   | column 0 |   | column 1 |   | column 2 |                |
    |   +----------+   +----------+   +----------+                |
    +-------------------------------------------------------------+

=======================  ====================  ======================================
Item                     Size                  Basis
=======================  ====================  ======================================
Spine, gaps              12 um                 channel limit (first top placement
                                               12.000 and 11.880 um)
Margins to the die edge  6 um
Die, 6 engines           about 545 x 253 um    6 + 3 x 169.56 + 2 x 12 + 6 by
                                               6 + 2 x 114.48 + 12 + 6, estimate
                                               from the first top placement
Die, 8 engines           726.2 x 253.0 um      first top placement
Channel area, 6 engines  about 21,300 um2      die less six partition outlines,
                                               estimate
=======================  ====================  ======================================

With the partition sized for the synthesis after the slice moved, the die of the
six-engine top (run t4) is 573.264 x 266.220 um, with the spine and the gaps at
12 um and 6 um margins.

Top pins, with 6 engines:

==================  ====  ====================================================
Die edge            Pins  Ports
==================  ====  ====================================================
West                292   ``re_valid``, ``re_ready``, ``re_data``, ``re_tag``,
                          ``re_stream_ready``
East                146   ``llr_valid``, ``llr_ready``, ``llr_data``,
                          ``llr_tag``
North, over the     114   ``clk``, ``rst_n``, ``desc_valid``, ``desc_ready``,
west channel              ``desc_data[63:0]``, ``scan_in[22:0]``,
                          ``scan_out[22:0]``
North, over the     130   ``pclk``, ``presetn``, ``paddr``, ``psel``,
east channel              ``penable``, ``pwrite``, ``pwdata``, ``prdata``,
                          ``pready``, ``pslverr``, ``scan_en``,
                          ``scan_in[45:23]``, ``scan_out[45:23]``
South               0
==================  ====  ====================================================

The west and east pins are on M4 and M6, centred on the spine. The north pins
are on M5 and M7, two tracks apart on each layer, in two groups over the
channels beside the die's centre, between columns 0 and 1 (x 185.328 to
196.992 um in runs t14 to t16) and between columns 1 and 2 (x 376.272 to 387.936 um).
The partition's abstract leaves a top wire only M7 to run north and south over
a partition (see Layer plan), and on M7 alone the 244 pins would nearly fill
the window over the middle partition before any bus leg used it. Split over the two channels, they
come down to the spine without crossing a partition. The descriptor side goes
west with the core clock and reset, the APB side east, and each scan bus is
split between them.

Each group gets a stretch of the edge centred on its channel, long enough for
its pins at two tracks of the coarser layer (M7, 2 x 0.064 = 0.128 um) on two
layers, with a fifth to spare:

==============  ====  ================================  ==============
Group           Pins  Stretch                           x (um)
==============  ====  ================================  ==============
West channel    114   1.2 x 114 x 0.128 / 2 = 8.76 um   186.8 to 195.5
East channel    130   1.2 x 130 x 0.128 / 2 = 9.98 um   377.1 to 387.1
==============  ====  ================================  ==============

Both fit their 11.664 um channels. ``clk`` is placed on M5 at the middle of
the west channel, above its trunk down to the spine. The floorplan check holds
every north pin over a channel between columns.

The beat bus runs east from the segmenter's output register with a register
stage every two partition columns, and the output merge is a chain of
pipelined stages running east beside the engines' east pin groups. The placer
places the top's units with no regions or bounds. The two unit plans that we
judged are given under Layer plan, with the reasons they were dropped.

With the slices at the top, the top's own logic (54,600 to 71,500 cells) held
its timing only spread over the whole die, so the slices moved into the
partitions. What stays is 24,930 cells and 9,075 flops with six engines, about
3,900 um2 before the scan swap, which is about a fifth of the channel area. The
spine's density after the top placement with six engines is the figure to watch.

Layer plan
----------

The partition's abstract is the contract between the levels. The top is
routed against it, the hand-off gives the same file, and the layer plan check
holds the top's routed layout to it. No top metal lies inside a partition
except in the bands and on M7, apart from each pin's own wire in the strip and
the via landings of the top's M7 supply straps on the partition's M6 supply
pins.

========  ====================================  ===================================
Layer     Closed by the abstract                Top metal inside a partition
========  ====================================  ===================================
M1 to M4  the whole outline, one shape a layer  none
M5        one shape beyond the 0.24 um strip,   each pin's own wire on the pin's
          and in the strip a bar of minimum     track in the strip
          width (0.024 um) on every track but
          the pins'
M6        between the 23 bands, one shape a     signal wires and vias in the bands
          gap                                   (26 usable tracks a band, 27 in
                                                band 0), the straps' via landings
M7        nothing                               signals and the supply straps
M8, M9    nothing                               the supply mesh
========  ====================================  ===================================

The layer plan check (``make layer-check``) reads the top's routed layout, the
partition's layout for its bands and the abstract for its pins. It counts every
top signal wire segment, patch and via metal inside a partition's outline on
M1 to M5, and on M6 outside the bands, apart from each pin's own wire in the
strip, and every supply shape there apart from the straps' landings. It fails
on any. On a damaged copy of the top's layout (an M4 wire, an M6 wire off the
bands, an M5 wire in the strip off the pin's track, and a line it cannot read)
it fails on each.

=======================  ============  ====
Top shapes inside a      t11           t16
partition
=======================  ============  ====
M2                       9,441         0
M3                       19,188        0
M4                       19,555        0
M5                       28,412        0
M6 outside the bands     18,354        0
Supply, besides the      0             0
allowed landings
All                      94,950 of     0
                         4,228 nets
=======================  ============  ====

Run t11 is release 1.0's top, routed against the abstract as the writer merged
it, whose gaps the top's router took, and t16 is release 1.1's. In both the
check allows 4,224 landings, and in t16 also 3,627 M5 shapes of the pins' own
wires in the strip.

The spine's horizontal wiring runs on M2, M4 and M6. ``make top-demand`` gives,
from the placed top, the logical nets (repeaters collapsed) whose ends span a
cut across the spine at the quarter points of each column and the middle of
each channel, by bus, and beside them the track supply.

===================  =======  =====  =====  =====
Cut                  x (um)   t11    t16    t18
===================  =======  =====  =====  =====
Column 0, middle     95.7     486    504    529
Channel 0-1          191.2    1,063  1,339  1,274
Column 1, middle     286.6    857    736    745
Channel 1-2          382.1    962    1,235  1,206
Column 2, middle     477.6    174    174    175
===================  =======  =====  =====  =====

The widest cut is the west channel's in each. In t11 it holds the beat bus
(588), the descriptor queue heads (161), the LLR chain (150) and the
descriptor intake (60). In t16, as in t14, with the descriptor pins over that channel,
it holds the beat bus (721), the mirror's rows (244), the descriptor pins and
intake (130) and the LLR chain (150), and in t18 the beat bus (713), the
mirror's rows (196), the LLR chain (150) and the descriptor pins and intake
(140).

Between the rows, inside the halo, the spine has 283 M2, 227 M4 and 171 M6
tracks. A supply shape (rail, via stack, stack fill or strap landing) takes a
track where it comes nearer to the track's wire than the layer's spacing. At
a cut line 641 tracks stay free (243, 227 and 171). A wire through the cut
also passes the M7 strap pairs within half their 10.8 um pitch. Up to release
1.1 (t11 to t16) a via stack joined every spine rail to each strap pair, and
the stacks and their fill took most M4 and M6 heights there, so 421 tracks
stayed free within 5.4 um of a cut (243, 152 and 26). With the stacks on four
feed rows only (see Power), 596 stay free within 5.4 um of a cut (243, 212
and 141, and one M6 track fewer at the channel cuts), and a wire that keeps
one track along the whole spine has 243 M2, 212 M4 and 140 M6 tracks to
choose from (run t18). ``make top-demand`` gives these fewest free tracks
along each bus's run beside its widest demand. The bands add, in each row,
157 usable tracks within 30 um of the spine and 300 within 60 um. Near the
channel cuts, under the strap pairs, 22 to 24 of them remain within 30 um and
44 within 60 um. The channel cuts still carry about twice as many nets as the
spine offers near them, and the rest cross over the bands of the partitions
on either side, going down and up on M7.

Top signals use M2 to M7 and the clock M4 to M7. Before global routing, every
net whose pins span more than 80 um in x is held to M6 and M7, the only layers
on which a top wire can cross a partition and the two with the least
resistance. No cell can sit over a partition, so a bus leg over a partition is
one unbuffered net driven from the spine or a channel. On runs t16 and t19
these legs meet slew and setup at SS in sign-off's electrical and slack
checks. M8 and M9
carry power only.

We judged each candidate at global route with the closed abstract, then took
the kept ones through detailed routing (run record "Layer plan"):

=====  ====================================  ==================  ============  ===========================
Run    Plan                                  Global-route        Worst setup   Outcome
                                             overflow, before    on global
                                             and after repair    routes (ps)
=====  ====================================  ==================  ============  ===========================
t12    release 1.0's flow                    102, 89             -175          3.3% of the die beyond
                                                                               what detailed routing fills
t12a   nets over 80 um on M6 and M7          64, 55              -93           kept
t12b   the same over 40 um                   13, 27              -188          rejected, LLR chain worse
t12c   nets over 80 um on M4 to M7                               -127          rejected
t12d   t12a through detailed routing                                           0 markers, flow setup
                                                                               +17.5 ps, hold +5.8 ps
t13a   every unit's registers in regions                                       rejected, detailed
       along the spine                                                         placement failed on 790
                                                                               instances
t13    descriptor queues and intake in the   29,874                            rejected, 528% of capacity
       west channel, bus stage between                                         at the channel's mouth
       columns 1 and 2, split north pins
t14    split north pins, no regions, nets    98, 625                           adopted, 0 markers after
       over 80 um on M6 and M7                                                 routing, fill and the ECO
t16    t14 with the scan order fixed,        125, 467            -191          release 1.1, sign-off
       release 1.1's build                                                     PASS
=====  ====================================  ==================  ============  ===========================

A region excludes other cells, so the repair buffers of t13a found no room
there. t14 keeps the placer's own placement. Its global-route overflow after
repair lies in the spine of the middle column, at the via stacks of the M7
straps, and detailed routing clears it. t14's sign-off failed equivalence,
because the scan reorder after the clock tree moved a buffer that also drove
functional logic, and t16 is t14's flow with the reorder fixed. t16's flow
gives setup +10.8 ps and hold +5.3 ps after routing and its ECO. Sign-off's
slack check gives setup +14.0 ps at SS (t11 +98.3 ps), hold +7.6 ps at FF
(t11 +10.0 ps) and +25.7 ps at SS, and setup +4.11 ns in shift mode.

For release 1.2 the spine's stacks moved to four feed rows (see Power), which
took the global route's overflow after repair from 467 to 6 (t17). On that
grid we judged, on detailed routes with sign-off's slack check, boxes that
hold the wide-bus stages in the spine for global placement alone, M4 for the
legs of the worst buses, and the block bus routed first (runs p1 to p10, run
record "Wide-bus stages and long legs"). Each gained on one bus and lost more
on another, so the placer's own placement and the 80 um rule stay. No
scripted pre-route of bus bits onto band tracks and no capacity adjustment of
the spine's global-routing cells were tried, and the RTL is unchanged.

Power
-----

Each partition has M1 rails, M5 and M6 straps, and supply pins on M6 in the open
part of each reserve period. The top adds rails in the channels, M7 straps that
land on the partitions' M6 supply pins, and M8 and M9 straps over the whole die,
fed at bump points on M9. Each macro is taken at 3 mW.

The M7 straps are 0.544 um pairs on a 10.8 um pitch. Their via landings on the
partitions' M6 supply pins are the only top supply metal inside a partition
below M7. We keep the pitch, because a wider one would spend the top's share of
the IR drop. In the channels a via stack joins every rail to the strap pair
above it. In the spine, where such stacks took most M4 and M6 tracks within
5.4 um of each pair, the rails reach the straps only on four feed rows of
adjacent VDD and VSS rails, and an M3 strap under each M7 strap ties the other
rails to them. Four rows are the fewest that keep the spine's own drop at
release 1.1's, and they leave 140 M6 and 212 M4 tracks clear along the whole
spine (run record "Spine grid").

The static drop limit of 3% per rail is shared between the levels, because their
drops add: 1.0% inside a partition from its supply pins, and 2.0% at the top from
the bumps to the partition pins and the spine's rails.

We plan bumps on a 40 um grid (16 um pads), VDD and VSS in a checkerboard, so
each rail has a bump for every 3,200 um2. M8 and M9 carry supply alone, so each
is a mesh of 1.5 um straps, VDD and VSS in turn on a 5 um pitch: 1.0 um apart,
the layers' spacing for wide metal, with 2.0 um their widest strap. Each strap
covers 30% of its layer for its net, and every 16 um pad covers three straps of
its net, which the pad feeds along its whole height.

The reason is the top's 2.0% share at this power density. Six partitions of
55 mW each (run b4) and the spine draw 0.35 W, some 2.3 W/mm2, so each bump
carries about 11 mA, and M8 and M9 have 0.4 ohm a square in sign-off. A first
grid of one 1.6 um strap pair under each bump row and column and a second pair
halfway between, fed at one point a bump, dropped 12.0% on VDD (run t6a). A
standard 150 um C4 array would give the die only a few bumps per rail, each
feeding some 45,000 um2 through the thin M9. Sign-off's IR check, with points
along the straps under each pad as the supply sources, gives the figure.

Clocking
--------

``clk`` enters at the north edge on M5 at the middle of the channel between
columns 0 and 1, runs down that channel to the spine and is distributed along
the spine by a balanced trunk to each partition's clock pin and to the top's
own sinks. The top's sinks are balanced to the partitions' internal insertion delay as their
timing model gives it (about 170 ps at the first routed partition), so that
paths between the spine and an engine see little skew. Inside a partition the
macros' clock pins join the register tree. ``pclk`` enters over the channel
between columns 1 and 2 and has a small tree of its own in the APB unit.

A top clock gate whose registers spread over more than 200 um (the 12
descriptor queue slots' gates and the first merge stage's two) is copied
before the tree is built, once for each region of its registers: the
partitions' edges cut the die into regions, each cut again into pieces of at
most 60 um, and a region with fewer than 12 registers joins the nearest. Each
copy stands among its registers with its enable buffered, and the tree
balances its short branch with every other top register, so the mean arrival
that the port budgets refer to stays where it was (run record "Top repair
cells by cause"). A single gate's long gated branch had arrived up to 31 ps late at FF
after routing. The copies are proved equal to the RTL by sign-off's
equivalence check, which takes a clock gate as an enable.

Spare cells
===========

Both levels carry spare cells, so that a logic change found after the base
layers are released can be made in metal alone. The spares are placed after
global placement, legalized and fixed, tied off, and left unused in the
released layouts. Every spare instance name starts with ``spare_``, and every
flow script that selects cells by master or name skips that prefix, so no
repair, resizing, buffer removal, hold fixing, clock gate copy, scan swap or
fill touches a spare.

The figures below come from ``python3 scripts/spare_plan.py --engine-def
build/engine/2_floorplan.def --top-def build/top/2_floorplan.def`` (``make
spare-plan`` takes the routed DEFs and the spare maps once they exist). The
script reads the yield-approved Liberty at TT and SS, the kit's cell LEFs and
the platform's M2 and M3 resistance and capacitance, and states its
assumptions in its output. The floorplans keep release 1.2's outlines,
macros and partitions, which are locked. Figures that only the built layout gives are collected in a table
at the end of this section.

Spare group
-----------

A group holds the cells that a small change needs, at the threshold voltage
and drive that the level's own logic uses most. At the partition 94% of the
cells are RVT (run b9), and the design's own clock gates are
``ICGx1_ASAP7_75t_L``. Every cell is on the yield-approved list.

================  ==========================  =====  =========
Role              Cell                        Count  Area um2
================  ==========================  =====  =========
ff0, ff1          ``SDFHx1_ASAP7_75t_R``      2      0.3645
icg               ``ICGx1_ASAP7_75t_L``       1      0.2624
inv0, inv1        ``INVxp67_ASAP7_75t_R``     2      0.0437
buf0              ``BUFx2_ASAP7_75t_R``       1      0.0729
nand0, nand1      ``NAND2xp5_ASAP7_75t_R``    2      0.0583
nor0, nor1        ``NOR2xp67_ASAP7_75t_R``    2      0.0875
ao0               ``AO22x1_ASAP7_75t_R``      1      0.1312
oa0               ``OA22x2_ASAP7_75t_R``      1      0.1458
hb0               ``HB1xp67_ASAP7_75t_R``     1      0.0583
tielo             ``TIELOx1_ASAP7_75t_L``     1      0.0437
tiehi             ``TIEHIx1_ASAP7_75t_L``     1      0.0437
Group                                         15     1.866
pff0, pff1        ``SDFHx1_ASAP7_75t_R``      2      0.3645
picg              ``ICGx1_ASAP7_75t_L``       1      0.2624
``pclk`` cells                                3      0.991
================  ==========================  =====  =========

Only top groups within reach of a ``pclk`` register hold the last three.
Group ``G`` names its cells ``spare_g<G>_<role>``, its tie-low net
``spare_g<G>_lo`` and its gated clocks ``spare_g<G>_gclk`` and
``spare_g<G>_pgclk``. The kit has no 2:1 mux, so AO22 or OA22 with an
inverter of the select stands in for one. The hold delay cell lets a metal-only
change repair hold at a spare flop's inputs or loads, where no new cell can be
placed.

The gate-to-flop ratio follows from the registers. A scan flop has no reset
pin and only a QN output, and a design register with a reset clears through
its D logic. A register with a synchronous reset and an enable therefore needs
three gates beside its flop:

* a 2:1 mux (AO22 or OA22) that selects the new value or holds QN, so that it
  gives the complement of the next state,
* an inverter of the enable for the mux,
* a NOR2 that clears D while the reset is high.

The two flops of a group take six of its nine logic gates (the AO22 and the
OA22 as their muxes, both inverters and both NOR2s), and the two NAND2s and
the buffer are left for the new function. The ratio is 4.5 gates a flop, the
hold delay cell, ties and clock gate apart.

Spare flops, their clock and scan
---------------------------------

The two spare flops of a group are clocked through the group's own spare
clock gate:

=======  ===========================================================
Pin      Connection
=======  ===========================================================
icg/CLK  the region's clock tree, as a leaf
icg/ENA  ``scan_en``, low in function
icg/SE   ``scan_en``
ff/CLK   ``spare_g<G>_gclk``, the gate's output
ff/D     ``spare_g<G>_lo``
ff/SE    ``scan_en``
ff/SI    the previous flop of its chain
ff/QN    the next spare flop's SI, or the buffer before the scan output
=======  ===========================================================

The gate's functional enable is held low by scan enable rather than by a tie
cell. The timer ignores a clock gate's test enable once its enable is a
constant, so with a tie cell the spare flops would be unclocked in shift mode
too, and every scan link after them would be untimed at sign-off. Scan enable
is low in function (the functional mode's case analysis), so the gate is
closed there as a tied enable would hold it, and open in shift.

In functional mode, and in capture with scan enable low, the gate is closed,
so the spare flops see no clock edge and draw no clock power, and they hold
what the last shift left in them. Their D is tied low in any case. In shift
mode the gate opens their clock, and they shift in their chains like every
other flop, so full scan still holds after an ECO has used one. An ECO turns
a group on by moving the gate's ENA from ``scan_en`` to the enable that it
needs. It never reclocks a spare.

The chains change in five ways:

* Each chain grows by the spare flops of its band (partition) or strip (top),
  which the stitch puts at the chain's end, after the design's flops, and the
  top's scan order after the tree keeps there. No design register's scan
  input is then reached from a spare, through a hold buffer or otherwise, so
  the equivalence check leaves the spares outside every cone that it
  compares; a spare ahead of a design flop made sign-off's equivalence check
  undecided on 16 spare flops of the first partition build with spares.
* A chain that ends on a spare flop gets a buffer of its own before its scan
  output, since repair leaves the nets of kept cells alone.
* Each ``SDFHx1`` inverts through its QN, so a chain's inversion follows the
  parity of its length, which the spare flops can change. The scan shift check
  reads each chain's length from the chain file.
* The shift check clocks as many edges as its longest chain needs, so its edge
  count grows with that chain.
* The hand-off chain files list the spare flops in their places.

The spare flops are left free for the tree builder, so that it balances them
with the design's registers, and are kept by their own rule through every later
step. They join the mean clock arrival that the port budgets refer to, so the
hand-off's ``clk`` reference register stays a design register.

At the top, ``clk`` and ``pclk`` registers share the channels and the
margins at the APB pins. A group within reach of a ``pclk`` register also
holds ``pff0`` and ``pff1`` behind ``picg``, whose clock is ``pclk``, and
those flops are stitched into the ``pclk`` chain. A spare on ``clk`` reclocked
to ``pclk`` would stay in a ``clk`` chain, and at FF the top's ``pclk``
registers arrive at 51 to 64 ps against 212 to 281 ps for ``clk`` (run t19), so that
shift link would miss hold by over 100 ps. The constraints false-path hold
between the two clocks and the scan shift check runs at zero delay, so neither
would see it. Each domain therefore gets spare flops of its own.

A spare flop is chosen for a change by its clock arrival at FF as well as by
its wire delay at SS. Both trees are built to 25 ps of skew, and hold at FF is
about +10 ps at either level, so a spare flop whose leaf arrives 10 ps away from
the register that it stands in for can miss hold. The ECO stage times its
result at SS and FF and repairs hold with the group's hold delay cell and
buffer only.

Reach and pitch
---------------

The reach is the largest distance from a register or gate to the nearest
group. It follows from the delay that a spare's added wire may cost at SS on
M2 and M3, the layers an ECO mostly uses. The table gives a spare buffer and a
spare inverter driving L um of wire into one ``NAND2xp5`` input (0.46 fF),
half of it on M2 and half on M3 with a V1 and a V2 at each end, with a 40 ps
input transition and the worst of rise and fall. The wire's delay is its Elmore
delay, and the far end's transition adds ln 9 times that to the driver's.

=====  =============  =========  ==========  =============  =========  ==========
L um   BUFx2 (ps)     Added      Far slew    INVxp67 (ps)   Added      Far slew
=====  =============  =========  ==========  =============  =========  ==========
0      36.9           0.0        11.0        20.2           0.0        23.0
10     42.9           6.1        22.2        40.0           19.8       54.1
20     49.2           12.4       33.7        57.6           37.4       87.9
30     55.8           19.0       45.8        75.7           55.5       122.5
40     63.0           26.2       58.6        94.5           74.4       158.2
60     81.5           44.6       86.1        134.3          114.1      230.5
=====  =============  =========  ==========  =============  =========  ==========

We allow a spare's wire 20 ps at SS beyond the spare's own delay, half of the
partition's setup aim of +40 ps, so a change through one spare keeps half of
that margin. The buffer stays within it up to 31 um, the inverter up to 10 um.
An inverter therefore drives only within its group, and a signal that must go
farther passes ``buf0``. The reach is 30 um (Manhattan). The groups stand on a
checkerboard of pitch 30 um, every other point of a 30 um grid, alternating row
by row. Its farthest point lies 30 um from a group in Manhattan distance, as on
the full grid, with half the groups; the first partition build with the full
grid had 20 groups, the checkerboard 10. Where a register or gate still lies
more than 30 um from the nearest group after global placement, the flow adds a
group at the free point nearest to it.

The grid covers every area where cells may stand. In the partition that is the
core outside the macro halos. The halos cover the macros' pin channels, so the
groups stand below the macro row and in the gap between the estimate pair and
the LLR pairs. At the top the grid covers the spine, the channels and the
margins, where slot registers stand too. A grid point with no cell of the
design within the reach keeps no group: each group's clock gate is a sink of
the tree, and groups in the empty stretches of the top's margins took the
whole top tree 115 ps later (latency 332 to 529 ps at the tree stage against
214 to 417 ps without them, on the first top build with the checkerboard). The
script lays a full grid of its own over each free rectangle, at most a pitch
square per group, which gave the estimate below before the build.

Share at each level
-------------------

The port spares are described under Spare partition ports. The power is that
of the spares alone: leakage of every cell, and the clock gate's CLK pin at
1 GHz with its enable low (its internal energy at a 20 ps transition and its
pin's own charge, which the tree's driver supplies). The same two flops on a
running clock without a gate would draw 2.889 uW a group at TT and 2.328 uW at
SS, against 1.508 uW and 1.263 uW gated. The gate's CLK pin (2.27 fF) is a
larger load than the two flops' (0.48 fF each), so the gate halves the spare
clock power rather than removing it.

===============================  ====================  ====================
Figure (est.)                    ``nias_engine``       ``nias_prc``
===============================  ====================  ====================
Groups on the grid               23                    99
Groups with ``pclk`` flops       0                     not estimated
Port cells                       9                     54 (9 a partition)
Spare cells                      354                   1,539, and 3 a
                                                       ``pclk`` group
Spare area                       43.6 um2              188.5 um2
Share of the die                 0.20% of 21,685.7     0.12% of 152,614 um2
                                 um2
Share of the free area           0.21% of the          0.97% of the 19,350
                                 20,407 um2 core       um2 of rows between
                                                       the partitions
Utilization after routing        55.8% (b9) + 0.21,    not estimated
                                 about 56.0%
Power at TT, gated               34.7 uW a copy        149.3 uW
Power at SS, gated               29.1 uW a copy        125.1 uW
===============================  ====================  ====================

The top's drop scales with the block's current, so these figures raise it too.
Scaled from release 1.2's figures at TT (54.64 mW a partition, 343.7 mW the
block), the partition's drop moves from 0.560% to 0.5604% (VDD) and from
0.587% to 0.5874% (VSS), the top's from 1.474% to 1.4755% and from 1.559% to
1.5606%, and the chip keeps 0.964% (VDD) and 0.852% (VSS), above the 0.95% and
0.84% that it must keep (est.). The top's VSS drop is then 0.0016 points above
run t19's, so the IR bar for this release is the level's share with the chip's
remainder kept, not t19's figure.

The built layouts carry fewer spares than the estimate, which assumed a full
grid: the checkerboard halves the groups, and points with no cell in reach keep
none. With the spare maps of the release (``make spare-plan``), the spares draw
22.6 uW a partition and 82.1 uW at the top at TT, 19.0 and 68.9 uW at SS. The
measured drops are in the table below and in the integration notes; the chip
keeps 1.082% (VDD) and 0.995% (VSS), more than release 1.2 left it, since the
partition's worst drop fell with its new placement.

Figures from the built layouts of release 1.3, from each level's spare map and
sign-off report and ``make spare-plan`` on them:

===========================================  ===============  ==============  ========
Figure                                       ``nias_engine``  ``nias_prc``    Run
===========================================  ===============  ==============  ========
Groups on the checkerboard, for the reach    10, 5            29, 25          b12, t22
Groups below the macro row                   12               --              b12
Groups between the estimate and LLR pairs    3                --              b12
Groups in the spine                          --               19              t22
Groups in the channels                       --               16              t22
Groups in the margins                        --               19              t22
Groups with ``pclk`` flops                   --               4               t22
Spare cells, port cells among them           234, 9           876, 54         b12, t22
Spare flops in each chain                    6, 6, 0, 8, 0,   12, 20, 8, 8,   b12, t22
                                             10 (chains 0     8, 20, 8, 12,
                                             to 5)            12, 8 (bits 36
                                                              to 45)
Largest distance from a cell to a group      30.6 um          37.4 um         b12, t22
Largest distance from a register to a        31.1 um          26.1 um
spare flop of its clock                                       (``clk``),
                                                              20.4 um
                                                              (``pclk``)
Spare area, share of the level's cells       28.6 um2, 0.40%  108.5 um2,      b12, t22
                                                              1.98%
Utilization after routing                    55.9%, 56.0%     30.2% of the    b12, t22
                                             with the spares  rows between
                                                              partitions
                                                              29.6% without
Spares' own power at TT in sign-off          5.6 uW a copy    23.4 uW         b12, t22
IR drop VDD / VSS                            0.442 / 0.443%   1.476 / 1.562%  b12, t22
===========================================  ===============  ==============  ========

The distances are Manhattan, from cell centres to a group's centre. The
spares' own power leaves out the charge of the clock gates' CLK pins, which
sign-off counts at the tree's drivers (about 1.1 uW a gate at TT).

Spare partition ports
---------------------

With no spare port, no change can cross between the spine and an engine,
since every partition pin is in use. A status bit of an engine read at the
spine is a typical late change. Each partition therefore has four spare
inputs and four spare outputs on its spine edge, where the pin groups have
room (the west group uses 63.2 of its 75.3 um).

==================  ===  =====  ================================================
Port                Dir  Width  Both levels
==================  ===  =====  ================================================
``spare_in``        in   4      unread in the partition; tied low at the top,
                                through ``spare_e<E>_in<k>``, a buffer whose
                                input is tied low; read in the partition by
                                ``spare_port_in<k>``, a buffer whose output is
                                open
``spare_out``       out  4      tied low in the partition, through
                                ``spare_port_out<k>``, a buffer whose input is
                                tied low; read at the top by
                                ``spare_e<E>_out<k>``, a buffer whose output is
                                open
==================  ===  =====  ================================================

The ports are an RTL change for the ports alone. They change no function, and
the locked testbench passes unchanged. The partition's abstract and timing
views gain these eight pins and no other. A change that crosses the boundary
connects a spare buffer's open side at both levels, with one metal-only ECO at
each, shipped together.

What a metal-only ECO may touch
-------------------------------

The base layers are the cells' own layers up to M1, with fill and placement.
V1 and everything above it may change, since every pin is reached through V1.
An ECO therefore keeps every cell and every fill cell where it is, at its
size, and changes only V1 and the metal above. It follows these rules:

* Only spare cells take a new function, and the ECO names them, their pins
  and the nets that connect and disconnect in a short edit list.
* Every net outside the edit list keeps its wiring, every clock net among
  them, and the ECO reports the nets rerouted outside the list.
* A cell that the change frees gets its inputs tied to its group's tie-low
  net.
* A spare flop keeps its clock gate and chain, and a group is turned on only
  by the enable of its gate. A used spare flop moves to the head of its
  chain's spare tail, each new scan link starting at a free spare buffer
  beside its source, and the change carries its own chain file.
* Hold is repaired with spares only.
* Fill is never removed or reinserted.

Its sign-off configuration has the same limits, a frozen table whose start is
the released layout and which keeps the base layers, pins and outline with M1
among its layers, and targets of its own.

Held flag
=========

Bit 5 of ERROR_FLAGS, ``held``, is set whenever the LDPC decoder holds back a
beat of the LLR output. The interface document gives its behaviour at the
registers, its latency and its outcomes against clears, reads and resets.

* ``held_event`` in ``nias_prc`` takes ``llr_valid && !llr_ready`` at every
  ``clk`` edge and resets with the last merge stage's region reset
  (``column_rst_n[NUM_COLUMNS-1]``).
* ``u_cfg_core.u_status.held_flag`` takes ``(held_flag && !clear) ||
  held_event``, where ``clear`` is the ERROR_FLAGS write strobe with
  ``cmd_wdata[5]``. It resets with the core reset, as bits 4:0.
* ``read_data[5]`` is ``held_flag`` for ERROR_FLAGS, in the read multiplexer
  ahead of the answer register.

So one register stage lies between the port and the flag, and the flag holds
1 from the second rising ``clk`` edge of a held beat on.

Release 1.4 built the bit as a metal-only change of release 1.3's top from its
spare cells. That change's scripts, patches, mutants and sign-off
configuration (``eco/held``, ``signoff/eco_held.toml``) stay in the tree and
run at commit e2cedbc, and the run record "Release 1.4" gives its netlist
change.

Estimates
=========

The size is counted as placed standard cells without taps, fill or decap, each
partition copy counted. Cells are from synthesis at the slow corner with the
yield-approved library, placed counts use the engine's growth from synthesis to
placement (1.065).

=============================  ================  ===============  ===============
Level                          Planned           First synthesis  After the slice
                                                                  moved
=============================  ================  ===============  ===============
``nias_engine``                24,000            35,500           41,900
``nias_prc`` own, 6 engines    14,000            57,200           24,930
``nias_prc`` own, 8 engines    14,000            71,500           28,650
All, 6 engines, synthesized    --                270,200          276,200
All, 6 engines, placed         206,000 (8        287,700          about 294,000
(projected)                    engines)
=============================  ================  ===============  ===============

With the descriptor queues trimmed and the slices still at the top, the top's
own logic came to 54,600 cells with six engines. The first synthesis showed that
even six engines, the fewest allowed, exceed the planned 206,000 cells. We set
``NUM_ENGINES`` to 6, the count nearest the plan, and correct the planned size
to the measured one, 276,200 cells at synthesis and about 294,000 placed
(projected) with six engines. Nothing was added or cut to reach a size. With six
engines the top's own logic meets its locked size (28,000 cells, 42,000 allowed
at synthesis). The engine's flops sit mostly in the back-end FIFO (1,599), the
slice (1,654), the written flags (1,024), the combiner and the front end's
arithmetic.


Known weaknesses
================

* The start beat of a descriptor accepted in cycle c may be accepted from c+8
  on, with no cycle to spare. Any stage added to the descriptor intake, or taken
  out of the ingress, breaks the source rule of the interface document.
* The descriptor intake handles one descriptor at a time, so ``desc_ready``
  opens at most once in 10 cycles, and a descriptor whose stream queue is full
  holds back the descriptors of every stream.
* The engine's six scan chains hold about 1,850 flops each (run b15), against
  about 1,000 planned, because the chain count is fixed by the partition's
  ports. Shifting takes about 18.5 us at 10 ns.
* A core reset shorter than eight ``clk`` cycles, which the interface document
  does not allow, is still a full reset, but a descriptor or beat offered in
  the first cycles after it may be accepted and then lost. test=core_reset
  keeps two such 3-cycle resets for the credit counters (C1-4) and offers its
  traffic ten cycles after them.
* The bench's default mutant draw catches 27 of 30 at the top (run t27). The
  checks in the macro and clock-gate models catch an estimate RAM's chip enable
  stuck on and an inverted clock at a slice clock gate. Two survivors change
  nothing seen at the ports. The LLR arbiter's third grant can change only the order of
  code blocks between streams, which the interface leaves free, and the
  arbiter's assertion that catches it in RTL simulation (test=corners) is
  absent from the mutant runs, which simulate the design without its
  assertions. The CORE_STATUS
  default read data reaches only the answers to configuration writes, which
  nothing reads. Of three more survivors of t27, engine 4's aligners without
  the bank swap after a wrap is caught by a block that test=small_buffer gained
  after that run. Engine 0's combiner with stream 0's slot of bank 0 never
  matched to the held row changes only how soon that slot's words leave, in
  queue order, and no case makes it hold the source back. Engine 3's bank taking
  an empty write stage as a forward source differs from the design only where a
  code block's first access to a row follows the previous block's last write of
  that row with no other word of the row between, and no case makes that
  happen.
* A survivor of the partition's default mutant draw changes nothing at the
  top's ports, and the testbench cannot see it:

  - A wrong reset value of ``llr_info`` (mutant 8 of run b17) is never taken. The LLR
    merge stage reads an engine's ``llr_info`` only in a cycle in which it
    accepts a beat, and the drain loads a new ``llr_info`` at the edge that
    raises ``llr_valid``. The value after reset given in the section
    Partition boundary would show it at the engine's ports, but sign-off's
    testbench may not reach inside the design, and sign-off runs no
    testbench of the partition alone.

  The other survivor of b17, one bank's direct issue held off, is caught by
  the blocks on stream 0 that test=small_buffer gained after that run and after
  the partition's release run, with either bank's issue held off.
* The timing estimate of the case generator (gen_cases.py --cycles) does not
  settle on the corners case: beats queued under the first source mode are
  served only while that mode lasts. The cases and their check are not
  affected.
* The slot registers of the descriptor queue stay spread over the spine, the
  channels and the margins. Their clock gates are copied for each region of
  their registers (see Clocking), which took the top's internal hold cells
  from 806 (t16) to 108 (t18). Keeping a slot's registers together is
  untried.
* The beat and block buses of the spine have no planned repeaters, and in run
  t7 they kept about 460 slew and 1,500 setup buffers. A leg over a partition
  cannot be buffered at all, because no cell sits over a partition. On runs
  t16 and t19 the legs meet slew and setup at SS in sign-off's electrical and
  slack checks.
* With the top's wires held to the layer plan, the top's setup slack at SS fell
  from +98.3 ps (run t11) to +14.0 ps (run t16) in sign-off's slack check, and
  the spine recovery brought it back to +62.4 ps (runs t18 and t19), where the
  descriptor inputs and a ``re_valid`` path into an ingress slot's clock gate
  are the worst. The block bus still crosses the partitions in unbuffered legs.
* The top's global route still overflows a little: a total congestion of 13
  before repair and 14 after it in run t18 (125 and 467 in run t16, 9 and 6 on
  the feed rows alone in run t17). The figure moves by tens with any change
  of the placement, and detailed routing clears it (no marker after routing,
  fill and the ECO).
* The router may drop a via on a partition pin's shape beyond the 0.24 um
  strip. Run t17 had one, a clock via 0.62 um inside partition 2's ``clk`` pin,
  which the layer plan check failed; runs t18 and t19 have none. Only that
  check guards against it.
* The top's clock gate copies are proved equal to the RTL by sign-off's
  equivalence check, which takes a clock gate as an enable. The project's own
  equivalence script ended undecided on a trial netlist with them.
* The top's slew repair cells (1,465 in run t18) stay above release 1.0's
  1,272. The rest come from the repair at placement, whose estimates lead
  the buses' wires round the closed abstract, and from the repair on global
  routes of the bus stage's outputs.
* The west channel's cut carries 1,274 logical nets in run t18 against 595
  spine tracks near it. The rest cross over the bands of the partitions on
  either side, where the M7 strap pairs leave 22 to 24 usable tracks a row
  within 30 um of the spine near the cut.
* The top's layout repairs the hold of the core clock's data inputs against a
  reference 10 ps before the top's mean clock arrival, because timed flat the
  mean includes the partitions' registers. The gap measured 5.9 ps at FF on
  run t16, 7.4 ps on run t17c3 and 4.9 ps on run t19. The two references
  differ by the partitions' insertion, which the flat check judges and
  sign-off does not. On run t22 the gap is 11.1 ps, beyond the reference, and
  the inputs keep +15.1 ps of flat hold at FF only through the repair's
  margin, so the next re-layout should repair them against 15 ps, the gap
  rounded up to 5 ps as before (run record "Hold cells and the input-hold
  reference").
* The testbench's twelve runs take about 122 s together in the partition's
  sign-off (run b17) and 173 s in the top's (t27), over the 40 s that sign-off
  asks for. Sign-off notes it
  and runs them.
* Sign-off's DRC still reads a sample of the die's windows, a fifth in each
  draw, favouring the dense ones, so DRC has judged only the windows that the
  draws together have read. On release 1.3's layouts that is 67.5% of the
  partition's die (thirteen draws) and 47.6% of the top's (five draws, run
  record "Release 1.3"), against 64.1% and 52.8% on release 1.2's.
* A mutant that flips the tie of a partition's ``spare_out`` survives,
  because nothing reads that output at the top. One that flips the top's tie of
  a ``spare_in`` would survive likewise, since the partition leaves it
  unread. With the testbench locked, neither is answered by a test.
* A spare clock gate keeps its CLK pin on the running clock, so each group
  draws about 1.5 uW at TT even with its flops gated off, half of what its two
  flops would draw on a running clock. Scaled by current, the top's VSS drop
  rises about 0.0016 points above run t19's (est.), and the chip keeps 0.852%.
* The spare clock gates hang on the top's tree beside design sinks, and the
  tree builder bends some design branches out to them. On run t22 the branch
  of ``u_seg_core.s1_data`` runs out to the west margin and parts from the
  ingress slots' branch near the root, which costs 217 of the top's 304
  internal hold cells (108 on t19); with the spare gates off the clock, t22's
  placement takes 12 (run record "Hold cells and the input-hold reference").
  The port hold cells (653 on t22, 628 on t19) move with each tree and have
  no cause of their own.
* A spare inverter stays within the wire budget only up to 10 um, so a spare
  function that must reach farther spends the group's one buffer.
* A spare clock gate's functional enable is held low by scan enable, not by a
  tie cell as the plan first had it. With a tie the timer takes the gate as
  shut in every mode, so the spare flops were unclocked and the scan links
  after them untimed (sign-off's constrained check failed on 19 endpoints of
  the first partition build with spares). Functionally the gate is shut in the
  same way, since scan enable is low in function, but a fault that holds
  ``scan_en`` high would also clock the spares.
* Each chain ends in its spare flops, so it doubles back once from its last
  design flop to its first spare flop, a long link that repair buffers. A
  spare flop that an ECO uses has an unused spare ahead of it in the chain,
  except the first of each tail, and sign-off's equivalence check then leaves
  that unused spare undecided; the ECO stage therefore moves a used spare to
  the head of its tail.
* The partition's routed utilization of 55.8% (run b17) lies 0.2 points inside
  the bound of 53% plus three points, in an outline frozen at RTL freeze. The
  boundary check counts the spare cells apart, like fill, and with them the
  figure is 56.0%. The layout's repairs and clock tree move the figure by up to
  half a point between netlists of one synthesized area: release 1.8's first
  build routed at 56.2% (trial b17a) from the same 54.7% at placement as
  release 1.7's 55.7%. Any further area needs the outline, and with it both die
  goals, sized again.
* The throughput rule is not met on every geometry, and stands open in
  signoff/pending as back_end_throughput. In ``make throughput`` (seed 1) 6 of
  378 code blocks of 2,048 REs or more held the source back, for 594 cycles,
  all of them in the back end testbench's hard set, where they came from runs
  of seeds 4, 6, 8, 9 and 13: four with a run end that leaves a stream's slot
  two to five data REs to empty in (Zc 20, Ncb 219, F 158, Zc 16, Ncb 170, F
  127, Zc 5, Ncb 145, F 38 and Zc 80, Ncb 642, F 503) and two on a buffer of
  ten positions in three words (Zc 18, Ncb 145, F 135), 38 to 174 cycles each. In
  each the bank serves cold rows of other streams, whose offsets agree modulo
  16, at one word in two cycles while its hold queue is full. Buffers of one
  to six positions and the other directed small buffers and short runs do not
  stall. A third hold queue entry cleared two of the geometries in a trial and
  made the three-word buffer worse, and more entries per stream need area that
  the frozen outline does not hold. A stalled engine holds its full-rate source
  back.
* The drain leaves a beat that waits for ``llr_ready`` on the soft-buffer
  macros' outputs, which relies on the macro holding its read data while its
  chip enable is low (see Memories). The kit's behavioural model of the macro
  drives its outputs unknown then, and the testbench runs on the project's
  model only. A replacement macro must hold its read data, or the drain needs
  its skid register again (about 50 um2).
* The launch of a crossing request waits while a stale acknowledge shows, but
  the testbench never reaches that wait (coverage lists its branch): with the
  pin reset the core's answer to a dropped request ends before any relaunch.
* Sign-off's bench takes twelve runs at most and the description has twelve,
  so five directed cases run in the same simulation as an older case, after a
  reset of both domains: ``held`` after ``errors``, ``apb_pulse`` after
  ``apb_reset``, ``full_rate`` after ``threshold``, ``noise_weight`` after
  ``segment`` and ``small_buffer`` after ``pattern_commit``. A fault that only a fresh start of the simulator shows would
  not be seen in them.
* The bench's monitor of bit 5 counts the crossing of a read and a clear in
  clock edges for the bench's clocks, whose ``pclk`` edges lie 0.13 ns ahead
  of ``clk`` edges. The count is exact at a 1 ns ``clk``; for another ratio or
  phase the windows of the monitor would have to be derived again.
* Of the three mutants of the held logic in ``eco/held``, the ignored clear is
  caught only by the directed case ``held``, since no other case writes bit 5.
  They run only with that change at commit e2cedbc; sign-off's random mutant
  draw may not pick the held logic.
* The reference model of the case generator knows bits 4:0 of ERROR_FLAGS
  only. Bit 5 is predicted by the bench's port monitor alone, from the ports.
* The APB slave takes ``presetn`` straight from the pin beside its
  synchronizer. A fall inside a ``pclk`` edge's sampling window can reset some
  of the slave's registers at that edge and not others. For a pulse of the
  minimum low time the synchronizer then resets them all one or two edges
  later. A shorter pulse that the synchronizer misses can leave the slave
  partly reset, for example ``xfer_state`` back at idle with ``x_req`` still
  high, which keeps ``x_ack`` high so that no crossing transfer starts again.
* ``pready`` follows the pin within 1 ns, but an access that completes at a
  ``pclk`` edge less than 5.5 ns after the fall can still be seen complete by
  the master, since the APB output budget is 4.5 ns. The interface document
  gives that outcome.
* The design review of release 1.5 worked a short ``rst_n`` pulse during the
  last messages of an APB-reset resend: the resend's end message could set
  ``mirror complete`` before the APB side sees the reload request, and open
  ``desc_ready`` with a partly cleared mirror. No test covers that case, and it
  has not been checked against the RTL. Sign-off's crossing check takes the pin's paths into
  the slave on their stated reason alone.
* The reach is met at global placement. Repair cells placed later may stand
  farther from a group: on the top's release layout the farthest design cell
  lies 37.4 um from its nearest group against the 30 um reach (t22), while
  every register lies within 26.1 um (``clk``) or 20.4 um (``pclk``) of a spare
  flop of its own clock.
