Top repair cells by cause
=========================

Release 1.1's top (t16) holds 11,240 cells placed by setup, hold and slew
repair. We rebuilt t16 with ``make top-eco`` (the same cell counts and
sign-off figures as the release) and traced each class of hold and slew
buffer to the stage that placed it and the ends that it serves. Runs t17c1
to t17c3 then rebuilt the top from the clock tree stage onward on t16's
placement; the partition is b8 throughout.

Cause
-----

**Slot clock gates.** Each of the 12 descriptor queue slots has one clock
gate for its 259 registers, and the placer spreads them over the spine, both
channels and the margins (x 152 to 449 um, y 1 to 265 um). Each gate stands in
the spine, so the upper wires of its gated branch run up to 180 um along the
spine. The tree stage balanced them, but routing stretched some: on t16 one
such net (``clknet_0__09952_``) has 191 um of pin span and 345 um of route,
with 160 um of it on M7, and the stage behind it went from 35 ps on the tree
stage's estimate to 70 ps at FF. At FF on t16's routed wires the slots' mean
arrivals ranged from 244.5 to 279.9 ps against 249.1 ps for the ungated
registers:

==========================  =====================  ====================
Slot (stream, slot)         Mean arrival FF (ps)   Internal hold cells
==========================  =====================  ====================
0, 0                        279.9                  135
4, 1                        262.4                  123
2, 1                        256.9                  104
4, 0                        256.6                  70
the other eight             244.5 to 270.3         8 to 16 each
==========================  =====================  ====================

730 of the 806 internal hold cells came from the repair on global routes,
where these late branches first show.

**Scan links.** The chains were reordered leaf by leaf in placement order,
so of t16's 1,237 links between leaves most parted near the root of the
tree. At FF such a link carries the on-chip variation of two long branches
and needs hold cells in shift mode. On the tree stage's estimates, 502 of
the 518 links with less than the repair's 10 ps of hold slack parted five or
more levels above their leaves.

**Classes.** ``scripts/buffer_classes.tcl`` took a hold buffer's source as
the first pin ahead of it that is no buffer, so a buffer behind the gate
that muxes ``desc_data`` into ``u_desc_intake.desc`` counted as internal. It
now follows a logic source through its fanin cone to the registers, ports
and partition pins behind it. On t16 that moves 82 cells to the port class
and 45 to the partition class. The figures below use the new count and give
the old one in parentheses where it was taken.

