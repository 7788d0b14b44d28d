Hold cells and the input-hold reference
=======================================

Release 1.3's top, run t22, holds 1,050 hold cells against t19's 930: 304
internal (108 on t19), 653 port (628), 26 partition (111) and 67 scan (83),
with no cause recorded. Its flat mean clock arrival at FF also lies 11.1 ps
before the top's mean, beyond the 10 ps by which the layout's input-hold
reference leads the top's mean. This record finds the first and derives the
reference again on t22. No layout and no flow setting changed. t19's database
is gone, so t19 enters only with the figures of run record "Release 1.2".

Every figure below is timed on t22's ECO layout with the parasitics of its
release sign-off run, one corner a session, unless it names run t22r or t22s.
Those two rebuild the tree stage and the global route with its repair from
t22's own placement with the committed flow (``make top-spare-gate-trial``):
t22r as the placement stands, t22s with every spare clock gate's clock pin
left open, so that the tree builder sees neither the gates nor their flops.
t22r comes out as t22 (the same components after the tree stage, the same
hold cells by class after the global route).

Hold cells of t22
-----------------

``make top-hold-cells`` times the worst hold path through every hold cell in
sign-off's functional mode at FF and SS and in the layout's own constraints
at FF. The slack without the cells is the path's slack less the delay from
its first hold cell's input to the pin after its last one, so it keeps the
wire into the first cell. The tree stage's repair placed 654 cells and the
repair on global routes 396. The routed repair found no violation
(``RSZ-0033 No hold violations found``), and the ECO's repair, which starts
at +11.0 ps of hold, inserted none. No path starts at or ends on
a spare flop apart from two scan links and the scan enable of one spare flop
(4 cells), and 110 cells stand within 2 um of a spare group::

  hold cells by class and the step that placed them
                   routing      tree     all
    port                72       582     654
    internal           273        46     319
    scan                41        26      67
    partition           10         0      10
    all                396       654    1050

The classes here follow each cell's worst path, where the class script
follows its whole fanin cone, so they give 10 partition, 319 internal and
654 port cells against its 26, 304 and 653. All 1,047 ``clk`` paths run within
``clk`` and 3 within ``pclk``; 67 are shift-mode scan links and the rest
functional paths. The paths that take most of the cells are below, at FF
in sign-off's mode, with the mean clock arrivals at their start and end, the
mean credit of their common clock path (CRPR), the worst slack with the
cells and the range without them:

===========================================  =====  ============  ======  =======  ====  ==========  ==============  ========
Path                                         Cells  Tree, routes  Launch  Capture  CRPR  With cells  Without         Negative
                                                                  (ps)    (ps)     (ps)  (ps)        (ps)            without
===========================================  =====  ============  ======  =======  ====  ==========  ==============  ========
``re_data`` to ingress slot data             528    512, 16       229.0   255.7    0.0   +26.3       -28.8 to -9.8   528
ingress slot data to ``u_seg_core.s1_data``  217    26, 191       220.3   258.0    17.5  +20.0       +6.3 to +20.5   0
``desc_data`` to ``u_desc_intake.desc``      98     49, 49        229.1   256.5    0.0   +42.5       -20.5 to +38.6  63
``u_desc_intake.plans`` to slot values       39     10, 29        221.1   262.9    7.3   +31.7       +12.3 to +22.0  0
slot value to slot value, scan links         33     10, 23        226.2   262.1    20.4  +14.5       -4.4 to +13.0   2
``re_tag`` to ingress slot tags              22     17, 5         228.8   257.7    0.0   +34.4       -1.4 to +21.0   5
the other 49 paths                           113    30, 83        --      --       --    --          --              5
===========================================  =====  ============  ======  =======  ====  ==========  ==============  ========

Without their cells, 598 of the 654 port cells' paths and 5 of the 67 scan
links would fail hold at FF in sign-off's mode; not one of the 319 internal
cells' paths would. At SS every path holds by at least +42.8 ps with its
cells.

Cause of the internal cells
---------------------------

