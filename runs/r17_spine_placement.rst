Wide-bus stages and long legs
=============================

Release 1.1's top (t16) meets setup at SS by 14.0 ps in sign-off's slack
check. These runs placed the wide-bus stages of the spine along the data
flow and gave the legs of their buses other layers, on release 1.1's
partition (b8) and synthesis. Every run below has its own build folder and
its own sign-off slack check (``--only slack,electrical``).

The 100 worst endpoints
-----------------------

Run p0 is t16 rebuilt with release 1.1's flow. Its figures are t16's
(setup +13.95 ps at SS, hold +7.58 ps at FF). We timed the 100 worst setup
endpoints at SS again in the router's session on the ECO layout, listed the
nets of each path and measured their routed wire in the spine, the
channels, the margins and over the partitions:

=============================  ==========  =======  ======================
Bus (p0)                       Worst (ps)  Of 100   Wire over partitions,
                                                    longest net
=============================  ==========  =======  ======================
block bus, to columns 0 and 1  +14.0       32       210 um
beat bus, to the bus stage     +38.9       12       217 um
LLR, partition to merge        +34.2       2        202 um
LLR chain, merge to merge      +73.9       3        233 um
mirror rows                    +48.9       16       152 um
descriptor pins to intake      +53.0       34       207 um (7 of the 34)
=============================  ==========  =======  ======================

Every bus path among them, and 7 of the descriptor pins' paths, has a net
that runs 150 to 230 um over the partitions, on M7 down to a band and
back, with no repeater on that stretch. The worst path shows why the block
bus comes first. ``u_seg_core.out_block[105]`` stood at x 380, y 23 um, at
the foot of the east channel; its repeaters go up the channel (y 52 and
112 um) and west along the spine (x 310, 238, 215 and 150 um), and the
last one drives partition 0's block pins (x 57 to 81 um) over the
partition. The
flow's report after routing::

  94.27  534.66 ^ u_seg_core.out_block[105]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  71.46  606.12 ^ load_slew7178/Y (BUFx3_ASAP7_75t_R)
  21.38  627.50 v _26693_/Y (INVx3_ASAP7_75t_SL)
  66.73  694.22 v load_slew14658/Y (BUFx5_ASAP7_75t_R)
 107.25  801.47 v rebuffer2221/Y (BUFx3_ASAP7_75t_SL)
  79.23  880.71 ^ rebuffer12679/Y (INVx2_ASAP7_75t_SL)
 118.50  999.21 ^ load_slew14841/Y (BUFx3_ASAP7_75t_R)
 125.53 1124.74 v rebuffer12680/Y (INVx2_ASAP7_75t_SL)
  16.59 1141.33 v g_engine[0].u_engine/block_data[105] (nias_engine)

The placer leaves the segmenter's output register scattered: of its 429
flops 210 stand in the spine, the median at x 33 um near the west edge and
a twentieth beyond x 386 um. The bus stage and the last two merge stages
stand in the spine, the first merge stage spread over 270 um of it.

Area per unit
-------------

``scripts/unit_area.py`` (``make top-units`` on the placed top) gives each
unit's cell area by region. On p0's ECO layout
the cells without taps cover 5,656 um2; the spine between the halos holds
2,006 um2 of them, a density of 0.32 of its 6,248 um2, and the channels
2,855 um2.

=========================  ========  =====  ========  =======
Unit (p0, ECO)             um2       Spine  Channels  Margins
=========================  ========  =====  ========  =======
descriptor queues          1,381     255    804       322
repair cells               1,035     507    392       136
mirror                     612       49     557       6
segmenter, without its     567       198    315       54
output register
descriptor intake          454       111    287       57
APB registers              372       0      192       180
ingress                    282       172    0         110
segmenter output register  201       98     57        46
bus stage                  179       143    35        0
merge stage 0              172       123    46        3
merge stage 1              146       140    6         0
merge stage 2              151       151    0         0
=========================  ========  =====  ========  =======

Gates that synthesis names by number take the unit of the cells they share
most nets with, so each stage's area holds the logic that feeds it.

Placement of the stages
-----------------------

A placement script (``flow/top_stages.tcl`` at commit 47f5d25, taken out
of the flow since no box gained) held the named cells of each wide-bus stage to a
box in the spine during global placement only, sized for its cells at a
stage density, and removed the boxes before repair. A box then keeps no
repair buffer out: detailed placement and the repairs use that room like
any other. With a box in place global placement keeps other cells out of
it (74 of about 1,000 stayed in a test box), and a region left in place
through detailed placement pushes every other cell out, as in t13a.

``runs/images/p0_units.png``, ``p4_units.png`` and ``p6_units.png`` show
the placed units of p0, p4 and p6: the output register in red, the bus
stage in blue, the merge stages in green and the descriptor queues in
grey.