**Slew.** Of t16's 2,293 slew buffers, 1,655 come from the repair at
placement (``partition/beat_data`` 429, ``partition/block_data`` 330, logic
298, the bus stage's ``out_payload`` 110, the slots 93, ``scan_en`` 85), 32
from the tree stage, 601 from the repair on global routes (``out_payload``
231, logic 96, ``block_data`` 91, the merge outputs 61) and 5 from routing.
At placement the estimates lead wires round the closed abstract, and the
placement repair counts 1,272 long wires and 832 slew violations. The cause
lies in the placement stage and the abstract, which this work did not change.

Fixes
-----

- ``flow/top_cts.tcl`` copies a clock gate whose registers span more than
  200 um (half-perimeter) once for each region that its registers fill. The
  regions are cut by the partitions' edges and then into pieces of at most
  60 um, and a region with fewer than 12 registers joins the nearest one.
  Each copy stands among its registers, and the tree balances its short
  branch with the rest. The 12 slot gates and the first merge stage's two
  gates get 114 copies, and the clock tree's wire falls from 42,988 to
  33,390 um on the tree stage's estimate. The copies' enables are buffered
  before the tree is built. Without that (t17c1) the tree skewed itself
  towards their unbuffered setup paths and put ``u_seg_core.s1_data`` 9 ps
  behind the ingress slots that feed it, which took 475 hold cells.
- ``flow/top_scan_order.tcl`` walks each chain's flops down the built tree,
  branch by branch and the nearest branch first, and keeps the tail-buffer
  rule. Of the 1,188 links between leaves in t17c2, 343 part above the leaf
  buffers' drivers. The chains' length, flop to flop, rose from 41.4 to
  47.3 mm at the tree stage.
- ``constraints/nias_prc_flow.sdc`` repairs the data inputs' hold against a
  reference 10 ps before the top's mean (15 ps before), derived again from
  the measured gap of 7.4 ps at FF between the flat mean and the top's mean
  (t17c3).

Results
-------

Cells are counted by ``make top-buffer-classes`` on each ECO layout, and the
slack by sign-off's slack and electrical checks (``--only slack,electrical``)
on the same layout.

===============================  ==============  ==============  ==============
Figure                           t16             t17c2           t17c3
===============================  ==============  ==============  ==============
Cells, synthesis and rebuilt     24,252          24,910          24,914
Cells, setup repair              5,645           5,224           5,360
Cells, hold repair               3,302           1,050           988
  scan                           1,615           57              60
  port                           963 (881)       786 (702)       709
  partition                      45 (0)          42 (0)          57
  internal                       679 (806)       165 (291)       162
Cells, slew repair               2,293           2,268           2,017
Cells, clock tree                982             957             957
Cells, all                       37,098          35,034          34,855
Setup func SS / TT / FF (ps)     +14.0 / +142.5  +16.3 / +137.2  +17.1 / +144.6
                                 / +186.1        / +180.2        / +180.2
Hold func FF / SS (ps)           +7.6 / +25.7    +10.2 / +26.1   +10.1 / +26.1
Hold shift FF / SS (ps)          +7.6 / +25.7    +10.2 / +26.1   +10.1 / +26.1
Electrical                       pass            pass            pass
Global route congestion, before  125 / 467       2,474 / 88      2,843 / 57
/ after its repair
Global route wire after repair   935,665         930,546         920,220
(um)
Router markers after the ECO     0               0               0
===============================  ==============  ==============  ==============

The worst hold at FF is the same path in both modes, a scan link, whose
scan input is timed in the functional mode too: on t16 between registers of
two slots, on t17c2 from ``u_seg_core.s1_select_block`` into
``u_cfg_core.u_banks.pending_rows`` and on t17c3 from
``u_desc_intake.u_k0.divisor`` into ``u_desc_intake.u_k0.remainder``. The
scan shift check passes through all 46 chains (72,477 flops) of t17c3 and
b8.

The first global route, on the tree stage's layout, overflows far more
than t16's: 2,474 and 2,843 against 125, spread over the whole spine on M2
and M6 (t16's lay mostly at x 150 to 200 um), on nets of every kind. Its
demand is lower, by a twentieth on M6 and M7. The repair on global routes
and the placement after it clear this, and the global route that the
router then takes overflows less than t16's (88 and 57 against 467). A
tree stage with the gate copies and t16's scan order gave 2,677, so the
copies or the tree built round them cause it, not the scan order; we did
not find which.

``make top-eco`` with these changes rebuilt the top's synthesis and placement
(the flow's constraints changed), and both came out byte for byte as t16's.

Clock means, reference registers and port skew
----------------------------------------------

The top's mean is that of its 8,490 ``clk`` registers, and the flat mean
that of every register of the flat netlist, partitions included, as the
boundary check gives it. Port skew is the largest distance of a register on
a ``clk`` port path from the top's mean, from a timing session of our own on
sign-off's parasitics (on t16 it gives sign-off's recorded 16.8, 17.4 and
18.2 ps to within 0.1 ps).

================================  ================  ================  ================
Figure                            t16               t17c2             t17c3
================================  ================  ================  ================
Top mean clk, SS / TT / FF (ps)   417.8 / 312.9 /   412.8 / 309.1 /   415.3 / 311.2 /
                                  254.4             251.6             253.5
Flat mean clk, SS / FF (ps)       400.3 / 248.5     396.5 / 244.2     399.2 / 246.1
Gap at SS / FF (ps)               17.5 / 5.9        16.3 / 7.4        16.1 / 7.4
Port skew SS / TT / FF (ps)       16.9 / 17.3 /     17.4 / 15.1 /     11.6 / 10.7 /
                                  18.1              12.9              11.9
Boundary check, worst insertion   -27.4 / -10.6     -21.4 / -12.1     -27.7 / -16.7
skew SS / FF (ps)
Boundary port registers, worst    29.2 / 16.6       33.3 / 23.2       29.7 / 23.7
SS / FF (ps, limit 50)
Flat setup func SS (ps)           +13               +16               +17
Flat hold func FF / shift FF      +8 / +8           +10 / +10         +10 / +10
(ps)
================================  ================  ================  ================

The copies are balanced with the rest of the tree, not pulled early: only
the late slot branches are gone. Against t16 the top's mean moved 5.0, 3.8
and 2.8 ps earlier at SS, TT and FF in t17c2, and 2.5, 1.7 and 0.9 ps in
t17c3, and the latest register came 21 to 27 ps earlier at SS. The tree
stage also placed the partitions' clock pins a few ps earlier, so the gap
between the two means stayed within 1.5 ps of t16's. The boundary check's
worst insertion skew was -21.4 and -27.7 ps at SS against t16's -27.4 ps,
and -12.1 and -16.7 ps at FF against -10.6 ps, with a limit of 50 ps.

Sign-off chose these reference registers for the ``clk`` budgets in the
functional mode (one session a corner):

=====  =============================================  ==========================================
Run    SS                                             FF
=====  =============================================  ==========================================
t16    ``u_seg_core.ahead[4][25]``                    ``u_cfg_core.u_banks.pending_rows[172]``
t17c2  ``g_merge[2].u_merge.skid_tag[13]``            ``u_ingress.g_slot[0].data[208]``
t17c3  ``u_seg_core.ahead[1][5]``                     ``u_cfg_core.u_banks.pending_rows[195]``
=====  =============================================  ==========================================

None of them is a slot register now, and none of them is far from the mean;
sign-off picks the register nearest the mean in each session, and many lie
within a fraction of a picosecond of it.

Tried and not taken
-------------------

- The tree builder's own gate copies (``-clone_clock_gates``) made none.
- Evening the built tree on global routes (``repair_clock_tree``, with and
  without timing) moved the top's mean at FF from 257.5 to 340.7 ps on the
  global routes' estimate, so it gives up the present mean; not taken.
- t17c1: gate copies without buffered enables, see above. Hold cells 1,589
  (scan 71, port 775, internal 743 by the old count).
- Ordering each chain by nearest flop with a price on links that part above
  the leaf buffers' drivers gave the shortest chains (37.1 mm) but left 174
  links under 10 ps of hold on the tree stage's estimates, against 75 for
  the tree order.

Not done or not checked
-----------------------

- Equivalence of the layout with the gate copies was not proved here. An
  equivalence run of our own (``tools/equiv.py`` on t17c1's netlist, with
  the partition's timing view as its box) ended inconclusive, as no relation
  between the registers was found; it was not tried on t16's netlist, so it
  says nothing about the copies. Sign-off's equivalence check, which proves
  clock gates as enables, was not run.
- Power by class was not measured: the workload's activity comes from
  sign-off's power check, which was not run.
- The partition's parasitics in the flat and boundary checks are the flow's
  extraction of b8 (``build/engine/6_final.spef``), not sign-off's.
- The slew buffers stay above t11's 1,272; their cause lies in the
  placement stage.
- The remaining internal hold cells end mostly at ``u_seg_core.s1_data``
  (77), placed by the repair on global routes.
