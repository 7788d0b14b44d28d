Throughput left open
====================

The throughput rule asks each engine to take one RE per cycle, without
bubbles between repetitions, whenever a code block spans 2,048 REs or more,
and it sets no condition on the soft buffer. Release 1.7 meets it inside
Nnf >= 128 with runs empty or at least 32 positions long and on the directed
small buffers, but not on every geometry. We worked out what the rest would
take, found that it does not fit the frozen outline, and list the rule as
open in signoff/pending under ``back_end_throughput``. The RTL and the
layouts stay those of release 1.7 (runs b16 and t26).

What was run
------------

The back end's testbench gained a hard set of twelve directed geometries at
64QAM and a verdict over every code block whose pieces each span 2,048 REs
or more: such a block may not hold the source back (commit 89dd973).
``make throughput`` runs it in the simulator with seed 1 and judges the
verdict. On release 1.7's RTL::

    SET small  blocks 64 stalled 3 stall_cycles 531 worst 358 held 510
    SET short  blocks 48 stalled 1 stall_cycles 152 worst 152 held 144
    SET edge   blocks 8 stalled 0 stall_cycles 0 worst 0 held 0
    SET hard   blocks 12 stalled 12 stall_cycles 98444 worst 31189 held 97908
    FIGURE back_stall_cycles 0
    FIGURE back_held_blocks_spanning 15
    FIGURE back_held_cycles_spanning 98562
    THROUGHPUT MISS: 15 of 369 code blocks spanning 2048 REs or more held the source back for 98562 cycles
    checked 444 of 444 blocks, 0 mismatches, 2575038 cycles, 8084 forwarded issues
    BACK STRESS PASS

======================  ===  =====  ====  ==========  =============
Zc, Ncb, F              RV   P      Nnf   Runs        Held cycles
======================  ===  =====  ====  ==========  =============
2, 17, 16               0    40     1     0, 1        31,043
2, 18, 16               0    40     2     0, 2        12,409
2, 17, 15               0    40     2     1, 1        31,043
2, 19, 16               0    40     3     0, 3        6,200
2, 20, 16               0    40     4     0, 4        3,095
18, 147, 142            3    40     5     2, 3        8,684
20, 162, 156            3    20     6     4, 2        3,079
30, 243, 231            2    16     12    9, 3        199
44, 353, 332            0    32     21    20, 1       1,174
52, 419, 376            3    32     43    40, 3       799
14, 113, 38             2    20     75    74, 1       117
40, 322, 151            3    40     171   169, 2      66
======================  ===  =====  ====  ==========  =============

Every block's combined contents match the reference, and no block inside
the bound stalls, so BACK STRESS PASS stands. The three other held blocks
are random: small buffers of 56 and 66 positions, and a buffer of 41
positions with a run of two.

Cause
-----

A bank issues once a cycle and applies at most two words of one row per
issue. With Nnf = 1 all six bit streams add into the one position in every
cycle, so at 64QAM the bank must apply six saturating adds to one position
per cycle, in stream order, and the next cycle's adds need their result.
Saturating addition is not associative, so the adds cannot be regrouped
without changing the result that the Combine loop fixes. With two words per
issue the bank keeps up with one RE in three cycles at best, and the
present back end reaches one in six (31,189 stall cycles on 6,240 REs). Buffers of two
to five positions bring one bank 1.5 to 6 words per cycle, often six in one
cycle. Above that, small buffers and short runs close words faster than one
slot per stream and bank can hold while the bank's port works through them.

What a full mend takes
----------------------

