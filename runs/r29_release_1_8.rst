Release 1.8: merged streams, a bank swap and a hold queue in the back end
=========================================================================

An engine took less than one RE per cycle at 64QAM on buffers of one to five
positions, down to one RE in six cycles at Nnf 1, and on some small buffers
and short runs of the buffer. ``make throughput`` (seed 1) found 15 of 369 code
blocks of 2,048 REs or more holding the source back for 98,562 cycles (run
record "Throughput left open"). The order and grouping of the adds into one
position are the specification's own rule, not a requirement, so release 1.8
may group the LLRs that meet one position where the banks cannot keep up.
Release 1.8 changes the partition's back end and lays out both levels again
(runs b17 and t27); the top's RTL did not change.

Cause
-----

A bank applies at most two words of one row per issue through its single
port. On a buffer of under six positions the six streams close a word at
almost every data RE, all in one or two rows, so a bank must take up to six
adds to one position per cycle. Above that, a run end leaves a stream's slot
two to five data REs to empty in, and a bank that serves cold rows of other
streams at one word in two cycles does not empty it in time. Words of
streams that start at one position reach one bank together, all in one row.

Fix
---

- Streams that start at one position are merged on a buffer of up to 64
  positions, or where a run end leaves a slot under five data REs to empty
  in: the lowest of each set packs the saturated sum of their LLRs of each
  data RE, and the others stay idle. The rule depends only on Zc, Ncb, F and
  nd. The locked cases replay unchanged under it (segment's order blocks have
  Nnf 83 and 84 and no tight run end).
- Past the filler the banks of a row swap where that lets a stream's words
  alternate banks, or where the one pair that must share a bank has more data
  REs to empty in.
- Each bank has a hold queue of two entries. A word whose stream needs its
  slot now joins the queue behind the held word of its row, and only the
  head's row keeps its words waiting to go with it.
- The head of the queue issues without a read when its row is in the write
  stage, and takes its old value from the post-write stage.
- To pay for it, lanes outside a word carry 0 instead of a mask (adding 0
  changes nothing), the drain keeps a waiting beat on the macro outputs
  instead of a skid register, the age matrices keep one half, and the written
  flags cover the 250 rows in use.

Back end testbench in Verilator, each step on the one before, seed 1 with the
hard set of release 1.7 (12 geometries) until the last two rows, which add up
seeds 1 to 13 with a hard set of 19 (the misses of other seeds added):

===========================================================  ===============================
Back end                                                     Code blocks of 2,048 REs held
===========================================================  ===============================
Release 1.7                                                  16 of 367, 101,527 cycles
Streams that start together merged on up to 64 positions;    4 of 367, 640 cycles
run 1's first word in the other bank
Swap chosen by emptying time                                 3, 398 cycles
Hold queue of two entries                                    2, 332 cycles
Urgent words join the queue behind their row                 1, 104 cycles
Merge also where a run end leaves under five data REs        0
(every period of 1 to 5), forwarding from the write stage
The same, seeds 1 to 13                                      97 code blocks
Only the head's row waits; picked words in the write stage   57 code blocks
join the queue (kept)
===========================================================  ===============================

The commit message of 165c852 gives 84 for the second last row, a miscount of
the same runs. The misses of other seeds became the hard set's new geometries,
and a ten-position buffer that the kept design misses brought it to 21.
A third queue entry, tried on the kept design's predecessor, cleared two
geometries and made the ten-position buffer worse, and was left out.

Synthesis of the partition: 10,034.8 um2 (release 1.7: 10,034.4). The first
build of release 1.8 (commit 3d457e4, trial b17a) routed at 56.2%, outside the
boundary check's 53% plus three points: its clock tree took 95 more buffers
and its setup repair after the tree 298 more cells than release 1.7's on the
same placement utilization (54.7%). Taking the second entry's row out of the
pick's exclusion and the write-stage compare off the direct issue took row
compares off the path from the slots to the stall. The kept build's setup
repair after the tree placed 258 cells (b17a 470, release 1.7 172) and its
tree 773 smaller buffers of 119.0 um2 (b17a 130.1, release 1.7 88.9), and it
routes at 55.8%, 0.2 points inside the bound.

Tests
-----

- small_buffer gains, on stream 3, two code blocks each of Nnf 1 (Zc 2, Ncb
  17, F 16) and Nnf 5 (Zc 18, Ncb 147, F 142, RV 3). On release 1.7's RTL the
  case fails (stream 3 held back by its credit flag, 79,417 credit waits); on
  release 1.8 stream 3 runs at 1.000 RE per cycle.
- The partition's sign-off draw on b17 left mutant 97 alive: a bank's direct
  issue held off, so each picked word goes through the queue. small_buffer now
  also gives stream 0, which the partition's bench observes, two code blocks of
  P 18 with 10 data symbols on Zc 3, Ncb 42, F 23, RV 2 (60c5733), which catch
  it in bank 0 (stream 0 held back, 206 credit waits). The partition's release
  run with them still left 97 alive, in bank 1, so stream 0 also takes a block
  of P 32 with 7 data symbols on Zc 2, Ncb 21, F 16, RV 1 (aceaf29), which
  catches it in either bank. The design passes; the sign-off runs below predate
  these blocks.
- The top's draw on t27 left 1, 101 and 104 alive (see Sign-off). A block on
  stream 4 (Zc 5, Ncb 120, F 40, no first run) catches 101, as the draws of CI
  on commits b66c8dd and 753ecd2 and of the top's release run show; they left
  1, 22, 29 and 104.
