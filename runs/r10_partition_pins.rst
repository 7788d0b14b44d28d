Partition pins: pitch and access strip
======================================

Run b6 rebuilt ``nias_engine`` from its floorplan, on the netlist of b4, with a
new pin placement and a pin-access strip, and wrote its views again. Runs t8a
and t8 rebuilt ``nias_prc`` from its floorplan on those views with
``make THREADS=4 top-eco``.

Cause
-----

The top's router kept 42 M5 markers in t6 (15 in the route stage's report),
every one beside a partition pin of a west group::

  violation type: Metal Spacing
    srcs: net:net16322 inst:g_engine\[0\].u_engine
    bbox = (17.1600, 139.0080) - (17.1840, 139.0920) on Layer M5

In b4 the pins sat two M5 tracks apart (0.096 um, 433 of the 588 gaps), each
pin's wire ran north on its track for a few um, and the partition's own M4
wires used the tracks 0.06 um from the edge. The abstract writer merges shapes
that lie less than twice its bloat factor times the track pitch apart, which at
its default of ten is 0.96 um. Each run of pins thus became one obstruction
(5.568 to 26.424 um, for example), pins included. A router counts an
obstruction as a wide shape, which needs 0.072 um to any wire, so the top's wire
that landed on a pin had 0.024 um beside it. The clean-up of t6 could only
open lone pins.

Fix
---

- Pins take every third M5 track (``place_pins -min_distance 3
  -min_distance_in_tracks``), 0.144 um apart, as the specification planned.
  The west group keeps to its 42% of the edge.
- A strip 0.24 um deep along the pin edge is a routing blockage on M4, and on
  M5 wherever no pin lies within 0.072 um. The depth is the pin (0.084 um, the
  M5 area rule over its width), the wide-shape spacing (0.072 um) and the M5
  end-of-line keep-out (0.048 um), rounded up to the M4 pitch. The floorplan
  stops if the technology asks for more than the first three.
- The views session takes the strip's blockages out with the M6 bands. The
  clean-up then cuts each merged obstruction back to the strip's edge where
  the unmerged abstract shows nothing in the strip but pins' own wires (10 cut
  back, 0 left), and each pin takes its own wire through the strip.

The outline is unchanged (179.28 x 120.96 um, 21,685.7 um2), and so are the pin
sides and groups: ``make engine-check`` and ``make engine-check-fails`` pass.

A first version (t8a) wrote the abstract at a bloat factor of one and closed
M1 to M3 over the whole partition, M4 and M5 behind the strip and M6 between
the bands. The top's global route then had 7.0% of the die over capacity, and
1,546 of its 1,773 tracks of overflow lay in the spine's horizontal direction.
Its detailed route went from 17,280 markers after the first pass to 148 after
twenty more, having stayed between 148 and 236 for the last ten, and was
stopped there. The closed abstract takes from the top what it had used inside
the partitions (see Open below). The partition's layout is the same in both
versions, byte for byte, so its sign-off run holds for b6.

Results
-------

Partition, sign-off ``--only placement,routing,slack,electrical,clocks -j 4``
(b6: 5 checks passed, ``build/signoff/pins_engine``; b4 from r05):

=================================  ==============  ==============
Figure                             b4              b6
=================================  ==============  ==============
Least pin pitch (um)               0.096           0.144
Router markers                     0               0
Setup slack, func SS (ps)          +38.7           +55.2
Setup slack, func TT and FF (ps)   +177.7, +233.0  +206.5, +259.6
Hold slack, func FF and SS (ps)    +6.1, +20.4     +10.6, +23.5
Setup slack, shift SS (ns)         +4.56           +4.61
Port skew, SS (ps)                 11              8.0
Placed cells                       47,508          47,795
Utilization                        55.7%           55.8%
Die area (um2)                     21,685.7        21,685.7
Pins with an obstruction in front  589 of 589      0 of 589
=================================  ==============  ==============

