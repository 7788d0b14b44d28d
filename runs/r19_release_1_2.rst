Release 1.2
===========

Release 1.2 is commit b4de38d. From a clean checkout of that commit, beside
the locked limits and testbench, with an empty build folder, ``make signoff
THREADS=12`` rebuilt both levels from the sources to GDS, signed off each
level and ran the own checks; it exited 0 after 58 minutes. The partition of
this run is b9 and the top t19. ``make handoff`` then built the hand-off
views and read them back, and ``signoff run --release`` ran at each level in
a folder of its own.

b9 is b8's layout byte for byte: its DEF, netlist, GDS, abstract and the
three timing views have the checksums of the same files from the rebuild of
release 1.1's commit in this session. t19 is t18 byte for byte (top DEF and
GDS), the run on which the flow was judged (run record "Spine recovery,
integrated").

Sign-off
--------

::

  SIGNOFF PASS nias_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nias_prc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SCAN SHIFT PASS: 6 chains, 10567 flops
  SCAN SHIFT PASS: 46 chains, 72477 flops
  FLAT TIMING PASS
  BOUNDARY PASS
  FIGURE layer_plan_shapes 0
  PASS layer plan
  IR SHARE PASS
  CHECKS PASS
  both levels SIGNOFF PASS, own checks pass

The clean checkout stood where the lock is found, and the lock check passed
at both levels. The release runs:

::

  SIGNOFF PASS nias_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS nias_prc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` built 29 views with their manifest, and every readback
passed::

  PASS model nias_prc_SS.lib: 1148 port slacks compared, 0 beyond +2.0 or -54.7 ps, largest difference -18.4 ps
  PASS model nias_prc_TT.lib: 1148 port slacks compared, 0 beyond +2.0 or -42.9 ps, largest difference -12.9 ps
  PASS model nias_prc_FF.lib: 1148 port slacks compared, 0 beyond +2.0 or -34.1 ps, largest difference -18.5 ps
  PASS abstract nias_prc.lef: 688 pins, 333 supply straps on M8 M9, 598691 routed and block shapes under 14145 obstructions on 7 layers
  HANDOFF READBACK PASS

The hand-off's ``clk`` budgets now refer to ``g_bus[1].u_stage.out_payload[116]``,
a bus stage register, at SS (t16: the descriptor queue slot register
``u_desc_queue.g_stream[0].g_slot[1].value[20]``), and the ``pclk`` budgets to
``u_apb_regs.noise_floor[10]``.

Against release 1.1
-------------------

The partition's figures are b8's. The top's, from sign-off's report, the
stage reports, ``make top-buffer-classes``, ``make clock-insertion`` and
``make power-corners`` on each release build:

=================================  ==============  ==============  ============
Figure                             t16             t19             Limit
=================================  ==============  ==============  ============
setup func SS / TT / FF            +14.0 / +142.5  +62.4 / +165.0  >= 0
                                   / +186.1 ps     / +207.4 ps
hold func SS / FF                  +25.7 / +7.6    +26.2 / +9.7    >= 0
                                   ps              ps
hold shift SS / FF                 +25.7 / +7.6    +26.2 / +9.7    >= 0
                                   ps              ps
setup shift SS                     +4.11 ns        +4.17 ns        >= 0
flat setup func SS, hold func FF   +16 / +8 ps     +55 / +10 ps    >= 0
port skew func clk SS / TT / FF    16.8 / 17.4 /   14.0 / 15.8 /   50 ps
                                   18.2 ps         18.2 ps
port skew, any mode and corner     26.7 ps         19.0 ps         --
clk mean, top SS / TT / FF         417.8 / 312.9   397.5 / 299.8   --
                                   / 254.4 ps      / 245.9 ps
clk mean, partitions SS / FF       398.0 / 248.0   383.5 / 240.3   --
                                   ps              ps
clk mean, partition pins SS / FF   238.4 / 151.7   224.1 / 144.0   --
                                   ps              ps
boundary check, worst skew SS      -27.4 ps        -26.8 ps        50 ps
global route, before and after     125, 467        13, 14          --
repair
placed cells                       37,098          33,804          --
SLVT share, final                  11.0%           8.7%            32%
wire M2 / M3 / M4 (mm)             91.1 / 119.4    82.9 / 104.1    --
                                   / 111.6         / 111.5
wire M5 / M6 / M7 (mm)             80.2 / 188.2    82.7 / 189.7    --
                                   / 202.0         / 160.0
wire, all                          792.6 mm        730.9 mm        --
top IR VDD / VSS                   1.475 / 1.560%  1.474 / 1.559%  2.0%
spine's worst point VDD / VSS      1.157 / 1.028%  0.972 / 0.849%  --
block IR VDD / VSS                 2.035 / 2.146%  2.034 / 2.146%  3.0%
left to the chip VDD / VSS         0.965 / 0.854%  0.966 / 0.854%  --
top's own power SS / TT / FF       13.32 / 16.13   12.99 / 15.88   --
                                   / 20.51 mW      / 20.26 mW
top's leakage SS / TT / FF         461 / 66 / 41   330 / 45 / 29   --
                                   uW              uW
block power SS / TT / FF           317.0 / 344.0   316.7 / 343.7   --
                                   / 382.7 mW      / 382.5 mW
coverage lines / branches          99.12 / 98.70%  99.12 / 98.70%  90%
mutants all, control               28/30, 20/20    28/30, 20/20    26/30, 14/20
router markers (own)               0               0               --
layer plan shapes                  0               0               0
=================================  ==============  ==============  ============

The clock means come from ``make clock-insertion`` (flat, extracted), the
port skew from sign-off's clocks check, and power from ``make power-corners``
on each run's workload activity (17,191 ``clk`` cycles). The block's power
counts six partitions at 15.62, 19.64 and 25.37 mW of cells with six SRAM
macros at their typical model (17.00 mW, est. at SS and FF) and the
specification's 3 mW each (18 mW). The top's power at TT is sign-off's
figure (343.7 mW in all). The spine's worst point is the largest drop at a
cell pin between the halos, from the IR check's voltage table. The whole
clock tree arrives about 20 ps earlier at SS in t19, partitions included,
with 865 clock tree cells against 982, so the port budgets' reference moved
with it and the boundary skews stayed (-26.8 ps against -27.4 ps).

Cells by the step that placed them (``make top-buffer-classes``; t16 with the
class script of run record "Top repair cells by cause", its old count in parentheses):

=========================  ==============  ==============
Class                      t16             t19
=========================  ==============  ==============
synthesis                  24,252          24,323
setup repair               5,645           5,627
hold repair                3,302           930
  scan                     1,615           83
  port                     963 (881)       628
  partition                45 (0)          111
  internal                 679 (806)       108
slew repair                2,293           1,465
long wires                 47              0
clock tree                 982             865
port buffers               577             594
all                        37,098          33,804
=========================  ==============  ==============

The synthesis class holds the netlist's own cells and, in t19, the 114 clock
gate copies with their enable buffers. Their power at TT on the workload
(``make top-power-classes``, from each run's sign-off power check):

=========================  ==============  ==============
Class (mW at TT)           t16             t19
=========================  ==============  ==============
synthesis                  7.530           8.086
setup repair               2.665           3.146
hold repair                0.115           0.074
slew repair                2.550           1.134
long wires                 0.040           0.000
clock tree                 3.127           3.312
port buffers               0.112           0.136
all                        16.139          15.887
=========================  ==============  ==============

The slew cells draw 1.4 mW less. The setup cells and the clock tree draw
0.7 mW more, and the synthesis class, which holds the gate copies, 0.6 mW
more.

Cells at every stage, from the stage reports (no withdrawn cell at any stage):

=====================  ==============  ==============
Stage                  nias_engine     nias_prc
=====================  ==============  ==============
synthesis              42,813 (1.7%)   24,800 (2.1%)
placement              45,108 (2.0%)   31,339 (5.3%)
clock tree             46,419 (2.0%)   33,325 (7.9%)
detailed route         47,413 (2.0%)   33,801 (8.7%)
final                  47,795 (2.0%)   33,801 (8.7%)
ECO                    47,795 (2.0%)   33,804 (8.7%)
=====================  ==============  ==============

Aims of the release
-------------------

=================================  ==============  ==============  ==============
Aim                                Target          t16             t19
=================================  ==============  ==============  ==============
Global route after repair          no overflow     467             14 (missed)
Setup func SS, sign-off            >= +50 ps       +14.0 ps        +62.4 ps
Flat setup func SS                 >= +40 ps       +16 ps          +55 ps
Internal hold cells                near none       806             108
Scan hold cells                    <= 1,304        1,615           83
Slew cells                         <= 1,272        2,293           1,465 (missed)
Setup cells                        <= 5,645        5,645           5,627
Top IR VDD / VSS                   <= 1.475 /      1.475 /         1.474 /
                                   1.560%          1.560%          1.559%
=================================  ==============  ==============  ==============

The two missed aims each had three attempts. Overflow: the grid with two
feed rows (t17a, 3 after repair, but its spine drop was above t16's), four
feed rows (t17, 6), and the integrated flows (t18a 42, t18c 37, t18 14); the
gate copies and the placement move it by tens, and detailed routing clears
it. Slew: the gate copies with buffered enables (t17c3, 2,017), the grid
(t17, 1,897) and the placement repair for limits alone (t18, 1,465); the
rest lie on the beat and block buses, whose estimates at placement still go
round the closed abstract.

DRC
---

The partition's GDS is b8's, so the eleven draws of release 1.1 (150 of its
234 windows, 64.1% of its die) stand for b9. At the top
the release build's draw, the release run's draw (the same 314 windows) and
seeds 2 to 7 on t18, whose GDS has t19's checksum, read 827 of the 1,566
windows (52.8% of the die): 97.6% of the spine (15 windows unread, all in
the east column), 99.2% of the channels, the whole strip in front of the pins
of partitions 0 to 3 and 71.1% and 56.9% of it at partitions 4 and 5, 75.3%
of the die's north pins, 53.1% of the margins and 42.5 to 55.5% of each
partition's band windows (runs/r19_drc_windows_excerpt.txt). Every draw
passed with no rule beyond a stock block's. 47.2% of the die was not read
by any draw and is unchecked by DRC. The draws of seeds 3 to 6 stopped once
when the build disk filled, and were run again from the start.

Not run
-------

Power at SS and FF comes from the project's own session on the release runs'
activity, and the SRAM has a typical model only, so its figure at SS and FF
is the typical one (est.). The IR drop is computed at the TT power alone. A
copy of the segmenter's output register for the bus stage, an RTL change,
was not tried. The flow's input-hold reference stays 10 ps before the top's
mean, derived from t17c3's gap of 7.4 ps; on t19 the flat mean at FF (241.0 ps) lies
4.9 ps before the top's (245.9 ps), inside the 10 ps, so the reference was
not derived again for this release and still covers the gap.
