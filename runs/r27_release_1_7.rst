Release 1.7: two words of one row per issue in the back end
=============================================================

An engine fell below one RE per cycle at 64QAM on small soft buffers and
short runs of the buffer. With a source that offers stream 3 one beat in
eight cycles, two code blocks of P 40 held the source back at 13 slots on
Zc 72, Ncb 577, F 379 (runs of 197 positions and of one) and at 369 on Zc 2,
Ncb 40, F 11 (Nnf 29). Release 1.7 changes the partition's back end and lays
out both levels again (runs b16 and t26); the top's RTL did not change.

Cause
-----

Every word costs its single-port bank a read and a write, so a bank takes
words of different rows at one in two cycles, and each bit stream has one
slot per bank. A run end closes a partial word beside the next run's first
word of the same bank, so with short runs a stream needs its slot again
before the combiner, taking the oldest word first, has emptied it, and all
six streams stall. On a buffer of a few dozen positions the six streams'
words of one bank exceed the bank's rate outright (Zc 2, Ncb 40, F 11:
18 words of bank 0 in 29 cycles against 14.5).

Fix
---

A cycle model of the aligners, slots, combiner and bank ports (a scratch
script, which matches the back end testbench's stall counts on the reported
geometries) ranked the changes on the same 602 random small buffers and
short runs at 64QAM:

=========================================================  ===============  =============
Back end                                                   Blocks stalled   Synth. area
=========================================================  ===============  =============
Release 1.6                                                113              --
Two words of one row per issue with a pipeline copy of     21               --
the second, skipped writes, forwarded issue on a write
cycle (one slot per bank)
The same, second word kept in its slot until its add, the  25               +219 um2 (b)
full slot of an emitting stream picked first (kept)
Two shared entries per stream instead of a slot per bank,  5                +353 um2 (b)
second word kept in its entry
The same without hold registers (trial b16a)               7                +259 um2 (b)
=========================================================  ===============  =============

(b) the back end synthesized alone, against release 1.6's 5,586.5 um2, with
the queue of 32 entries (the last row from its build with 28 entries plus the
kept design's difference at 28).

At partition level the kept design synthesized at 10,034.4 um2 with the queue
of 28 entries (release 1.6: 9,866.0), and the shared entries without hold
registers at 10,145.3 even with a queue of 26 (b16a). The first was chosen for
area.

The shared entries stall far less, but b16a routed at 56.2%, outside the
boundary check's 53% plus three points in the frozen outline. The kept design routes at 55.7% (b16). To pay for it the
de-interleaver's queue went from 32 to 28 entries: in the top testbench 24
entries hold the source back in test=workload and test=full_rate, and 25 do
not, so 28 leave three to spare.

Tests
-----

- New top case ``small_buffer`` (after ``pattern_commit`` in one run, since
  sign-off's bench takes twelve runs at most): six paced streams on six small
  buffers or short runs, two more blocks with Nnf 6 on the last stream. On
  release 1.6's RTL it fails (streams 1, 0 and 2 held back by their credit
  flags); on release 1.7 it passes.
- The back end's testbench gains an edge set of eight directed geometries
  (claimed stall-free) and random small and short sets (reported). With
  seed 1 it passes on release 1.7 and fails on release 1.6's RTL (4 of the 8
  edge blocks stall, 2,991 cycles).
- The first sign-off of b16 drew a partition mutant that survived the bench:
  bank 1's direct issue stuck off (mutant 99), so every word of that bank
  goes through its hold register. Its one cycle of delay shows only where
  most words of a bank issue directly. The case's two Nnf 6 blocks catch it
  in the mutated netlist of that draw (stream 5 held back) and pass on the
  design.

- The first sign-off of t26 drew a top mutant that survived: in engine 2's
  combiner, bank 1's slot 3 left out of the oldest-of-row check of the
  priority pick (mutant 8), so a word can pass an older word of its row. The
  case's blocks were order-free, as the generator makes them by default. The
  Nnf 6 blocks on streams 2 and 5, and two more on stream 2 (Zc 6, Ncb 145,
  F 15 and Zc 8, Ncb 161, F 31, RV 3, P 23), now carry noise alone on their
  data REs, as test=segment's order blocks do. The same change made in the
  RTL fails the case (stream 2, LLR mismatch) and trips the combiner's order
  assertion in the back end's testbench; the design passes.
- The first top layout (t26 before its ECO) reached g_engine[2]'s clk pin with
  an M5 via 0.555 um into the partition, on the pin's own metal that the
  abstract joins to the pin, and the layer plan check failed on that one
  shape. The top's ECO stage now routes such nets again with M4 and M5
  blocked beyond the pin strip inside every partition (one net, 0 router
  violations).

