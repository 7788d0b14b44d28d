Release 1.3
===========

Release 1.3 is commit 8f09624. From a clean checkout of that commit, beside
the locked limits and testbench, with an empty build folder, ``make signoff
THREADS=10`` rebuilt both levels from the sources to GDS, signed off each
level and ran the own checks; it exited 0 after 65 minutes. The partition of
this run is b12 and the top t22. ``make handoff`` then built the hand-off
views and read them back, and ``signoff run --release`` ran at each level in
a folder of its own. The layouts are those of the working tree's runs b12 and
t22 byte for byte (partition placement DEF, GDS and abstract; top GDS), on
which the flow was judged (run record "Spare cells at both levels").

Sign-off
--------

::

  SIGNOFF PASS nias_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nias_prc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SCAN SHIFT PASS: 6 chains, 10597 flops
  SCAN SHIFT PASS: 46 chains, 72773 flops
  FLAT TIMING PASS
  PASS utilization: 55.9% of a 174.96 x 116.64 um core (target 53% +- 3); spare cells 28.6 um2 more, 56.0% with them
  BOUNDARY PASS
  FIGURE layer_plan_shapes 0
  IR SHARE PASS
  CHECKS PASS
  both levels SIGNOFF PASS, own checks pass

The release runs::

  SIGNOFF PASS nias_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS nias_prc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` built 31 views, the two spare maps among them, and every
readback passed::

  PASS model nias_prc_SS.lib: 1148 port slacks compared, 0 beyond +2.0 or -53.1 ps, largest difference -16.7 ps
  PASS model nias_prc_TT.lib: 1148 port slacks compared, 0 beyond +2.0 or -39.1 ps, largest difference -12.8 ps
  PASS model nias_prc_FF.lib: 1148 port slacks compared, 0 beyond +2.0 or -34.5 ps, largest difference -11.9 ps
  PASS abstract nias_prc.lef: 688 pins, 333 supply straps on M8 M9, 589701 routed and block shapes under 14709 obstructions on 7 layers
  HANDOFF READBACK PASS

The hand-off's ``clk`` budgets refer to
``u_desc_queue.g_stream[2].g_slot[0].value[42]`` in function and
``u_desc_queue.g_stream[5].g_slot[1].value[153]`` in shift, the ``pclk``
budgets to ``u_apb_regs.seed[0]``, and the partition's to
``u_back.buffer_seq[0]`` and ``u_back.u_combiner.g_bank[0].u_bank.add_data[0]``:
design registers all, never a spare flop. The partition's abstract and its three
timing views differ from release 1.2's in the eight spare pins alone.

Against release 1.2
-------------------

From each level's sign-off report unless a row says otherwise; cells by class
from ``make top-buffer-classes`` (top) and by instance name (partition), clock
means from ``make clock-insertion``, power at SS and FF from ``make
power-corners``.

====================================  ==================  ==================
Figure                                b9 / t19            b12 / t22
====================================  ==================  ==================
Partition placed cells                47,795              48,353
  design (synthesis)                  42,644              42,712
  setup repair                        2,198               2,503
  hold                                2,240               2,160
  clock tree                          259                 282
  port buffers                        438                 437
  slew, scan-out buffers              16, 0               21, 4
  spares                              --                  234 (28.6 um2)
Partition cell area, utilization      7,119.7 um2, 55.8%  7,161.1 um2, 56.0%
Top placed cells                      33,804              34,607
  design (synthesis)                  24,323              24,330
  setup / hold / slew repair          5,627 / 930 /       5,789 / 1,050 /
                                      1,465 (8,022)       1,217 (8,056)
  hold: scan, partition, port,        83, 111, 628, 108   67, 26, 653, 304
  internal
  clock tree / port buffers           865 / 594           725 / 620
  spares                              --                  876 (108.5 um2)
Top cell area                         5,428.4 um2         5,600.9 um2
SLVT, partition / top                 2.0% / 8.7%         2.4% / 6.9%
Partition setup func SS / TT / FF     +55.2 / +206.5 /    +54.9 / +176.4 /
                                      +259.5 ps           +236.0 ps
Partition hold func SS / FF           +23.5 / +10.6 ps    +25.8 / +10.3 ps
Top setup func SS / TT / FF           +62.4 / +165.0 /    +82.3 / +192.7 /
                                      +207.4 ps           +242.1 ps
Top hold func SS / FF                 +26.2 / +9.7 ps     +27.5 / +10.5 ps
Setup shift SS, partition / top       +4.61 / +4.17 ns    +4.56 / +4.28 ns
Hold shift FF, partition / top        +10.6 / +9.7 ps     +10.3 / +10.5 ps
Flat setup SS / hold FF               +55 / +10 ps        +55 / +10 ps
Top clk mean SS / TT / FF             397.5 / 299.8 /     397.0 / 298.9 /
                                      245.9 ps            244.9 ps
Partitions' clk mean SS / TT / FF     383.5 / 290.8 /     373.0 / 281.9 /
                                      240.3 ps            232.3 ps
Boundary worst insertion skew SS      -26.8 ps            -33.8 ps
Port skew func clk, partition / top   10.1 / 19.0 ps      10.7 / 15.7 ps
Global-route overflow after repair    14                  21 (23 before it)
Wire, partition M2 / M3 / M4 / M5 /   46.9 / 99.4 / 51.0  45.7 / 98.3 / 51.2
M6 (mm)                               / 62.8 / 20.6       / 61.6 / 19.6
Wire, top M2 / M3 / M4 / M5 / M6 /    82.9 / 104.1 /      91.2 / 109.6 /
M7 (mm)                               111.5 / 82.7 /      117.1 / 87.1 /
                                      189.7 / 160.0       183.1 / 151.1
Wire in all, partition / top (mm)     280.7 / 730.9       276.3 / 739.2
IR drop VDD / VSS, partition          0.560 / 0.587%      0.442 / 0.443%
IR drop VDD / VSS, top                1.474 / 1.559%      1.476 / 1.562%
Left to the chip VDD / VSS            0.966 / 0.854%      1.082 / 0.995%
Power at TT, partition / block        54.6 / 343.7 mW     54.7 / 344.9 mW
Top's own cells SS / TT / FF          12.99 / 15.88 /     13.57 / 16.64 /
                                      20.26 mW            21.34 mW
Partition's own cells SS / TT / FF    15.62 / 19.64 /     15.73 / 19.72 /
                                      25.37 mW            25.49 mW
====================================  ==================  ==================

The spares' own power in sign-off at TT is 5.6 uW in a partition and 23.4 uW at
the top (leakage and internal power of the spare instances); the charge of the
spare clock gates' CLK pins is counted at the tree's drivers, about 1.1 uW a
gate by ``make spare-plan``. The top's clock power rose from 3.38 to 4.01 mW,
with the 58 spare clock gates on its tree among the causes. IR at SS and FF
was not computed; the drop is sign-off's at the TT power.

The partition's drop fell from 0.587% to 0.443%, its worst point now at a
macro clock buffer at the north edge (``clkbuf_macro_5``). The partitions'
registers arrive 24 ps before the top's at SS (14 ps on t19), so the flat mean
of all registers lies 11.1 ps before the top's at FF (233.8 against 244.9 ps),
more than the 10 ps by which the flow's input-hold reference leads the top's
mean. Flat hold at FF is +10 ps all the same; the reference was not derived
again for this release.

Item 3 of the release's aims
----------------------------

All met except the global route's overflow (aim none), which is recorded: 21
after the repair against t19's 14. The top's repair cells are 8,056 against a
cap of 8,423 (t19's 8,022 plus 5%). SLVT, withdrawn cells, IR shares, clock
means, port skew and the reference registers are above.

DRC
---

Both GDS changed, so the union of DRC windows starts again. Sign-off's deck
reads about a fifth of the 10 um windows in each draw, favouring the dense
ones. Every draw passed, with no rule beyond a stock block's
(runs/r22_drc_windows_excerpt.txt).

In the partition the full run's draw and twelve more (seeds 2 to 13) read 158
of its 234 windows, 67.5% of its die (release 1.2: 64.1%), and 15 of the 17
along its pin edge; 32.5% of the die stays unread. At the top the release
build's draw and four more (seeds 2, 3, 4 and 12) read 746 of 1,566 windows,
47.6% of the die, short of release 1.2's 52.8%: the spine 95.6% (20 windows
unread, most near partitions 4 and 5), the channels 99.4%, the strips in front
of the partitions' pins 100% at partitions 2 and 3, 87.7 to 93.9% at 0 and 1,
69.3 and 50.9% at 4 and 5, the die's north pins 80.3%, the margins 52.9% and
the partitions' band windows 36.2 to 51.2%; 52.4% of the die stays unread.
Each top draw took 75 to 95 minutes at two threads beside the other runs, and
further draws were stopped when the release was recorded.

What was not run
----------------

IR at SS and FF. The ECO trials are recorded in their own run record and are
not part of the release.
