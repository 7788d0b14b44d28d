Spine grid
==========

Release 1.1's top (t16) overflows at global route in the spine, 125 tracks
before the repair on global routes and 467 after it, almost all under the M7
strap pairs of the middle column. These runs plan the spine's supply from
its own cells' current, so that whole M4 and M6 heights run clear along it.
The partition, the placement, clock tree, scan and ECO scripts are release
1.1's; only the top grid and the spine demand report changed.

Cause
-----

pdngen puts a via stack from every rail to every M7 strap above it. Each
stack has an M4 pad and an M6 pad with fill, and the rails lie 0.27 um
apart, so near every strap pair the stacks take most M4 and M6 heights. A
bus leg along the spine passes a pair every 10.8 um. ``make top-demand`` now
gives, beside the tables by cut, the tracks that stay clear along each bus's
whole run. On t16 these are the figures at every strap pair::

  Supply takes 145 of the spine's 171 M6 tracks somewhere along it, in 24 groups.
  bus                              run x (um)   widest        M2        M4        M6     spine
  beat bus                              3-457      721       243       152        25       420

The spine's own cells draw about 16 mW at TT (t16), against 6 x 54.6 mW in
the partitions, so the spine needs far fewer feeds to M7 than one on every
rail.

Fix
---

The spine keeps a stack at every strap pair, but only on a few feed rows,
each a pair of adjacent VDD and VSS rails. An M3 strap of 0.378 um, the
widest width of the layer's table, under each M7 strap ties every spine
rail to the feed rows (``flow/top_grid.tcl``, section SPINE FEED ROWS).
pdngen builds the grid as before. An odb step then removes the stacks above
M3 in the spine except on the feed rows, and adds the M3 straps. The M7
straps are not cut, so their landings on the partitions' M6 supply pins
stay as they were, and the via spacing fixes (-cut_pitch 0.078 and 0.114)
are kept.

- t17a kept pdngen's vias from the rails to M3. Their 0.486 um M3 pads reach
  past the strap, and every layer here takes rectangles only, so the router
  left 4,160 rect-only markers on M3, one at each rail under each strap.
  The spine now has its own vias to M3, and from M3 to M4 on the feed rows,
  with five cuts on the 78 nm pitch and the M3 pad inside the strap. t17b
  routed with no marker.
- A feed stack carries the current of several rails, and pdngen's stack has
  a single cut from M5 to M6 (11.8 ohm in sign-off). It now has five, inside
  the stack's own M5 and M6 fill.

The vertical channels keep a stack on every rail. Their buses run north and
south on M3, M5 and M7, which a tie strap would take as well, and t16
overflowed in none of them horizontally. They hold the descriptor queues'
slot registers, the densest current of the top, fed by the one strap pair
in each channel.

Choice of the feed rows
-----------------------

The pattern was chosen by the spine's own drop first. Each candidate grid
was put on t16's routed layout, and the drop of the top's cells alone was
solved by the power-grid analysis in a session outside the flow, with
sign-off's layer resistances, feed points and t16's instance powers from
sign-off's power check. This analysis reads 0.582% and 0.767%
where sign-off's IR check on the same layout reads 0.625% and 0.804%. The
tracks are those that stay clear along the beat bus's run in each
candidate's placed layout.

==============================  ===============  ==========  ===========
Spine feed                      Spine's own      M6 tracks   M4 tracks
                                drop, VDD / VSS  clear       clear
==============================  ===============  ==========  ===========
every rail (t16)                0.582 / 0.767%   25          152
one row, five V5 cuts           1.057 / 1.174%   163         223
two rows, one V5 cut            0.948 / 1.083%   155         219
two rows, five V5 cuts          0.727 / 0.873%   155         219
four rows, five V5 cuts (t17)   0.574 / 0.721%   140         212
==============================  ===============  ==========  ===========

Four rows are the fewest that keep the spine's own drop at t16's, and they
free 115 M6 and 60 M4 tracks along every run. Two rows would free 15 M6
tracks more for 0.15% more drop in the spine.

Results
-------

t16r is t16 rebuilt in this worktree to global route; it gives t16's
figures. Overflow is the router's total congestion before and after its
repair on global routes. The top's IR drop is sign-off's IR check with each
partition at its own 54.6 mW (b8), as in t16; the spine figure is the worst
cell between the rows in the same run's voltage table.

===============================  ==============  ==============  ==============
Figure                           t16r            t17a (2 rows)   t17 (4 rows)
===============================  ==============  ==============  ==============
Overflow, before / after repair  125 / 467       4 / 3           9 / 6
M6 / M4 tracks clear along       25 / 152        155 / 219       140 / 212
each bus's run
M6 / M4 tracks free within       26 / 152        156 / 219       141 / 212
5.4 um of a column cut
Top IR drop VDD                  1.4750%         1.4751%         1.4739%
Top IR drop VSS                  1.5596%         1.5599%         1.5597%
Spine's worst, VDD / VSS         1.157 /         1.283 /         0.925 /
                                 1.028%          1.238%          0.792%
