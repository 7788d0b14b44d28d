Layer plan
==========

Release 1.0's top wires used the partitions' own layers wherever the
abstract's merged obstructions left a gap. Runs t12 to t14 rebuilt ``nias_prc``
against an abstract that closes M1 to M5 over each partition and M6 between
the reserved bands, and looked for a routing plan that keeps to it. The
partition's layout is b7's throughout; only its abstract changed.

Cause
-----

The layer plan check (``make layer-check``) counts every top shape inside a
partition's outline on M1 to M5, or on M6 outside the bands, apart from each
pin's own wire in the pin strip and the supply straps' landings on the
partitions' M6 supply pins. On t11 it fails::

  FAIL layer plan: 94950 top shapes inside the partitions off the layer plan

=========================  ========  ========
Layer (t11)                Shapes    Nets
=========================  ========  ========
M2                         9,441     1,436
M3                         19,188    2,788
M4                         19,555    2,699
M5                         28,412    2,435
M6 outside the bands       18,354    1,742
supply, M1 to M6           0         --
=========================  ========  ========

The deepest shapes were the north pins' wires, 60.5 um into the middle north
partition on M5 and M6. The abstract writer merges shapes that lie closer than
its bloat distance and leaves the rest open, and the top's router took those
openings as routing room. Nothing judged them: sign-off's routing check reads
the same abstract, and DRC reads a sample of windows.

Fix
---

- ``flow/abstract_cover.py`` rewrites the abstract's obstructions: one shape a
  layer over the whole outline on M1 to M5, the pin strip on M5 open only on
  each pin's own track (every other track is a bar of minimum width, so that
  the top's wire on the pin's track needs minimum spacing alone), and M6
  closed between the 23 bands. The hand-off abstract is the same file. The
  partition's GDS, netlist and timing views are b7's, byte for byte.
- The 244 north pins no longer stand over the middle north partition. The
  descriptor side, the core clock and reset and half of each scan bus enter
  over the west channel (114 pins), the APB side, scan enable and the other
  half over the east channel (130 pins).
- Nets whose pins lie more than 80 um apart are given M6 and M7 before global
  routing. Over a partition only the bands and M7 are left, and both layers
  have the least resistance.

Candidates at global route
--------------------------

Each run below starts from the clock tree stage, apart from t13a, t13 and
t14, which start from the floorplan. Overflow is the router's total before
and after its repair on global routes; "full" is the share of the die above
what detailed routing can fill, and setup the flow's worst slack at SS on
global routes, both after the repair. t13 was stopped after its first global
route.

======  ==============================================  ===============  ======  ==========
Run     Change                                          Overflow         Full    Setup (ps)
======  ==============================================  ===============  ======  ==========
t11     release 1.0, merged abstract                    37, 32           0.3%    +44.6
t12     closed abstract, release 1.0's flow             102, 89          3.3%    -174.8
t12a    t12, nets over 80 um on M6 and M7               64, 55           3.1%    -93.4
t12b    t12, nets over 40 um on M6 and M7               13, 27           3.5%    -187.7
t12c    t12, nets over 80 um on M4 to M7                63, 59           3.1%    -127.2
t13a    every unit's registers held to regions;         --               --      --
        detailed placement failed
t13     queues in the west channel, stage region,       29,874, --       11.7%   --
        north pins over the channels
t14     north pins over the channels, nets over 80 um   98, 625          4.0%    -140.3
        on M6 and M7, no regions
t16     t14 with the scan order fixed (release 1.1)     125, 467         4.5%    -190.8
======  ==============================================  ===============  ======  ==========

- t12 missed setup on the beat bus: a chain of six inverters carried
  ``u_seg_core.out_data[182]`` 337 um to the bus stage, and the routes, now kept
  out of the partitions' lower layers, ran longer than the repeaters placed for
  them (-304 ps on that path at SS).
- t12b moved the LLR chain onto M6 and M7 too, whose legs then crowded the
  bands at the pin edge; the chain from ``g_merge[0]`` to ``g_merge[1]`` failed by
  188 ps. Rejected.
- t13a held each unit's registers to a region of the spine. A region keeps
  every other cell out of its boxes, and the repair buffers, which join no
  region, found no room: detailed placement failed on 790 instances. t13 then
  held the descriptor queues and intake, with the logic that they reach first,
  to the west channel, and the beat bus stage to the spine between columns 1
  and 2. The channel's mouth reached 528% of its capacity. Rejected: the
  channel is 10.6 um wide, and its logic must leave it at the spine.
- t12a carried through detailed routing (t12d) routed with no marker, and
  ended with setup +17.5 ps and hold +5.8 ps in the flow.

t14 is t12a's plan with the north pins over the channels. Its repair on global
routes added overflow in the spine of the middle column, at every pair of M7
straps, whose via stacks to the rails take most M4 and M6 heights there
(``runs/images/t14_congestion.png``; t11 and t12a beside it). Detailed routing
cleared it in four passes (21,800, 10,015, 277, then 0 markers).

Demand and supply
-----------------

``make top-demand`` counts the logical nets (repeaters joined) whose ends span
each cut of the spine, by bus, and the horizontal tracks there. The widest
cut lies in the west channel in both runs:

========================  =====  =====
West channel cut (nets)   t11    t14
========================  =====  =====
beat bus                  588    721
queue heads               161    60
LLR chain                 150    150
mirror rows               --     244
descriptor pins, intake   60     130
all                       1,063  1,339
========================  =====  =====

