Release 1.1
===========

Release 1.1 is commit 04212b9. From a clean checkout of that commit, with an
empty build folder, ``make signoff THREADS=12`` rebuilt both levels from the
sources to GDS, signed off each level and ran the own checks; it exited 0
after 63 minutes. The partition of this run is b8 and the top t16. ``make
handoff`` then built the hand-off views, and ``signoff run --release`` ran at
each level in a folder of its own.

b8 is b7's layout byte for byte: its DEF, netlist, GDS and timing views have
the checksums of the same files from a clean rebuild of release 1.0's commit,
and only its abstract differs (runs/r13_layer_plan.rst). t16 is t15 byte for
byte (top DEF and netlist), the run on which the scan order fix was judged.

Sign-off
--------

::

  SIGNOFF PASS nias_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nias_prc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SCAN SHIFT PASS: 6 chains, 10567 flops
  SCAN SHIFT PASS: 46 chains, 72477 flops
  FLAT TIMING PASS
  BOUNDARY PASS
  FIGURE layer_plan_shapes 0
  PASS layer plan
  IR SHARE PASS
  CHECKS PASS
  both levels SIGNOFF PASS, own checks pass

The clean checkout stood where neither level's run found a lock to compare,
so the lock check was not applicable in both; the release runs below compared
the lock at both levels and passed it. ``record`` wrote the figures of both
runs to runs/signoff.csv, which is committed with this record. Against
release 1.0 the partition's figures are the same, and the top's changed as
follows.

=========================  ==============  ==============  ==============  ============
Figure                     b7 / t11        b8              t16             Limit
=========================  ==============  ==============  ==============  ============
setup func SS              +55.2 / +98.3   +55.2 ps        +14.0 ps        >= 0
setup func TT              +206.5 /        +206.5 ps       +142.5 ps       >= 0
                           +202.9 ps
hold func FF               +10.6 / +10.0   +10.6 ps        +7.6 ps         >= 0
hold func SS               +23.5 / +26.6   +23.5 ps        +25.7 ps        >= 0
setup shift SS             +4.61 / +4.09   +4.61 ns        +4.11 ns        >= 0
port skew func SS (clk)    8.0 / 19.0 ps   8.0 ps          16.8 ps         50 ps
placed cells               47,795 /        47,795          37,098          --
                           35,866
SLVT share, final          2.0 / 3.7%      2.0%            11.0%           32%
IR drop, worse rail        0.587 / 1.559%  0.587%          1.560%          1.0 / 2.0%
power at TT (workload)     54.6 / 342.7    54.6 mW         344.0 mW        --
wire length                281 / 660 mm    281 mm          793 mm          --
coverage lines / branches  98.95 / 98.19,  98.95 / 98.19%  99.12 / 98.70%  90%
                           99.12 / 98.70%
mutants all, control       28/30, 20/20    28/30, 20/20    28/30, 20/20    26/30, 14/20
DRC windows read, default  47 / 314        47 of 234       314 of 1,566    --
DRC rules beyond stock     0 / 0           0               0               0
router markers (own)       0 / 0           0               0               --
layer plan shapes          -- / 94,950     --              0               0
=========================  ==============  ==============  ==============  ============

The report's ``port_skew_ns`` is the largest over both modes and the three
corners: 10.1 ps at FF on b8, and 26.7 ps on t16, in shift mode at SS, where
the limit is 0.5 ns. In the functional mode t16 gives 16.8, 17.4 and 18.2 ps
at SS, TT and FF.

Cells at every stage, from the stage reports (no withdrawn cell at any stage):

=====================  ==============  ==============
Stage                  nias_engine     nias_prc
=====================  ==============  ==============
synthesis              42,813 (1.7%)   24,800 (2.1%)
placement              45,108 (2.0%)   32,170 (7.9%)
clock tree             46,419 (2.0%)   34,586 (6.3%)
detailed route         47,413 (2.0%)   37,086 (11.0%)
final                  47,795 (2.0%)   37,086 (11.0%)
ECO                    47,795 (2.0%)   37,098 (11.0%)
=====================  ==============  ==============

The share in parentheses is SLVT. All levels hold 6 x 47,795 + 37,098 =
323,868 placed cells.

The own checks' figures: the scan shift passed through every chain of both
levels; flat timing gave setup +16 ps at SS and hold +8 ps at FF in the
functional mode, and setup +4.06 ns and hold +8 ps in shift mode; the
boundary check passed 42 items, each partition's insertion within 27.4 ps of
the top's mean at SS; the layer plan check found no top shape off the plan,
allowing 3,627 M5 shapes of the pins' own wires in the strip and 4,224 supply
strap landings; the IR shares were 0.587% of 1.0% in the partition and
1.560% of 2.0% at the top, 2.146% of 3% in all.