Router markers, route / ECO      0 / 0 (t16)     4,160 (M3)      0 / 0
Setup func SS (sign-off)         +14.0 ps (t16)  --              +22.5 ps
Hold func FF (sign-off)          +7.6 ps (t16)   --              +8.1 ps
Setup shift SS (sign-off)        +4.11 ns (t16)  --              +4.24 ns
Cells, setup / hold / slew       5,645 / 3,302   --              5,829 / 3,117
repair                           / 2,293                         / 1,897
Cells, all                       37,098          --              36,656
SLVT share                       11.0%           --              9.9%
Wire, router after ECO           792.6 mm        --              769.7 mm
  of it M6 / M7                  188.2 / 202.0   --              183.8 / 174.5
===============================  ==============  ==============  ==============

The worst drop of each rail stays at the partitions' pins, where it was in
t16, and the check reads::

  drop/VDD: 1.4739 % (at most 2), 10.3 mV at g_engine[0].u_engine (95.688, 198.688)
  drop/VSS: 1.5597 % (at most 2), 10.9 mV at g_engine[5].u_engine (477.576, 66.944)

The spine's worst cell lies about 0.23 points lower than in t16r, since the
M3 straps join the rails between the feed rows and each feed stack has five
cuts from M5 to M6. With the partition's 0.560% and 0.587%, the block takes
2.034% and 2.147% of the 3%, which leaves the chip 0.966% and 0.853%, the
integration notes' 0.965% and 0.854% to within their rounding.

The cells and wire figures come from one placement each, and the placer's
result changes with any change of the floorplan database. t17b, with two
rows like t17a, overflowed by 28 and 41, most of it on M2 at strap pairs,
where t17a had 4 and 3.

t17's remaining overflow, 6 gcells by one track each, lies at the mouth of
the west channel under the first strap pair of column 1 (x 200.6 um, at the
feed rows), under one other pair of column 1 (x 244.0 um), and, vertically,
at x 287 um in column 1, at the south partition's pin strip and in the
spine. It is no longer spread under the strap pairs along the spine
(``runs/images/t17_congestion.png``).
Detailed routing went from 26,201 markers to 11,169, 320 and 0, the routing
after the repair on extracted wires from 106 to 0, and the ECO's routing
ended with none. Sign-off's routing check passed on t17's ECO layout (6 of 6
items, with the router's checker run afresh over the supply wires too).

The kit's KLayout deck was run outside sign-off on two clips of 12 x 13 um
across the spine (x 196 to 208 um at the west channel's mouth and x 8 to
20 um), in t16's and t17's GDS alike. Over the M7 straps, where the new M3
straps and vias lie, both gave the same rules outside the stock list
(V8.W.1 and ACTIVE.LUP.1, 11 to 15 and 2 markers, equal in both),
and the grid's via-array rules of the stock list fell (V6.M7.AUX.2 from
280 to 56 and 420 to 84). This is no sign-off DRC: the clips cut shapes at
their edges, and sign-off's windows were not drawn.

Open
----

- The aim of no overflow after repair is not met: 6 gcells remain. The
  route adjustments were not changed, since the congestion report gives no
  reason that holds for a whole layer.
- Sign-off's electrical check fails on t17: ``desc_data[31]`` and
  ``desc_data[6]`` meet logic with no buffer. In t16 and t17 alike their
  buffers are ``rebuffer3`` and ``rebuffer67`` from the placement's repair,
  which the clock tree stage's port buffering then leaves alone; on t17 the
  repair on global routes removed both (559 buffers removed in that step).
  The port buffers are not protected from that repair. The grid does not
  cause this, and the stage scripts were not changed here.
- The layer plan check fails on t17 with one shape, where t16 had none::

    M5 via of clknet_leaf_7_clk in g_engine[2].u_engine at 287.712 139.573 287.736 139.627, 0.619 um inside

  The via stands on the partition's own ``clk`` pin, an M5 shape 2.676 um
  long, but beyond the 0.24 um pin strip that the check allows. Both
  vertical overflows of t17 lie at x 287 um too, where the clock pins of
  column 1's partitions face the spine.
- Sign-off's IR check found no partition run in this worktree, so the
  partitions' power is given as b8's 54.6 mW in a copy of the configuration
  (``power.macro_mw``); without it the partitions draw nothing.
- No full sign-off was run on t17; only the slack, electrical, IR and
  routing checks, each with ``--only`` and a folder of its own.