Of the spine's 681 horizontal tracks on M2, M4 and M6, 641 are free at a cut
line and 421 within half a strap pitch of it, since the rails take M2 tracks
and the via stacks under each M7 strap pair take most M4 and M6 heights. Each row adds 157 usable band tracks within 30 um
of the spine and 300 within 60 um, 22 to 44 of them within reach at the
channel cuts. The rest of the demand goes over the bands: all 23 bands of t14
carry top wires, from 5,264 segments in band 0 at the pin edge to 115 in band
22.

Scan order
----------

t14's full sign-off failed equivalence, gate simulation and the RTL check,
all on one bit: ``u_seg_core.s1_data[172]`` was fed from
``u_seg_core.s1_data[35]``. After the clock tree, the scan reorder moves the
buffer that takes a chain's last flop to its scan output onto the new last
flop. On t14 that buffer also drove functional logic, and moving its input
moved those loads to the new last flop too.
The same script built release 1.0, whose equivalence passed, so no tail there
had such a load. ``flow/top_scan_order.tcl`` now walks back from the port and
moves the first buffer whose input net has other loads or comes from the old
last flop, and stops with an error where the port is not reached through
buffers from that flop. t15 is t14 with this fix. Its equivalence proof
passes, and sign-off's slack check gives setup +14.0 ps at SS and hold
+7.6 ps at FF.

Results
-------

Release 1.1's build (run t16, commit 04212b9) is t15 again, byte for byte:
its top DEF and netlist have t15's checksums. Its partition b8 has b7's DEF,
netlist, GDS and timing views, and only the abstract differs. The table
compares it with release 1.0's top t11. The t11 wire lengths and its slack
at TT and FF come from sign-off's routing, slack and clocks checks on a
rebuild of commit 6386f98 from a clean checkout (t11r), whose top has
t11's 35,866 cells and the slack that release 1.0 recorded at SS and FF
(+98.258 and +10.022 ps). The other t11 figures come from release 1.0's
record.

=================================  ============  ============
Figure                             t11           t16
=================================  ============  ============
Layer plan check, shapes           94,950        0
Cells, synthesis                   24,478        24,252
Cells, setup repair                5,393         5,645
Cells, hold repair                 3,322         3,302
  of them scan, port, internal     1,304, 738,   1,615, 881,
                                   1,280         806
Cells, slew repair                 1,272         2,293
Cells, long wires                  35            47
Cells, clock tree                  822           982
Cells, port buffers                544           577
Cells, all                         35,866        37,098
SLVT share, final                  3.7%          11.0%
Setup func SS (sign-off)           +98.3 ps      +14.0 ps
Setup func TT (sign-off)           +202.9 ps     +142.5 ps
Setup func FF (sign-off)           +253.4 ps     +186.1 ps
Hold func FF (sign-off)            +10.0 ps      +7.6 ps
Hold func TT (sign-off)            +16.3 ps      +16.7 ps
Hold func SS (sign-off)            +26.6 ps      +25.7 ps
Setup shift SS (sign-off)          +4.09 ns      +4.11 ns
Port skew func SS (clk)            19.0 ps       16.8 ps
Port skew, any mode and corner     19.0 ps       26.7 ps
Flat setup func SS                 +55 ps        +16 ps
Flat hold func FF                  +10 ps        +8 ps
Wire M2                            110,052 um    91,074 um
Wire M3                            104,921 um    119,442 um
Wire M4                            136,669 um    111,620 um
Wire M5                            79,630 um     80,204 um
Wire M6                            140,905 um    188,202 um
Wire M7                            87,593 um     202,018 um
Wire, all                          659,770 um    792,561 um
Top IR drop, VDD / VSS             1.472 /       1.475 /
                                   1.559%        1.560%
Power at TT (workload)             342.7 mW      344.0 mW
=================================  ============  ============

The cells are counted by the step that placed them (``make
top-buffer-classes``), setup, slew and hold repair, long-wire repeaters, the
clock tree and the port buffers. Flat timing is the own check on both
levels' netlists and sign-off's parasitics. The limits are those of
the specification: setup and hold >= 0 with their uncertainty and OCV, port
skew 50 ps in the functional mode (0.5 ns in shift mode, where t16's
largest, 26.7 ps at SS, lies), SLVT 32%, top IR 2.0%.

Wire grew by a fifth, almost all of it on M6 and M7, where the long nets now
run. Setup lost 84 ps at SS. The worst path at SS runs on the block bus from
the segmenter (``u_seg_core.out_block[105]``) through six repeaters to
partition 0's ``block_data[105]``, 14.0 ps inside the period; the next ones
go to partition 1, from partition 1 into the first merge stage, and along the
beat bus into the bus stage. The internal hold buffers fell from 1,280 to 806
and the slew buffers rose from 1,272 to 2,293; neither change was traced to
its cause.

t16's global route gives a total congestion of 125 before its repair and 467
after it, all in the spine, most of it in the middle column under the M7
strap pairs (``runs/images/t16_congestion.png``, the route stage's last
congestion report). Detailed routing went from 20,114 markers to 4,175, 188
and 0, and the routing after the repair went from 86 to 0. The flow's last
figures were setup +10.8 ps and hold +5.3 ps. The router warns that 101 of
the nets held to M6 and M7 were routed partly outside those layers.

Open
----

- The unit plan was not adopted: the placer's own placement routes within
  the closed abstract, and the regions tried did not. The queue slots' 806
  internal hold buffers on t16 (1,280 on t11) stay where they are.
- No scripted pre-route and no capacity adjustment of the spine's gcells were
  tried.
- Setup at SS keeps +14.0 ps of the +98.3 ps that release 1.0 had. A later
  change to the beat bus or the segmenter's output has little room.
- The global route overflows, and only detailed routing shows that the top
  routes. A change judged at global route alone can mislead.