A cycle model of the aligners, slots, combiner and bank ports (the scratch
script of release 1.7's record, not kept in the repository) ran the present
back end and back ends with more output entries per stream on 900 random
geometries at 64QAM with nd of 2,048 or more (seeds 1 to 3, 300 each). On
Nnf = 1 it gives 5.0 stall cycles per RE, as the testbench does:

==========================================  =====  ====  =====  ======  =====
Back end                                    Total  <= 5  6-29   30-127  >= 128
==========================================  =====  ====  =====  ======  =====
Blocks                                      900    2     81     576     241
Release 1.7, one slot per stream and bank   35     2     16     14      3
Two shared entries per stream (trial b16a)  11     2     2      6       1
Three shared entries per stream             3      2     1      0       0
Four shared entries per stream              3      2     1      0       0
Four, runs mapped to opposite banks         1      1     0      0       0
==========================================  =====  ====  =====  ======  =====

Columns give stalled blocks by Nnf. The last row maps the second run's first
word to bank 1, so that the two runs of a tiny buffer fall into different
banks; alone, on release 1.7's back end, that mapping moved stalls between
geometries without reducing them. No number of entries helps below six
positions, where the words per issue are the limit.

A trial synthesis of one bank's add loop (eight lanes, the old value fed
back, K words added in order, at 1,000 ps on the slow corner's approved
cells, outside the repository) gave:

=====  ==============  =========  ==============  =================
K      Area (um2)      Registers  Logic (um2)     Slack (estimate)
=====  ==============  =========  ==============  =================
2      117.6           208        56.9            +4 ps
3      199.0           280        117.3           +1 ps
4      265.9           352        163.3           +5 ps
6      517.5           496        372.7           +3 ps
=====  ==============  =========  ==============  =================

Six adds in the loop cost about 316 um2 of logic per bank over two, 632 um2
for both banks, and meet the clock only by the synthesizer's upsizing. Four
shared entries per stream add 12 entries of 81 bits, about 970 flops or
283 um2. With the selection of up to six words of a row in age order, which
was not estimated, the mend needs more than 900 um2, about five points of
the partition's 20,407 um2 core. The routed partition stands at 55.7%
against the bound of 56% in an outline frozen at RTL freeze, whose die goal
(at most 21,800 um2) it nearly fills, so the mend does not fit.

Three mends have missed the rule: release 1.5 (one slot per bank and a
forwarded issue), release 1.7 (two words of one row per issue, the emitting
stream's slot first, skipped writes), and two shared entries per stream
(trial b16a, 56.2% after routing). The requirements then ask for the miss
to stand listed with its best figure and cause, and for the README to say
that the design is not signed off, which it now does.

The check
---------

``make throughput`` judges the testbench's THROUGHPUT line. It was seen to
fail on release 1.7's RTL with the row out of signoff/pending (THROUGHPUT
CHECK FAIL), to be open with the row in (THROUGHPUT CHECK OPEN), to pass on
a run with the sets outside the bound left out (``+small=0 +short=0
+random=0 +hard=0``: THROUGHPUT MET on 224 blocks) with the row out, and to
fail on that run with the row in, since the row must then go. ``make
signoff`` and CI run it.

Clean rebuild of release 1.7
----------------------------

``make signoff THREADS=8`` on a clean clone of commit b606fcc (release 1.7's
RTL, constraints and flow) with an empty build folder rebuilt both levels to
GDS and exited 0. The runs b16r and t26r are b16 and t26 again: the
partition's final DEF, the top's final DEF and the top's ECO DEF match
release 1.7's byte for byte, and runs/signoff.csv did not change.

::

    SIGNOFF PASS nias_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nias_prc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS ir share sum: 2.310% of the supply, limit 3.0%
    CHECKS PASS
    every level SIGNOFF PASS, own checks pass

``make throughput`` in the same folder on commit b01d22f gave the figures
above again (THROUGHPUT CHECK OPEN). CI (``make ci``) on a clean clone of
b01d22f passed 15 of 15 steps, the throughput step among them.

A second ``make signoff THREADS=8`` on a clean clone of commit 58adfe0,
which runs ``make throughput`` as its last step, built the same layouts
again (same DEFs) and ended::

    SIGNOFF PASS nias_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nias_prc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    CHECKS PASS
    THROUGHPUT MISS: 15 of 369 code blocks spanning 2048 REs or more held the source back for 98562 cycles
    THROUGHPUT CHECK OPEN: back_end_throughput stands in signoff/pending
    every level SIGNOFF PASS, own checks pass; open in signoff/pending: back_end_throughput

Not done
--------

* No RTL or layout change. The layouts, sign-off figures and hand-off views
  are release 1.7's; the release bars and the hand-off were not run again on
  the rebuild.
* The throughput rule is judged in the back end's testbench, whose front end
  is a model of the credit loop; the top testbench has no case below six
  positions.