- The back end's testbench follows the merge rule, prints each stalled
  block's pieces, and its hard set holds 21 geometries, six of which still
  hold the source back.

``make throughput`` (simulator, seed 1)::

  SET hard   blocks 21 stalled 7 stall_cycles 633 worst 180 held 594
  THROUGHPUT MISS: 6 of 378 code blocks spanning 2048 REs or more held the source back for 594 cycles
  THROUGHPUT CHECK OPEN: back_end_throughput stands in signoff/pending

Sign-off
--------

``make signoff THREADS=8`` on a clean clone of commit 165c852 gave SIGNOFF PASS
for ``nias_engine`` (b17, 27 checks) and ``nias_prc`` (t27, 29 checks), and every
own check passed::

  PASS utilization: 55.8% of a 174.96 x 116.64 um core (target 53% +- 3); spare cells 28.6 um2 more, 56.0% with them
  FLAT TIMING PASS
  SIGNOFF PASS nias_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nias_prc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  CHECKS PASS
  THROUGHPUT CHECK OPEN: back_end_throughput stands in signoff/pending
  every level SIGNOFF PASS, own checks pass; open in signoff/pending: back_end_throughput

The clone had no lock folder beside it when the partition was signed off, so
its lock check did not apply; a run of the lock check alone on the same
checkout passed (3 of 3), and the top's run compared the lock. The same RTL
built in the working tree gave the partition's final DEF byte for byte.

The release bars ran on the same layouts from a clean clone of commit a2972e0
(its tests hold small_buffer's blocks up to 13df96a): SIGNOFF PASS for
``nias_engine`` (29 checks, the lock compared) and ``nias_prc`` (30 checks).
``make handoff`` built 31 views from b17 and t27 and read them back::

  PASS model nias_prc_SS.lib: 1146 port slacks compared, 0 beyond +2.0 or -55.0 ps, largest difference -48.0 ps
  PASS abstract nias_prc.lef: 688 pins, 333 supply straps on M8 M9, 576716 routed and block shapes under 14491 obstructions on 7 layers
  HANDOFF READBACK PASS

CI (``make ci``) on clean clones: 15 of 15 steps passed on commit b66c8dd and
on commit 753ecd2.

Mutant survivors: partition 8 (a reset value of ``llr_info``, as before under
another number) and 97 (a bank's direct issue held off); top 22 and 29 as
before, and 1 (stream 0's slot of bank 0 in engine 0 never matched to the held
row), 101 (engine 4's aligners without the bank swap after a wrap) and 104
(engine 3's bank taking an empty write stage as a forward source). small_buffer
has since gained blocks that catch 97 in either bank and 101. A test for 1 in
the RTL caught it with the whole of bank 0's match held off, but not with the
one slot's, which changes only how soon that slot's words leave. 104 gives
only unknown data after reset in the RTL and differs from the design only
where a code block's first access to a row follows the previous block's last
write of that row with nothing in between. Both stay open.

Before and after
----------------

=====================================  =================  =================
Figure                                 b16, t26           b17, t27
=====================================  =================  =================
Partition cells, synthesis             41,301             41,467
Partition synthesized area             10,034.4 um2       10,034.8 um2
Partition utilization after routing    55.7% (55.9%)      55.8% (56.0%)
Partition setup at SS / hold at FF     +55.3 / +6.3 ps    +56.1 / +10.7 ps
Partition IR drop (VDD, VSS)           0.857%, 0.47%      0.433%, 0.377%
Partition power at TT                  50.9 mW            51.2 mW
Top setup at SS / hold at FF           +67.6 / +9.3 ps    +49.1 / +10.3 ps
Flat setup at SS / hold at FF          +54 / +9 ps        +56 / +10 ps
Top IR drop (VDD, VSS)                 1.37%, 1.453%      1.382%, 1.462%
Partition / top placed cells           46,502 / 35,633    46,643 / 35,724
Top global-route overflow              15                 21
Coverage, partition (lines/branches)   98.99 / 98.22%     99.27 / 98.55%
Coverage, top (lines/branches)         99.14 / 98.60%     99.32 / 98.78%
Mutants, partition (all / control)     29 of 30, 19/20    29 of 30, 19/20
Mutants, top (all / control)           28 of 30, 20/20    27 of 30, 18/20
make throughput, blocks held (seed 1)  15 of 369          6 of 378
=====================================  =================  =================

The partition's worst VDD point is still at a macro clock buffer in the row
sliver at the north edge (clkbuf_macro_4), now 3.03 mV below the supply
against 6.0 mV on b16.

Not done
--------

- The throughput rule is not met on six directed code blocks (five
  geometries) of the back end's testbench (see Tests), and stays open.
- The kit's behavioural model of the SRAM drives its outputs unknown while the
  chip enable is low; the drain relies on the project's model, which holds
  them (specification, Known weaknesses).
- Mutants 1 and 104 of t27's draw have no test that catches them.
- Top setup at SS is +49.1 ps, 0.9 ps under release 1.2's aim of +50 ps at the
  top (design review E1); sign-off passes.
- CI (``make ci``) took about 27 minutes of steps on commit 753ecd2 (15 of 15
  passed), over its 20-minute aim, most of it the top's mutants.
- The top spare map's worst reach to a group reads 117.6 um, against about
  31 um from the DEF by a rough check; the figure was not checked further.
- DRC ran one draw of windows at each level, as before.