Release
-------

``signoff run signoff/nias_engine.toml --release`` (56 minutes at -j 3, beside
the top's sign-off and the hand-off) gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS nias_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/nias_prc.toml --release`` (56 minutes at -j 8, beside a
DRC draw) gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nias_prc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared the lock and the recorded figures, and found nothing
open. runs/r14_release_signoff_excerpt.txt holds the check lines of the top's
release run. A first release run of the partition was started in a folder
where no lock could be found, and was stopped once its lock check showed as
not applicable; the run above was started again where the lock is found.

Hand-off
--------

``make handoff THREADS=4`` (2 minutes) copied the judged layouts' GDS,
netlists, partition views and sign-off's parasitics, wrote the top's abstract
and its timing model at each corner, one corner a session, and the stand-alone
SDC of each mode and level, then read each top view back::

  PASS model nias_prc_SS.lib: 1148 port slacks compared, 0 beyond +2.0 or -56.8 ps, largest difference -16.6 ps
  PASS model nias_prc_TT.lib: 1148 port slacks compared, 0 beyond +2.0 or -41.9 ps, largest difference -13.1 ps
  PASS model nias_prc_FF.lib: 1148 port slacks compared, 0 beyond +2.0 or -34.3 ps, largest difference -11.0 ps
  PASS abstract nias_prc.lef: 688 pins, 333 supply straps on M8 M9, 643343 routed and block shapes under 12743 obstructions on 7 layers
  HANDOFF READBACK PASS
  build/handoff/manifest.txt: 29 views

The manifest marks 23 views as built at commit 04212b9c6f22 with no local
change, and the six SPEF files as sign-off's extraction of each level's run.
ASAP7 has one set of RC rules, so the three SPEF files of a level are one
extraction. The partition's abstract in the hand-off is the closed abstract that the top was
routed and signed off against.

DRC windows
-----------

Each sign-off draw runs the deck on a fifth of the die's windows of about
10 um, favouring the dense ones. Further draws (``--only drc --seed N``, each
in its own folder) ran on the release layouts beside and after the release
runs, and ``scripts/drc_windows.py`` counted the windows that the draws read
together, by region. Every draw passed and found no rule beyond a stock
block's (16 such rules at the top, 11 in the partition, not judged). The
release runs drew the default windows again and add none.

=============  ======================  ===========  =========
Level          Draws (seed)            Windows      Die share
=============  ======================  ===========  =========
nias_engine    default, 2 to 11        150 of 234   64.1%
nias_prc       default, 2 to 8         926 of 1566  59.1%
=============  ======================  ===========  =========

At the partition the draws added 47, 30, 16, 19, 8, 6, 10, 6, 3, 3 and 2
windows in turn. The default draw with seeds 2 and 3 read 93 windows,
as release 1.0's three draws of the same seeds did on the same GDS. Along the pin edge 15
of the 17 windows were read (87.6% of the edge strip). The two not read lie
at x 109.6 to 119.5 um and 149.4 to 159.4 um.

At the top the draws added 314, 133, 112, 103, 80, 69, 55 and 60 windows.
By region:

==============================  =======  =====  =======  ===========
Region                          Windows  Read   Covered  Unread, die
==============================  =======  =====  =======  ===========
spine                           174      159    97.7%    0.10%
channels                        108      105    98.8%    0.05%
margins                         166      84     50.6%    3.27%
pin strips, partitions 0 to 3   17, 18   all    100%     0
pin strip, partition 4          17       11     64.9%    0.10%
pin strip, partition 5          17       11     63.1%    0.10%
die pins, west and east         3, 1     all    100%     0
die pins, north                 22       14     60.5%    0.05%
band windows, partition 0 to 5  247-260  122-   49.5 to  1.65 to
                                         179    65.9%    2.44% each
rest                            0        --     --       --
==============================  =======  =====  =======  ===========

A window belongs to each region that it touches, so the regions overlap.
Every window over a partition holds part of one of its M6 bands, which lie
5.376 um apart, so the band windows are the whole of the partitions and
"rest" is empty. The band windows of the six partitions, 12.6% of the die
unread between them, are the largest part left. The spine's 15 unread
windows all lie in the east column (x 405 to 573 um), where the strips in
front of partitions 4 and 5 also miss six windows each, and the north pins'
eight at x 247 to 366 um. 40.9% of the die was not read by any draw and is
unchecked by DRC. The draws favour the dense windows, and the last ones at
each level added the fewest, so further draws would cover the rest slowly.
runs/r14_drc_windows_excerpt.txt holds the count's output at both levels,
with the windows not read in each required region ("NOT COVERED" marks a
region that the draws do not cover whole).