217 of the internal cells (the class script's count as well) repair the
paths from the two ingress slots to ``u_seg_core.s1_data``, and 191 of them
came from the repair on global routes. The launching slot registers arrive
38 ps before the capturing ones at FF, and the two clock paths part high in
the tree, at ``clkbuf_3_0_0_clk`` 131 ps from the pin, so on-chip variation
acts on 86 ps of the launching branch and 110 ps of the capturing one. The
branch of ``s1_data`` runs from x 80 um out to the west margin, where
``clkbuf_leaf_48_clk`` (x 4.2 um) clocks the spare gates ``spare_g5_icg``
and ``spare_g42_icg`` beside the leaf buffers of ``s1_data`` and
``out_data``, and back to the registers at x 25 um::

  Startpoint: u_ingress.g_slot[0].data[221]$_DFF_P_
  Endpoint: u_seg_core.s1_data[221]$_DFF_P_
    30.8  131.0 ^ clkbuf_3_0_0_clk/Y (BUFx6f_ASAP7_75t_L)
    ...
     1.3  216.9 ^ u_ingress.g_slot[0].data[221]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    39.8  256.6 ^ u_ingress.g_slot[0].data[221]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     8.3  264.9 v _33180_/Y (OAI22xp5_ASAP7_75t_R)
    14.3  279.3 v hold11771/Y (HB1xp67_ASAP7_75t_R)
    34.8  148.5 ^ clkbuf_3_0_0_clk/Y (BUFx6f_ASAP7_75t_L)
    ...
    20.2  215.2 ^ clkbuf_7_3__f_clk/Y (BUFx6f_ASAP7_75t_L)
    15.8  231.0 ^ clkbuf_leaf_48_clk/Y (BUFx12f_ASAP7_75t_L)
    26.9  257.9 ^ clkbuf_leaf_81_clk/Y (BUFx12f_ASAP7_75t_L)
     0.9  258.8 ^ u_seg_core.s1_data[221]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -17.5  249.3   clock reconvergence pessimism
            24.6   slack (MET)

Run t22s settles it. With the spare gates off the clock the same placement
takes 12 internal hold cells instead of 304, and none on ``s1_data``. Its
tree keeps ``s1_data`` and the ingress slots on one branch down to
``clkbuf_leaf_4_clk`` (175 ps), and on the tree stage's estimates the path
above has a CRPR of 23.3 ps against 17.8 ps in t22r, with the capture
arriving 33 ps after the launch instead of 45 ps. Of the top's 9,081
registers 3,927 have a spare gate within one repeater of their clock pin,
but the capturing or launching register of 302 of the 319 internal cells'
paths does.

The cause is therefore the spare clock gates that release 1.3 hangs on the
top's tree. The tree builder clusters them with nearby design sinks, and as
at ``s1_data`` that bends a design branch out to a margin and parts it from
its neighbours near the root. The cells buy the repair's 10 ps margin on
estimated and global-route wires, since no such path fails sign-off without
them.

The port cells have no new cause. A data input's hold is counted from the
reference register's early edge with zero minimum delay, and its path holds
little more than its port buffer, while the ingress slots capture 27 ps
later at FF, so every ``re_data`` bit needs one or two cells. The count
moves with each tree: 786 on t17c2, 709 on t17c3, 787 on t18c, 628 on t18
and t19, 653 on t22 and 674 on t22s. The rise of 25 lies within that spread
and does not come from the spare gates.

================================  ======  ======  ======  ======  ======
Hold cells (class script)         t16     t19     t22     t22r    t22s
================================  ======  ======  ======  ======  ======
scan                              1,615   83      67      67      65
partition                         45      111     26      26      74
port                              963     628     653     653     674
internal                          679     108     304     304     12
  on ``u_seg_core.s1_data``       --      --      217     217     0
all                               3,302   930     1,050   1,050   825
placed at the tree stage          --      --      654     654     656
placed on global routes           --      --      396     396     169
clock tree cells                  982     865     725     725     948
setup on global routes (ps)       --      --      +13.7   +13.7   -51.6
================================  ======  ======  ======  ======  ======

t22s is a trial and not a candidate layout. Its trees took 948 clock
buffers against 725, and its setup on the second global route fell to
-51.6 ps (TNS -105.6 ps), which only the routed repair and the ECO would
mend; neither was run. Keeping the spare gates off the tree until the
design's branches are built, or giving them a branch of their own, would be
the next re-layout's fix; it was not tried here, since the base layers stay.

The input-hold reference
------------------------

The layout repairs the hold of the core clock's data inputs against a
reference set before the top's mean arrival by the gap between the flat mean
(every register of the flat netlist, the partitions' included) and the top's
mean at FF, rounded up to the next 5 ps: a 13 ps gap on t9 gave 15 ps
(release 1.0), and 7.4 ps on t17c2 and t17c3 gave 10 ps (release 1.2). On
t22 the partitions' registers arrive 12.6 ps before the top's at FF, so the
gap is 11.1 ps and the same rule gives 15 ps::

  INSERTION FF clk top: 8490 pins, min 215.4 ps, mean 244.9 ps, max 274.6 ps
  INSERTION FF clk partitions: 63438 pins, min 197.6 ps, mean 232.3 ps, max 272.9 ps
  PASS boundary port registers g_engine[0].u_engine func FF: 2029 registers, farthest 21.5 ps from the mean 233.8 ps

``make input-hold`` gives the worst hold of each input group. The flat
session's reference edge lies 1.3 ps before the layout's (217.4 against
218.7 ps at FF), and every input still keeps at least +15.1 ps of flat
hold, because repair adds its margin on top of the reference::

  INPUT HOLD top-func FF re_data: worst 26.3 ps at u_ingress.g_slot[0].data[225]$_DFF_P_/D, reference arrival 228.7 ps, 0 endpoints below 15 ps
  INPUT HOLD top-flow FF re_data: worst 16.3 ps at u_ingress.g_slot[0].data[225]$_DFF_P_/D, reference arrival 218.7 ps, 0 endpoints below 15 ps
  INPUT HOLD flat-func FF re_data: worst 15.1 ps at u_ingress.g_slot[0].data[225]$_DFF_P_/D, reference arrival 217.4 ps, 0 endpoints below 15 ps

==============================  ==========  ========  ========  ========  ========
Figure at FF                    t9          t16       t17c3     t19       t22
==============================  ==========  ========  ========  ========  ========
top mean (ps)                   220.5       254.4     253.5     245.9     244.9
flat mean (ps)                  207.6       248.5     246.1     241.0     233.8
gap (ps)                        12.9        5.9       7.4       4.9       11.1
reference before the top's      0, then 15  15        10        10        10
mean (ps)
flat hold of the inputs (ps)    -7.6        --        --        --        +15.1
flat hold, all paths (ps)       -7.6        +8        +10       +10       +10
==============================  ==========  ========  ========  ========  ========

The next re-layout should repair the data inputs against a reference 15 ps
before the top's mean. At SS the gap is 21.2 ps (397.0 against 375.8 ps),
but the inputs keep at least +52.0 ps of flat hold there, so FF stays the
corner that sets it. On t22's extracted wires no data input endpoint has
less than 15 ps of hold slack at FF in the layout's constraints, so a
reference 5 ps earlier would leave none under the repair's 10 ps margin; the
tree stage and the global route repair on estimates, though, and their port
cells move by tens from tree to tree. The gap moves with the partition's
insertion and the top's tree, so it is measured again at each re-layout.

Not done
--------

- No layout changed, and the flow keeps the 10 ps reference; the base layers
  of release 1.4 are release 1.3's.
- t19's paths, clock arrivals, regions and placing steps could not be
  compared, because its database is gone; only its class counts, clock means
  and flat figures remain. t22s stands in for a tree without spare gates,
  but on t22's placement, which holds the spares, not on t19's.
- t22s was not routed, repaired on extracted wires or signed off, and its
  setup on global routes fails; its hold figures are those of the global
  route.
- The slack without the cells is not a new extraction with the cells taken
  out: it keeps each path's wires and subtracts the cells' delay. Hold at TT
  was not timed. The 2 um that makes a cell a spare group's neighbour is our
  own choice; the trial, not that count, shows the cause.