Top, the router's own reports (count of ``violation type`` lines) and the
flow's own timing after the ECO:

==========================  ======  ============  ======
Report                      t6      t8a           t8
==========================  ======  ============  ======
5_2_route_drc.rpt           15      148, stopped  0
6_final_drc.rpt             42      --            0
eco/6_eco_route_drc.rpt     42      --            0
eco/6_final_drc.rpt         42      --            0
WNS after the ECO (flow)    +12 ps  --            +36 ps
Hold after the ECO (flow)   +11 ps  --            +5 ps
==========================  ======  ============  ======

Sign-off's timing of t8 (``make THREADS=4 top-eco-signoff-timing``, that is
``--only slack,electrical -j 4``, with the partition's views of b6) passed both
checks. Setup is +45.1 ps at SS (t6 +39.4 ps) and hold +3.9 ps at FF and
+16.7 ps at SS (t6 +10.8 ps and +28.0 ps), all on paths of the spine. Shift
mode has +4.17 ns of setup at SS.

Boundary check
--------------

The boundary check has a new item: no obstruction on M4, M5 or M6 may lie
within the strip's depth in front of an edge pin, over the pin's width and
0.072 um on each side. With the other inputs of ``make boundary-check`` (the
flat clock sessions were not run, so the verdict also counts their missing
results), it fails on the abstract of b4 and passes on that of b6::

  FAIL pin strip: 589 of 589 edge pins with an obstruction within 0.24 um of the edge in front of them, such as beat_credit under M5 27.552 0 49.56 0.084
  PASS pin strip: 0 of 589 edge pins with an obstruction within 0.24 um of the edge in front of them

The whole boundary check on b6 and t8, with sign-off's parasitics of both
(``make boundary-check`` with ``ENGINE_SIGNOFF_DIR=build/signoff/pins_engine``
and ``TOP_SIGNOFF_DIR=build/signoff/prc_eco_timing``), passed its 42 items. The
partitions' insertion lies within 26.0 ps of the top's registers at SS (limit
50 ps) and the port registers within 40.5 ps of the mean, against 20 ps and
29 ps in t6.

``make boundary-check-fails`` also puts an M5 obstruction over the first edge
pin and sees the item fail (1 of 589). Its damaged top layout moved the second
partition in the DEF's order, which in t6 is the first of the south row, and no
channel grew past 12 um, so the target failed. It now moves the second
partition of the north row, which opens a gap of 16.664 um.

Open
----

- The abstract leaves gaps between its merged obstructions, and the top's
  router uses them. Counting the DEF's routed segments that reach more than
  2.16 um inside a partition, past its margin: t6 has 16,013 on M5 (1,545
  nets), 5,815 on M4 and 1,371 on M3, and 14,117 M6 segments outside the
  reserved bands. t8 has 9,359 on M5 (1,130 nets), 4,124 on M4, 1,278 on M3 and
  10,078 on M6 outside the bands. Sign-off's routing check reads the same
  abstract and counts none of this. t8a suggests that the spine cannot carry
  the top's horizontal traffic without them.
- The top's hold at FF fell from +10.8 ps to +3.9 ps, on paths between the
  descriptor queue's slots in the spine, which t8 placed anew.
- Flat timing across the hierarchy (``make flat-check`` with the same
  parasitics) fails hold at FF by 2.5 ps in both modes, on the top's input
  ``desc_data[27]`` into ``u_desc_intake.desc[27]``. The input delay refers to
  a clock arrival of 210.2 ps and the capturing flop's clock comes at 258.0 ps.
  Setup is +45 ps at SS, and hold at SS +5 ps. In t6 the same check gave hold
  +6 ps at FF. The path lies in the top, whose repair belongs to its own flow.
- The scan shift and IR checks were not run on b6 and t8.
- Sign-off's DRC and LVS were not run on b6 or t8.