Runs p2 to p10 are on the first spine grid with feed rows (two rows,
commit 32420c9, merged). Its routes keep 4,160 router markers on M3, at
pdngen's vias from the rails to M3 (run t17a of the spine grid record),
so p2 to p10 are compared with each other and with no clean layout. The
spine grid now has four feed rows, and q0 is this branch on it.

Overflow is the router's total before and after its repair on
global routes, setup the flow's at SS on global routes, then sign-off's at
SS and hold at FF on the ECO layout. Cells are the ECO layout's, or the
placement's where the run stopped before routing; the density is the
spine's after placement, without taps.

=====  =========================================  ============  ==========  ========  ========  ======  =======
Run    Change                                     Overflow      Setup, GR   Sign-off  Hold FF   Cells   Spine
                                                                (ps)        setup     (ps)              density
=====  =========================================  ============  ==========  ========  ========  ======  =======
p0     t16 rebuilt                                125, 467      -190.8      +13.95    +7.58     37,098  0.292
p1     p0, all stage boxes at 0.60, output        2,177, 8,590  -262.8      stopped   --        32,775  0.304
       register at the middle of its loads                                                      placed
p2     spine grid with feed rows, no boxes        4, 3          -59.0       +46.62    +8.27     36,254  0.279
p3     p2, all stage boxes at 0.40 as in p1       795, 1,505    -325.1      --        --        33,415  0.263
                                                                                                placed
p4     p2, output register at the west end of     284, 561      -622.7      --        --        33,027  0.279
       column 0's beat pins, bus stage midway,                                                  placed
       merges over their LLR pins
p5     p4, the stages' long nets on M4 to M7      273, 463      -275.5      --        --        33,027  0.279
                                                                                                placed
p6     p2, merge stages alone in boxes            70, 139       -114.8      +12.59    -4.25     37,847  0.281
p7     p2, the stages' long nets on M4 to M7      33, 8         -86.8       +43.78    +9.91     36,627  0.279
p8     p2, bus stage alone, midway                17, 39        -261.2      -51.50    +1.39     36,959  0.280
p9     p2, block bus routed first                 6, 6          -99.5       +22.39    +9.80     36,064  0.279
p10    p2, LLR chain's long nets on M4 to M7      36, 3         -185.2      +36.27    +9.50     36,177  0.279
q0     this branch on the spine grid with four    9, 6          -122.2      +22.49    +8.14     36,656  0.277
       feed rows, no box and no bus named
=====  =========================================  ============  ==========  ========  ========  ======  =======

Sign-off's worst setup at SS by bus, in ps:

=============================  ======  ======  ======  ======  ======  ======  ======
Bus                            p0      p2      p6      p7      p8      p9      p10
=============================  ======  ======  ======  ======  ======  ======  ======
block bus                      +14.0   +71.0   +17.9   +68.6   +4.0    +47.6   +61.0
beat bus to the bus stage      +38.9   +74.5   +12.6   +47.4   +191.0  +22.4   +50.0
beat bus to columns 0 and 1    +90.8   +110.4  +52.0   +127.6  +107.5  +93.9   +98.9
bus stage to column 2          +356.5  +397.3  +119.0  +375.3  +79.7   +380.2  +397.4
LLR, partition to merge        +34.2   +114.6  +182.7  +108.2  +28.2   +55.8   +45.7
LLR chain, merge to merge      +73.9   +77.0   +79.1   +143.2  -51.5   +94.2   +115.8
descriptor pins to intake      +53.0   +46.6   +70.4   +43.8   +81.6   +46.7   +36.3
mirror rows                    +48.9   +106.0  +129.1  +118.9  +158.0  +98.7   +50.4
=============================  ======  ======  ======  ======  ======  ======  ======

Beside the change each run aims at, the other buses move by 20 to 50 ps
from run to run (the mirror rows between p2 and p10, the descriptor pins
between p2 and p6), so a bus is judged by its own figure and the whole by
sign-off's worst.

What the runs showed
--------------------

- p1 put the output register at the middle of its loads, the west
  channel's mouth. The spine then carried the whole beat bus, and the
  boxes at the placement density made crowded pin areas: the global route
  overflowed by 8,590 at the strap pairs along the spine and in the west
  channel, and the run was stopped in detailed routing.
- The grid with feed rows (p2) alone took sign-off's setup from +14.0 to
  +46.6 ps and the global route from 467 to 3. Its worst endpoints are now
  the descriptor pins (53 of the 100 worst).
- p3 and p4 grew the global route's wire by a fifth (1.14 and 1.10 M um
  against p2's 0.91 M, after repair). The beats enter at the west edge, so
  an output register at the middle of its loads sends the 256 data bits
  east to it and back west to column 0; at the west end the register's 435
  bits and column 0's LLR pins crowd the same strap pairs near x 160 um.