Back end testbench, release 1.6's RTL and release 1.7's, same sets (``make
back-stress`` binary with the given plusargs)::

  seed  set            release 1.6                 release 1.7
  1     edge (8)       4 stalled, 2,991 cycles     0
  1     small (64)     9 stalled, 13,047 cycles    3 stalled, 3,634 cycles
  1     short (48)     4 stalled, 2,035 cycles     1 stalled, 50 cycles
  2     small (300)    52 stalled, 101,389 cycles  25 stalled, 38,100 cycles
  2     short (150)    12 stalled, 8,077 cycles    7 stalled, 2,882 cycles
  3     small (300)    43 stalled, 54,959 cycles   22 stalled, 30,285 cycles
  3     short (150)    10 stalled, 10,023 cycles   4 stalled, 3,610 cycles

Seeds 2 and 3 ran with ``+like=0 +phase=0 +same=0 +random=0 +small=300
+short=150``. Most remaining stalls have Nnf under 30. The mend does not meet
the throughput rule on every geometry, which stays open.

Sign-off
--------

``make signoff`` on commit be9a57d (with the documents of this release still
being edited, no build input among them) gave SIGNOFF PASS for
``nias_engine`` (b16, 28 checks) and ``nias_prc`` (t26, 29 checks), and every
own check passed::

  PASS utilization: 55.7% of a 174.96 x 116.64 um core (target 53% +- 3); spare cells 28.6 um2 more, 55.9% with them
  PASS layer plan
  SIGNOFF PASS nias_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nias_prc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  every level SIGNOFF PASS, own checks pass

The partition's release bars passed on b16 (SIGNOFF PASS, 29 checks).
``make handoff`` built 31 views from b16 and t26 and read them back
(HANDOFF READBACK PASS). The top's release bars passed on t26 (SIGNOFF PASS, 30
checks).

Mutant survivors: partition 26 (``llr_info``'s reset value) and 95 (the hold
flag's reset), as in release 1.6 under other numbers; top 22 and 29, as
before. Both levels' earlier survivors of this release (99 and 8) are caught
by ``small_buffer``.

Before and after
----------------

=====================================  =================  =================
Figure                                 b15, t25           b16, t26
=====================================  =================  =================
Partition cells, synthesis             38,776             41,301
Partition synthesized area             9,866.0 um2        10,034.4 um2
Partition utilization after routing    55.0% (55.2%)      55.7% (55.9%)
Partition setup at SS / hold at FF     +55.2 / +9.9 ps    +55.3 / +6.3 ps
Partition IR drop (VDD, VSS)           0.452%, 0.417%     0.857%, 0.47%
Partition power at TT                  51.1 mW            50.9 mW
Top setup at SS / hold at FF           +84.3 / +9.5 ps    +67.6 / +9.3 ps
Flat setup at SS / hold at FF          +55 / +10 ps       +54 / +9 ps
Top IR drop (VDD, VSS)                 1.379%, 1.459%     1.37%, 1.453%
IR drop of both levels                 1.910%             2.310%
Partition / top placed cells           43,705 / 35,555    46,502 / 35,633
Top global-route overflow              76                 15
Coverage, partition (lines/branches)   98.94 / 98.13%     98.99 / 98.22%
Coverage, top (lines/branches)         99.12 / 98.56%     99.14 / 98.60%
Mutants, partition (all / control)     29 of 30, 19/20    29 of 30, 19/20
Mutants, top (all / control)           28 of 30, 20/20    28 of 30, 20/20
SLVT, partition / top                  2.4% / 7.3%        4.4% / 7.7%
Partition's bench runs in sign-off     47 s               70 s
=====================================  =================  =================

The partition's worst VDD node sits at two macro clock buffers in the row
sliver at the north edge between the first two macros (x 48 um), 6.0 mV
below the supply; it was 3.2 mV on b15.

Not done
--------

- The throughput rule is not met on every geometry (see Tests); the mend
  that would meet more of it does not fit the frozen outline.
- No valid second build from a clean checkout this release: one ran on
  commit be9a57d's tree, and its partition gave SIGNOFF PASS, but processes
  of its top sign-off were stopped by hand to free the machine, and that
  sign-off failed in the checks whose timing sessions were stopped.
- DRC ran one draw of windows at each level, as before.
- CI's steps (``scripts/ci.sh``) on a clean clone of commit be9a57d with an
  empty HOME passed 14 of 14.
