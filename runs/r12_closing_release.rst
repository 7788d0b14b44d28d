Closing run and release 1.0
===========================

Release 1.0 is commit 6386f98. From a clean checkout of that commit, with an
empty build folder, ``make signoff THREADS=12`` rebuilt both levels from the
sources to GDS, signed off each level and ran the own checks; it exited 0 after
102 minutes. The partition of this run is b7 and the top t11. ``signoff run
--release`` then ran at each level in a folder of its own, and ``make handoff``
built the hand-off views from the two layouts.

b7 is byte for byte the layout of b6 (run record r10): its DEF and synthesized
netlist are equal to those of b6. t11 is byte for byte the layout of t10 (run
record r11).

Sign-off
--------

::

  SIGNOFF PASS nias_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nias_prc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SCAN SHIFT PASS: 6 chains, 10567 flops
  SCAN SHIFT PASS: 46 chains, 72477 flops
  FLAT TIMING PASS
  BOUNDARY PASS
  IR SHARE PASS
  CHECKS PASS
  both levels SIGNOFF PASS, own checks pass

The partition's run found no lock to compare in the clean clone's surroundings,
so its lock check was not applicable; the release runs below compared the lock
at both levels and passed it. ``record`` wrote the figures of both runs to
runs/signoff.csv, which is committed with this record.

=========================  ==========================  ==============  ==============  ============
Figure                     b4 / t6                     b7              t11             Limit
=========================  ==========================  ==============  ==============  ============
setup func SS              +38.7 / +39.4 ps            +55.2 ps        +98.3 ps        >= 0
setup func TT              +177.7 / +176.6 ps          +206.5 ps       +202.9 ps       >= 0
hold func FF               +6.1 / +10.8 ps             +10.6 ps        +10.0 ps        >= 0
hold func SS               +20.4 / +28.0 ps            +23.5 ps        +26.6 ps        >= 0
setup shift SS             +4.56 / +4.12 ns            +4.61 ns        +4.09 ns        >= 0
port skew SS               11 / 11 ps                  8.0 ps          19.0 ps         50 ps
port skew, largest corner  --                          10.1 ps (FF)    19.0 ps (SS)    50 ps
placed cells               47,508 / 52,750             47,795          35,866          --
SLVT share, final          2.4 / 9.0%                  2.0%            3.7%            32%
IR drop, worse rail        0.475 / 1.569%              0.587%          1.559%          1.0 / 2.0%
power at TT (workload)     55.0 / 345.9 mW             54.6 mW         342.7 mW        --
coverage lines / branches  98.8 / 98.0%, 99.0 / 98.6%  98.95 / 98.19%  99.12 / 98.70%  90%
mutants all, control       28/30 / 26/30 (all)         28/30, 20/20    28/30, 20/20    26/30, 14/20
DRC windows read           47 / 314                    47 of 234       314 of 1,566    --
DRC rules beyond stock     0 / 0                       0               0               0
router markers (own)       0 / 42                      0               0               --
=========================  ==========================  ==============  ==============  ============

The port skew at SS is the SS item of each level's clocks check, 7.98 ps on
b7 and 18.96 ps on t11. b6's record gives the same 8.0 ps for the same layout.
The figure that sign-off's report records as ``port_skew_ns`` is the largest
over the three corners. On b7 that is 10.14 ps at FF (9.27 ps at TT), and on
t11 it is the SS figure. Every other figure of the b7 and t11 columns agrees
with the two reports. The SLVT shares are not in them and agree with the stage
reports.

Cells at every stage, from the stage reports (no withdrawn cell at any stage):

=====================  ==============  ==============
Stage                  nias_engine     nias_prc
=====================  ==============  ==============
synthesis              42,813 (1.7%)   24,800 (2.1%)
placement              45,108 (2.0%)   31,211 (7.6%)
clock tree             46,419 (2.0%)   33,769 (3.5%)
detailed route         47,413 (2.0%)   35,866 (3.7%)
final                  47,795 (2.0%)   35,866 (3.7%)
ECO                    47,795 (2.0%)   35,866 (3.7%)
=====================  ==============  ==============

The share in parentheses is SLVT. All levels hold 6 x 47,795 + 35,866 =
322,636 placed cells.

The own checks' figures: the scan shift passed through every chain of both
levels; flat timing gave setup +55 ps at SS and hold +10 ps at FF in both
modes; the boundary check passed 42 items, the partitions' insertion within
24.2 ps of the top's mean at SS and no obstruction in front of any of the 589
edge pins; the IR shares were 0.587% of 1.0% in the partition and 1.559% of
2.0% at the top, 2.146% of 3% in all.

Release
-------

``signoff run signoff/nias_engine.toml --release`` (65 minutes at -j 4, beside
the top's sign-off) gave::

  SIGNOFF PASS nias_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/nias_prc.toml --release`` (57 minutes at -j 10) gave::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nias_prc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared the lock and the recorded figures, and found nothing
open. runs/r12_release_signoff_excerpt.txt holds the check lines of the top's
release run.

Hand-off
--------

``make handoff THREADS=2`` (3 minutes) copied the judged layouts' GDS, netlists,
partition views and sign-off's parasitics, wrote the top's abstract and its
timing model at each corner, one corner a session, and the stand-alone SDC of
each mode and level, then read each top view back::

  PASS model nias_prc_SS.lib: 1148 port slacks compared, 0 beyond +2.0 or -46.1 ps, largest difference -34.2 ps
  PASS model nias_prc_TT.lib: 1148 port slacks compared, 0 beyond +2.0 or -41.7 ps, largest difference -8.2 ps
  PASS model nias_prc_FF.lib: 1148 port slacks compared, 0 beyond +2.0 or -30.6 ps, largest difference -26.1 ps
  PASS abstract nias_prc.lef: 688 pins, 333 supply straps on M8 M9, 614610 routed and block shapes under 74459 obstructions on 7 layers
  HANDOFF READBACK PASS
  build/handoff/manifest.txt: 29 views

The manifest as first written marked 12 views as made with local changes: the
only change in the checkout was runs/signoff.csv, which ``make signoff
--record`` writes. The manifest was written again from the same views by the
script of commit 90e9ca9, which leaves that file out of its test; the 29
checksums are the same in both. ASAP7 has one set of RC rules, so the three
SPEF files of a level are one extraction.

DRC windows
-----------

Each sign-off draw runs the deck on a fifth of the die's windows of about
10 um, favouring the dense ones. Further draws (``--only drc --seed N``, each
in its own folder) ran on the release layouts beside the release runs, and
``scripts/drc_windows.py`` counted the windows that the draws read together.
Every draw found no rule beyond a stock block's.

===========  ==============  ===========  =========  ==========================
Level        Draws (seed)    Windows      Die share  Pin edge read
===========  ==============  ===========  =========  ==========================
nias_engine  default, 2, 3   93 of 234    39.7%      11 of 17 windows (67.0%)
nias_prc     default, 2      450 of 1566  28.7%      34.1 to 85.3% a partition
===========  ==============  ===========  =========  ==========================

At the top the default draw and the draw of seed 2 (42 minutes at -j 12)
read 92.8% of the spine together (135 of 174 windows), and 63.1%, 81.5%,
81.5%, 85.3%, 34.1% and 44.6% of the strips in front of the six partitions'
pins; the seed-2 draw added 136 windows to the default one's 314. The release
run drew the default's windows again. From the overlap of two draws on t6 and b4, about 19 more top
draws and 11 more partition draws were estimated to be needed before the union covers the
spine and every pin edge, at about 40 minutes a top draw on 12 cores. The rest
of the die has not been judged by DRC.