- p6's merge boxes over their LLR pins shortened the partition-to-merge
  legs (+115 to +183 ps) and gained nothing on the chain, but took the
  spine where the beat bus ran: the beat bus into the bus stage lost 62 ps
  and the block bus 53 ps, and the ECO left a scan hold miss of 4.25 ps at
  FF.
- p7 let the legs of the stages' buses use M4 as well, which the grid
  leaves clear along the spine (219 tracks). The LLR chain gained 66 ps and
  the beat bus to columns 0 and 1 17 ps, but the beat bus to the bus stage
  lost 27 ps. The legs still leave the spine: ``net14061`` of the block bus
  covers 46 um along the spine by a detour 40 um down into partition 3's
  band at y 89 um. p10 gave M4 to the LLR chain alone; the chain kept
  +116 ps, and the other buses lost 10 to 69 ps.
- p8 put the bus stage midway between the output register's west end and
  column 2's far beat pin (x 219 to 255 um). The beat bus into it gained
  116 ps, but the stage then stood where the LLR chain runs, and the chain
  ended at -51.5 ps.

Long legs
---------

The freed spine tracks are few against the long nets. The grid leaves 155
M6 tracks clear along the spine, and 932 nets are held to M6 and M7 (p2),
831 of them legs of the stages' buses. The nets named from the 100 worst
endpoints of p2 are the block bus (``u_seg_core.out_block[*]`` to the
pins of partitions 0 to 3, 266 long nets with their repeaters), the beat
bus into the bus stage (``u_seg_core.out_data[*]`` to ``g_bus[1]``) and
the LLR chain between the merge stages. Two ways of giving them the spine
were judged on detailed routes:

- More layers (p7, p10), in the LONG NETS part of the route script
  (``lower_legs`` at commit f64a4eb, since taken out). It helped the bus it was given to and cost the others
  more.
- Routing the block bus first (p9), with the router's length bound of 1.2
  times each net's span and the rest on M6 and M7 as before. The block bus
  lost 23 ps and the beat bus into the bus stage 52 ps (+22.4 ps at SS).
  This trial used the router's own length option, which the flow scripts do
  not carry, and it is not in the scripts.

On the grid with four feed rows
-------------------------------

q0 routes with no marker and gives the spine grid record's t17 figures
(+22.5 ps at SS, 36,656 cells). Its 100 worst endpoints at SS:

==============================================  ==========  =======
Path (q0)                                       Worst (ps)  Of 100
==============================================  ==========  =======
descriptor intake to a queue slot's clock gate  +22.5       1
beat bus into the bus stage                     +33.8       14
merge stage 0, ``local_ready`` to ``out_data``  +42.5       14
descriptor pins to intake                       +58.8       14
block bus                                       +70.7       16
queue read pointers to the segmenter's stage    +79.8       10
descriptor intake's k0 divider                  +83.5       18
others                                          +83.7       13
==============================================  ==========  =======

The worst is ``u_desc_intake.plans_ready[3]`` into the enable of
``u_desc_queue.g_stream[1].g_slot[0].u_gate``. Of the wide-bus paths the
beat bus into the bus stage comes first again, then the first merge
stage's select register, whose 128 loads the placer spreads over 270 um of
the spine.

Open
----

- No stage box and no leg option gained at sign-off. The placer's own
  placement stays the best on the two-row grid (p2, +46.6 ps), and the
  branch keeps it: no stage is boxed and no bus named. The options were
  not run again on the four-row grid.
- +50 ps at SS is not met: q0 gives +22.5 ps. On p2 the descriptor pins
  limited setup, not the legs. The worst, ``desc_data[2]`` to ``u_desc_intake.desc[2]``, carries
  three hold buffers (``hold13783``, ``hold15860``, ``hold16573``, 175 ps),
  while the descriptor pins' paths keep at least 47 ps of hold at FF at
  sign-off. The next are the block bus (+71.0 ps) and the beat bus into
  the bus stage (+74.5 ps).
- The beat bus into the bus stage is one cycle of about 380 um, from an
  output register that the placer keeps near the ingress at the west edge
  to the bus stage before column 2. A copy of the output register for the
  bus stage, in the RTL, would split it into a leg from the segmenter's
  stage (whose paths into the output register meet with +187 ps on p2)
  and a shorter leg to the bus stage.
  It is not tried: it changes the netlist and the scan chains, and needs
  the equivalence proof and the locked testbench with zero stalls.
- Not tried: a scripted pre-route of the block bus on the spine's M6.
- Not checked: the runs were judged by sign-off's slack and electrical
  checks alone; no DRC, IR, equivalence or full sign-off ran on them.
