============================
Nias-PRC integration notes
============================

Nias-PRC is the PUSCH repetition type B segmenter-combiner. The chip places two
copies of the hard block ``nias_prc``. Each copy holds the spine logic that
serves every engine and six placed copies of one hardened partition,
``nias_engine``, each with six 256 x 64 SRAM macros. Ports, formats and
registers are given in the Nias-PRC interface document, and the inside,
floorplan and clocking in the Nias-PRC specification. These notes give what
chip integration needs to place, connect, clock, reset, test and power the
block.

Release 1.2 is commit b4de38d. Both levels are signed off with SIGNOFF PASS
in its build: ``nias_engine`` in run b9 (28 checks) and ``nias_prc`` in run t19
(29 checks, with the partition's views and GDS of b9), and the project's own
checks pass on these two layouts. The release bars (``signoff run
--release``) passed at both levels on the same layouts, with 29 and 30
checks. Every figure below names the run or session
that made it, and estimates are marked (est.). The tables carry the figures of
these two layouts and are renewed with each new layout.

Release 1.2 changes the top alone. The spine's supply reaches its rails on
four feed rows (see Power grid and bumps), the top's widely spread clock gates
are copied for each region of their registers, and the top's repair cells
fell from 11,240 to 8,022. The partition's layout, netlist, GDS, abstract and
timing views are those of b8 byte for byte, so the partition's figures of b9
are those of b8 and b7. The ports, pins, outline, bumps and feed points are
unchanged. The ``clk`` port budgets' reference, the top's mean clock
arrival, is about 20 ps earlier at SS than in release 1.1 (see Clocks), and
the chip's registers at the other end of a ``clk`` port must be balanced to
the new figure.

Release 1.1 is commit 04212b9 (runs b8 and t16). It keeps the top's wires to
the partition's layer plan (see Layers), with a closed partition abstract and
the north pins over the two middle channels. Release 1.0 is commit 6386f98
(runs b7 and t11). Where a figure of an earlier release shows what changed, it
is kept beside the new one and marked with its run.

Hand-off
========

``make handoff`` builds the views from the layouts and sign-off runs of both
levels. It never rebuilds a layout, and every layout file behind a view must
match the checksum that its sign-off run recorded.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Files (in build/handoff)
     - Level
     - Content
   * - ``nias_prc/nias_prc.gds``
     - top
     - The block with its placed partitions and their macros merged in.
   * - ``nias_prc/nias_prc.lef``
     - top
     - Outline, signal pins, VDD and VSS pins on every M8 and M9 strap,
       obstructions on M1 to M7.
   * - ``nias_prc/nias_prc_{SS,TT,FF}.lib``
     - top
     - Timing models from the routed layout with sign-off's parasitics, the
       clock tree inside the arcs.
   * - ``nias_prc/nias_prc_budgets_{SS,TT,FF}.sdc``
     - top
     - The port budgets for the models, each rewritten against its clock port
       with the corner's arrival at the budget's reference register.
   * - ``nias_prc/nias_prc_feed_points.txt``
     - top
     - The feed points of the IR analysis under each bump.
   * - ``nias_engine/nias_engine.gds``, ``.lef``, ``_{SS,TT,FF}.lib``
     - partition
     - Layout, abstract and timing models of the partition, as the top was
       built and signed off with them. From release 1.1 the abstract is the
       closed one that the top is routed against (see Layers).
   * - ``*/*.v``
     - both
     - Netlists after the last ECO, scan chains stitched, supplies as global
       nets.
   * - ``*/*_{SS,TT,FF}.spef``
     - both
     - Sign-off's parasitics of each corner.
   * - ``*/*_scan_chains.txt``
     - both
     - The flops of every chain in shift order.
   * - ``sdc/{nias_prc,nias_engine}_{func,shift}.sdc``
     - both
     - One file for each level and mode, written from a timing session on the
       routed layout at SS with every budget resolved to its reference
       register. Each stands alone and sources nothing.
   * - ``stage_report.txt``
     - both
     - Cell counts, threshold-voltage shares and withdrawn cells from synthesis
       to the final layout.
   * - ``manifest.txt``
     - both
     - Every view with its commit, sign-off run, corner or mode and checksum.

Every top view is read back before the manifest is written. Each timing model
is timed in a wrapper against its budgets and compared port by port with flat
timing of both levels' netlists and parasitics under the same budgets. A model
may be at most 2 ps optimistic, and pessimistic by no more than the clock
spread of the budget's reference register, a credit that only flat timing can
give. The abstract is loaded over the routed database: every port must have
the same direction, use and shapes, every supply pin must hold the straps of
its net on M8 and M9, and every routed shape must lie under an obstruction or
a pin of its layer. Each constraint file is read back on the layout it was
written from and must give the same worst slacks. ``make handoff-fails`` sees
the model and abstract comparisons fail once on a damaged view.

The hand-off of release 1.2 holds 29 views from runs b9 and t19, and its
read-back passed. Each of the three models was compared on 1,148 port slacks,
none optimistic by more than 2 ps, the largest difference being 18.4 ps
pessimistic at SS (12.9 ps at TT and 18.5 ps at FF). The abstract gave 688
pins with 333 supply straps on M8 and M9, every routed shape under one of its
obstructions or pins.

We time the block flat, with the top's netlist and parasitics and each
partition copy's own. The top's timing models stand in for the block where the
chip is timed without it, and then leave out the paths inside the block.

Outline and placement
=====================

=========================  ==============================================  ===========
Item                       Value                                           Run
=========================  ==============================================  ===========
Outline                    573.264 x 266.220 um (0.1526 mm2)               t19
Rows                       from 0.540 um inside the outline on every side  t19
Partitions                 six of 179.280 x 120.960 um, two rows of        b9, t19
                           three, the south row mirrored about x
Spine                      12.000 um between the rows, y 127.008 to        t19
                           139.008 um
Placed cells               33,804 at the top, 47,795 in each partition     t19, b9
                           (320,574 in all)
=========================  ==============================================  ===========

The block was signed off as placed in N. S, FN and FS keep every layer's
direction, and the bump map below is symmetric about the die centre, so they
are allowed too. A turn by 90 degrees is not, because the pins on M4 to M7 and
the M8 and M9 straps would cross the chip's preferred directions.

The signal pins sit on the block's own tracks. A copy must be placed so that
its tracks fall on the chip's, which fixes the origin modulo each pitch. The
table gives the first track of each pin layer from the placed copy's lower left
corner. A mirrored copy counts the same tracks from the opposite edge.

=====  ===========  =====  =========  =========  =========
Layer  Pins         Pitch  N, FN      FS, S      Run
                    (um)   offset     offset
=====  ===========  =====  =========  =========  =========
M4     west, east   0.048  y 0.012    y 0.000    t19
M6     west, east   0.064  y 0.016    y 0.028    t19
=====  ===========  =====  =========  =========  =========

=====  ===========  =====  =========  =========  =========
Layer  Pins         Pitch  N, FS      FN, S      Run
                    (um)   offset     offset
=====  ===========  =====  =========  =========  =========
M5     north        0.048  x 0.012    x 0.036    t19
M7     north        0.064  x 0.016    x 0.000    t19
=====  ===========  =====  =========  =========  =========

Halo and keep-outs
==================

* A placement halo of 0.540 um around the outline. The block's rows end that far
  inside its edge, and the top keeps the same halo around each partition.
* No chip routing over the block on any layer. M1 to M7 carry the block's
  signals, rails and straps, and M8 and M9 its supply mesh over the whole area.
* Chip metal on M8 and M9 keeps 1.0 um from the outline, the layers' spacing for
  wide metal. The block's M9 straps come to 0.531 um of its north and south
  edges and its M8 straps to 2.478 um of its west edge (run t19).
* Over the block the chip places exactly the bumps of the map below, and no
  others.

Pins
====

Every signal pin is on the west, east or north edge. Each port works on its own
clock at the boundary, every input meets a flop after little logic and every
output comes from a flop.

The 244 north pins are split over the two channels beside the die's centre, on
M5 and M7 two tracks apart. Of the two ways that the design review gives to
keep them off the middle partition (item L4), this is the split over both
channels, not a spread along the north edge on M7 with a fan-out in the north
margin. The descriptor side with the core clock and reset stands over the
channel between the first and second partition columns (x 185.328 to
196.992 um), the APB side over the channel between the second and third
(x 376.272 to 387.936 um), and each scan bus is split between them. In
release 1.0 (t11) they stood over the middle north partition, at x 277.308 to
295.932 um, and crossed it on M5 and M7.

The rows below are run t19's, from the DEF's pin placements, and equal to
run t16's. Each north group
lies within the stretch of the edge that the pin plan allows it (see the
specification, section Floorplan, Top).

==========  ====  ===============  ===================  =========================================
Edge        Pins  Layers           Pin centres along    Ports
                                   the edge (um)
==========  ====  ===============  ===================  =========================================
West        296   M4 168, M6 128   y 121.680 to         ``re_valid``, ``re_ready``, ``re_data``,
                                   144.348              ``re_tag``, ``re_stream_ready``
East        146   M4 85, M6 61     y 128.720 to         ``llr_valid``, ``llr_ready``,
                                   137.936              ``llr_data``, ``llr_tag``
North,      114   M5 62, M7 52     x 186.832 to         ``clk``, ``rst_n``, ``desc_valid``,
west                               195.536              ``desc_ready``, ``desc_data``,
channel                                                 ``scan_in[22:0]``, ``scan_out[22:0]``
North,      130   M5 79, M7 51     x 377.148 to         ``pclk``, ``presetn``, ``paddr``,
east                               387.036              ``psel``, ``penable``, ``pwrite``,
channel                                                 ``pwdata``, ``prdata``, ``pready``,
                                                        ``pslverr``, ``scan_en``,
                                                        ``scan_in[45:23]``,
                                                        ``scan_out[45:23]``
South       0
==========  ====  ===============  ===================  =========================================

The table gives the places of the clock, reset and scan enable pins. ``clk``
is placed on M5 at the middle of the west channel. In release 1.0 (t11) these
five pins stood over the middle partition, at x 281.680 to 292.048 um.

=============  =====  ===========  ====
Pin            Layer  x (um)       Run
=============  =====  ===========  ====
``clk``        M5     191.148      t19
``pclk``       M7     381.520      t19
``rst_n``      M7     193.744      t19
``presetn``    M5     377.148      t19
``scan_en``    M5     378.396      t19
=============  =====  ===========  ====

The supply pins are VDD and VSS on the M9 straps (see Power grid and bumps). The
hand-off abstract also gives every M8 strap as a pin of its net.

Port budgets
============

The budgets are the specification's locked limits, given as the share of the
period taken outside the block. Reverse signals take the budget of their
interface. The constraints refer the budgets of the ``clk`` ports to the mean
clock arrival at the block's registers (the top's mean in the clock table), so
the chip's registers at the other end must be balanced to that insertion
delay. In the hand-off constraints of run t19 the reference registers
chosen at SS are ``g_bus[1].u_stage.out_payload[116]`` for ``clk`` and
``u_apb_regs.noise_floor[10]`` for ``pclk`` (in run t16 the slot register
``u_desc_queue.g_stream[0].g_slot[1].value[20]`` and
``u_apb_regs.noise_floor[4]``).

========================================================  ====  ===========  ======
Ports                                                     Dir   Clock        Budget
========================================================  ====  ===========  ======
``re_valid``, ``re_data[255:0]``, ``re_tag[31:0]``        in    ``clk``      400 ps
``re_ready``, ``re_stream_ready[5:0]``                    out   ``clk``      400 ps
``desc_valid``, ``desc_data[63:0]``                       in    ``clk``      550 ps
``desc_ready``                                            out   ``clk``      550 ps
``llr_valid``, ``llr_data[127:0]``, ``llr_tag[15:0]``     out   ``clk``      500 ps
``llr_ready``                                             in    ``clk``      500 ps
``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``  in    ``pclk``     4.5 ns
``prdata``, ``pready``, ``pslverr``                       out   ``pclk``     4.5 ns
``scan_in``, ``scan_out``                                 both  own chain's  5 ns
                                                                clock        (shift)
``rst_n``, ``presetn``                                    in    none         async
========================================================  ====  ===========  ======

Minimum input and output delays are 0. The clock uncertainty is 30 ps for setup
and 8 ps for hold, with 5% on-chip variation on cells and wires. The reset pins
feed only synchronizers. Their paths are bounded to one core period and have no
hold check. We assume every input is driven by a drive-4 buffer
(``BUFx4_ASAP7_75t_R``) and every output drives 4 fF (a few flop pins and their
wire). A neighbour that drives more wire than that must buffer it on its own
side.

The APB slave starts a transfer in the first cycle of its access phase
(``psel`` and ``penable`` high), so every transfer has at least one wait state
and the master must wait for ``pready``.

Source obligations
==================

The RE source and the scheduler must keep these rules. A breach of the first,
third or fourth rule is counted, and the code blocks involved are lost. A source
that breaks the second is legal but slow.

* The start beat of a descriptor is accepted no earlier than 8 ``clk`` cycles
  after the descriptor: a descriptor accepted in cycle c allows the start beat
  from c + 8 on. The block meets this with no cycle to spare.
* The source offers a beat of stream s only while ``re_stream_ready[s]`` is
  high. A source that keeps this rule never sees ``re_ready`` low outside a
  reset and the reload after it. A source that ignores it may stall every
  stream behind one slow stream.
* The beats of a descriptor follow its symbols in time order with the tags the
  interface document gives, and the source sends at least the start beat of a
  malformed descriptor of a valid stream.
* After a core reset the source drops every descriptor and beat it had not
  sent, and starts again with new descriptors. Old REs sent after the reset are
  discarded and counted as orphans and mismatches.

Layers
======

========  ============================================  ==============================
Layer     In the block                                  Left to the chip over it
========  ============================================  ==============================
M1, M2    standard-cell rails                           nothing
M2 to M7  signal and clock wiring (M2 83 mm, M3 104,    nothing
          M4 111, M5 83, M6 190 and M7 160 mm in run
          t19), M3 and M7 supply straps, pins on M4
          to M7
M8        horizontal supply mesh                        nothing
M9        vertical supply mesh, the block's supply      the chip's bump pads land on
          pins                                          its straps
Pad       not used                                      the chip's bumps
========  ============================================  ==============================

Inside, each partition routes on M1 to M6 only and leaves 28 of every 84 M6
tracks open for the top's buses, in 23 bands on a period of 5.376 um with
band 0 at the pin edge. Its pins sit on the spine edge on every third M5 track
(0.144 um), behind a strip 0.24 um deep that its own M4 and M5 routing keeps
out of.

The partition's abstract is the contract between the block's two levels, and
the hand-off's partition abstract is the same file that the top is routed
against:

* M1 to M4 are closed by one shape a layer over the whole partition outline.
* M5 is closed in the same way, apart from the 0.24 um strip along the pin
  edge. There each pin's own track is open, and every other M5 track is a bar
  of minimum width (0.024 um), so that the top's wire on the pin's track needs
  only the minimum spacing.
* M6 is closed between the 23 bands.
* M7 over the partitions is the top's, apart from its supply straps.

No top metal lies inside a partition except in the bands and on M7. The only
other top shapes there are each pin's own wire on its track in the strip and
the via landings of the top's M7 supply straps on the partitions' M6 supply
pins. A change of the partition's own metal that stays within its abstract,
such as a metal-only ECO, therefore meets no top wire.

The top may use all 23 bands of every partition. A band offers 26 usable
tracks beside the M6 cover, which is a wide shape, and band 0 offers 27. In
run t19 the top's M6 wires use every band, most of them near the spine. The
table counts the top's M6 segments in each band over all six partitions, and
the nets they belong to.

====  ========  =====  ====  ========  ====
Band  Segments  Nets   Band  Segments  Nets
====  ========  =====  ====  ========  ====
0     6,878     1,457  12    116       92
1     2,986     1,056  13    82        64
2     1,810     795    14    63        52
3     1,485     697    15    66        58
4     1,288     631    16    53        47
5     1,063     541    17    32        31
6     827       441    18    44        37
7     737       377    19    45        42
8     457       265    20    57        50
9     423       229    21    70        60
10    268       165    22    164       134
11    193       118
====  ========  =====  ====  ========  ====

The layer plan check (``make layer-check``) counts every top signal segment,
patch and via metal inside a partition's outline on M1 to M5 and on M6 outside
the bands, apart from each pin's own wire in the strip, and every top supply
shape there apart from the straps' landings, and fails on any. Release 1.0's
top (t11) was routed against the writer's merged abstract, whose gaps the
top's router took, and the check counts 94,950 shapes of 4,228 nets in it:
9,441 on M2, 19,188 on M3, 19,555 on M4, 28,412 on M5 and 18,354 on M6 outside
the bands, and no supply shape beside 4,224 allowed landings. On runs t16 and
t19 it counts none. The shapes that it allows there in t19 are 3,721 M5 shapes
of the pins' own wires in the strip and the 4,224 landings.

Power grid and bumps
====================

The block has one supply, VDD and VSS at 0.7 V typical (0.63 V at SS). It
expects the chip's bumps directly over it. M8 and M9 are each a mesh of 1.5 um
straps, VDD and VSS in turn, every net on a 5 um pitch, so every 16 um pad
covers three straps of its net and feeds them along its whole height.

=====================  ===================================================  ====
Item                   Value                                                Run
=====================  ===================================================  ====
M9 straps              vertical, 1.5 um wide, from y 0.531 to 265.689 um,   t19
                       VDD at x = 5.382 + 5k um (114), VSS at
                       x = 7.882 + 5k um (113). They are the block's
                       supply pins.
M8 straps              horizontal, 1.5 um wide, VDD at y = 1.860 + 5k um    t19
                       (53), VSS at y = 4.360 + 5k um (53)
M7 straps              0.544 um pairs over each partition column and in     t19
                       the channels on a 10.8 um pitch, landing on the
                       partitions' M6 supply pins
Spine feed rows        the spine's rails meet the M7 straps through via     t19
                       stacks on four rows of adjacent VDD and VSS rails
                       only; a 0.378 um M3 strap under each M7 strap ties
                       every other spine rail to them. In the channels
                       every rail has its stack.
Bumps                  91 on a 40 um grid centred on the die centre         t19
                       (286.632, 133.110 um), at x = 46.632 + 40i and
                       y = 13.110 + 40j (i = 0 to 12, j = 0 to 6), VDD
                       where i + j is odd, so the centre bump is VDD
                       (45 VDD, 46 VSS), 16 um pads
Feed points in the IR  every 2 um along the three M9 straps of its net      t19
analysis               under each pad (1,080 VDD and 1,104 VSS points)
=====================  ===================================================  ====

Static IR drop
--------------

The static drop limit is 3% per rail from the chip's supply to every cell. The
specification shares it between the block's levels, because their drops add:
1.0% inside a partition from its supply pins, and 2.0% at the top from the bumps
to the partitions' pins and the spine's rails. The table gives what the block
takes of the 3%, at the TT workload power with 3 mW added for each SRAM macro.
The chip's grid and package from the supply to the bumps must keep to the rest.

=====  ==================  ==================  ==================  ==================
Rail   Partition (b8, b9)  Top (t19)           Block               Left to the chip
=====  ==================  ==================  ==================  ==================
VDD    0.560% (3.92 mV)    1.474% (10.32 mV)   2.034% (14.24 mV)   0.966% (6.76 mV)
VSS    0.587% (4.11 mV)    1.559% (10.92 mV)   2.146% (15.03 mV)   0.854% (5.97 mV)
=====  ==================  ==================  ==================  ==================

The top's worst points lie at partition supply pins: VDD at ``g_engine[0]``
(95.688, 198.688 um), VSS at ``g_engine[5]`` (477.576, 66.944 um). In the spine
the worst drop at a cell is 0.972% (VDD) and 0.849% (VSS) in run t19, against
1.157% and 1.028% in run t16. Release 1.1's top (t16) took 1.475% and 1.560%,
so the chip keeps what release 1.1 left it.

The drop is computed at the TT workload power. At FF the block draws 382.5 mW
(see Power), 11% more. Scaled with the current, that would give about 1.64%
(VDD) and 1.74% (VSS) at the top and 2.39% (VSS) for the block (est.), which
the FF corner's higher supply voltage lowers again as a share.

Power
=====

Power comes from the activity of the testbench's sustained workload
(test=workload, 17,191 ``clk`` cycles in runs b9 and t19) on the final netlists
with extracted parasitics. Sign-off measures it at TT. We read SS and FF from
the same activity files, layouts and parasitics in an OpenROAD session of our
own (``make power-corners``), which gives sign-off's TT figures of both levels
again within 0.1%. The SRAM macro has a TT model only, so its SS and FF
figures are the TT one (est.). Sign-off adds the specification's 3 mW for each SRAM macro to
the macro's model, and the table shows that share apart.

=======================================  ==============  ==============  ==============
Item (mW)                                TT (sign-off)   SS (session)    FF (session)
=======================================  ==============  ==============  ==============
Partition cells, one copy                19.64           15.62           25.37
Six SRAM macros, their model             17.00           17.00 (est.)    17.00 (est.)
Six SRAM macros, 3 mW each               18.00           18.00           18.00
Partition, one copy                      54.64 (b8, b9)  50.62           60.37
Top's own cells                          15.88 (t19)     12.99           20.26
Top's own leakage                        0.045           0.330           0.029
Block, six partitions and the top        343.7 (t19)     316.7           382.5
Chip, two blocks                         687.4           633.4           765.0
=======================================  ==============  ==============  ==============

Clocks
======

=============  ======  =============================================================
Port           Period  Use
=============  ======  =============================================================
``clk``        1.0 ns  core clock for the RE, descriptor and LLR ports and every
                       engine
``pclk``       10 ns   APB clock, asynchronous to ``clk``, for the APB ports only
=============  ======  =============================================================

No port is on a divided clock. In shift mode both clocks run at 10 ns.

``clk`` enters on the north edge, on M5 at the middle of the channel between
the first and second partition columns (in release 1.0, t11, over the middle
partition), runs down to the spine and is distributed along it by a balanced
trunk to each partition's clock pin and to
the top's own registers. The top's registers are balanced to the partitions'
registers, so a path between the spine and an engine sees little skew.
``pclk`` has a small tree of its own in the APB unit.

The insertion delays below run from the clock port to every register's clock
pin, read flat (the top's netlist with each partition copy's own), with each
corner's extracted parasitics and the constraints' 5% on-chip variation. The
minimum is the earliest arrival, the maximum the latest and the mean that of
the points midway between. They come from an OpenSTA session of our own
(``make clock-insertion``) on the layouts and parasitics of t19 and b9.

=========  ========================  =====================  =====================  =====================
Clock      Sinks                     SS (ps)                TT (ps)                FF (ps)
                                     min / mean / max       min / mean / max       min / mean / max
=========  ========================  =====================  =====================  =====================
``clk``    top (8,490)               355.2 / 397.5 / 446.6  264.2 / 299.8 / 338.7  212.4 / 245.9 / 280.5
``clk``    partitions (63,438)       329.1 / 383.5 / 437.6  249.8 / 290.8 / 339.5  201.5 / 240.3 / 285.9
``clk``    partition clock pins (6)  197.5 / 224.1 / 247.8  148.5 / 172.3 / 194.7  122.2 / 144.0 / 165.3
``pclk``   top (591)                 88.5 / 99.0 / 109.5    64.4 / 72.2 / 80.2     51.0 / 57.2 / 63.9
=========  ========================  =====================  =====================  =====================

The partitions' sinks include their 36 SRAM clock pins. The top's means agree
with sign-off's clock arrival figures of each corner (run t19) to 0.3 ps. The
partition's own tree adds 159.6 ps at SS, 118.5 ps at TT and 96.2 ps at FF to
the arrival at its clock pin, and the partition's timing views carry it as a
clock tree path.

Against release 1.1 (t16: 417.7, 312.8 and 254.3 ps at the top's registers)
the whole tree arrives 20 ps earlier at SS, 13 ps at TT and 8 ps at FF, at the
top's registers and at the partitions' alike, because the top's tree has 865
cells in place of 982. The top's slot and merge clock gates are copied for
each region of their registers and balanced with the rest, so no group of
registers was pulled early against the mean. The ``clk`` port budgets refer to
the top's mean, and the chip's registers at the other end of those ports must
be balanced to the new figures.

Resets
======

===========  ==========  ===========
Port         Active      Minimum low
===========  ==========  ===========
``rst_n``    low, async  8 ns
``presetn``  low, async  10 ns
===========  ==========  ===========

Each reset passes a two-flop synchronizer in its own domain, and the APB side
also watches ``rst_n`` through one on ``pclk``. A pulse that covers a full
period of its clock is always seen, and a shorter one is either a full reset or
none.

``rst_n`` must stay low for at least eight ``clk`` cycles (8 ns). The core's
ports close up to the eighth rising edge of ``clk`` after ``rst_n`` falls, so
after a shorter pulse a port can still be open when ``rst_n`` rises, and a
transfer it accepts then is lost. ``presetn`` must stay low for at least one
``pclk`` period (10 ns), the shortest pulse that is always seen. These are the
minimum times of the interface document.

The interface asks no longer ``rst_n`` pulse for the APB side. A core reset
of at least two ``pclk`` periods (20 ns) is still seen there at the first two
``pclk`` edges after ``rst_n`` rises, and a core register access that starts
then ends at once with ``pslverr``. A shorter core reset may pass unseen by
the APB side. It is still a full core reset, and APB accesses that start once
the reload request is seen wait behind the reload.

Either reset may be asserted and released at any time, alone or with the other.

================  ===============================================================
Reset alone       Effect
================  ===============================================================
Core reset        Clears the spine, every engine, the configuration mirror and
(``rst_n``)       the counters, and drops descriptors, beats and code blocks in
                  flight. ``re_ready``, ``re_stream_ready``, ``desc_ready`` and
                  ``llr_valid`` are low by the eighth rising edge of ``clk``
                  after ``rst_n`` falls. After it the core requests a reload of
                  the configuration from the APB side (29 crossing transfers of
                  a few ``pclk`` cycles each) and keeps the descriptor and RE
                  ports closed until it is complete. The APB registers keep
                  their values.
APB reset         Returns the APB registers to their reset values and holds
(``presetn``)     ``pready`` low. When it ends, the APB side resends every
                  register with its reset value. The descriptor and RE ports are
                  closed during the resend, the LLR port keeps running, and code
                  blocks in flight finish with the values they took at
                  acceptance.
================  ===============================================================

The interface document gives the outcome of every access near a reset.

Scan
====

Every flop is a scan flop except the first stage of each synchronizer, and each
chain stays in one clock domain. The chain files of the hand-off give every
chain's flops in shift order. The top's chains are ordered down the clock tree
after it is built, so their order, and possibly their lengths, can change with
each top layout.

================  ===================================================================
Item              Value
================  ===================================================================
Ports             ``scan_en``, ``scan_in[45:0]``, ``scan_out[45:0]``
Chains            46: bit 6e + k is chain k of engine e (36 chains), bits 36 to 44
                  are the top's chains on ``clk``, bit 45 its chain on ``pclk``
Lengths           engine chains 1,761 flops (k = 0 to 4) and 1,762 (k = 5) in
                  runs b7 to b9, top chains 943 (bits 36 to 43), 944 (bit 44)
                  and 587 (bit 45) in runs t16 and t19, 72,477 scan flops in
                  all
Inversion         the kit's scan flops have only an inverted output, so a chain
                  of odd length inverts its data (every chain except bits 6e + 5
                  and 44)
Modes             ``func`` with ``scan_en`` low, ``shift`` with ``scan_en`` high
                  and both clocks at 10 ns
Scan enable       changes only while both clocks run at 10 ns, and at least
                  10 ns before the next edge of either clock
Clock gates       test enable tied to ``scan_en``, so every gated flop shifts
SRAMs             chip enable held low while ``scan_en`` is high
================  ===================================================================

A test runs as follows:

* Hold ``rst_n`` and ``presetn`` high and run both clocks at 10 ns.
* Raise ``scan_en`` at least 10 ns before the next edge of either clock.
* Shift 1,762 edges on both clocks (the longest chain). Every chain's data
  come out on ``scan_out`` while the next pattern goes in.
* Lower ``scan_en`` at least 10 ns before the capture edge. Capture is timed by
  the ``func`` mode.

The project's scan check shifts a pattern through all 46 chains of the stitched
netlists with these rules and sees each come out after exactly its chain's
length. On the netlists of b9 and t19 it passes for all 72,477 flops.

Sources of the figures
======================

The layout figures (outline, pins, tracks, straps and bumps) are printed by
scripts/integration_figures.py from the top's final DEF and the layout's bump
file. The layer plan figures come from ``make layer-check`` on the top's routed
layout with the partition's layout and abstract. The sign-off figures (status, cells, IR drop, TT
power, clock arrival, DRC windows) are in each level's sign-off report. The
clock table and the SS and FF power come from ``make clock-insertion`` and
``make power-corners`` on the sign-off runs' netlists, parasitics and
activity, and the scan figures from the chain files of each layout and the
project's scan check. The DRC window shares come from scripts/drc_windows.py
on the sign-off runs and further draws. All were read from the build of
commit b4de38d, whose runs are b9 and t19. Figures marked t16 come from the
build of commit 04212b9, and those marked b7 or t11 from the closing build
of commit 6386f98.

Known weaknesses
================

* Held to the layer plan, the top's setup slack at SS fell from +98.3 ps (t11)
  to +14.0 ps (t16). The spine recovery brought it to +62.4 ps on run t19, and
  hold at FF to +9.7 ps (+10.0 ps on t11). The block bus still crosses the
  partitions in unbuffered legs.
* Each sign-off DRC draw reads a fifth of the 10 um windows, favouring the
  dense ones. The partition's GDS is b8's, whose eleven draws read 150 of its
  234 windows (64.1% of its die, 15 of the 17 along its pin edge). At the top
  eight draws of t19 read 827 of its 1,566 (52.8% of the die, 97.6% of the
  spine, 99.2% of the channels, the whole strip in front of the pins of
  partitions 0 to 3 and 71.1 and 56.9% of it at partitions 4 and 5, and 42.5
  to 55.5% of each partition's band windows, where the top's wires cross it).
  No draw found a rule beyond a stock block's. The rest of each
  layout was not read by a DRC deck (run records "Release 1.1" and
  "Release 1.2").
* The slot registers of the descriptor queue lie spread over the spine, the
  channels and the margins. Their clock gates are copied for each region of
  their registers, and 108 internal hold cells remain on run t19 (806 on
  t16). Keeping each slot's registers together has not been tried.
* Port hold buffers pay for the zero minimum delay of the data inputs and
  outputs against port registers clocked earlier or later than the mean (628
  on run t19).
* Flat timing refers the ``clk`` port budgets to the mean arrival over every
  register of the flat netlist, the partitions' included, and sign-off to the
  top's own registers. At FF the flat mean lies 4.9 ps before the top's on run
  t19 (5.9 ps on t16, 7.4 ps on t17c3), so a port path has less hold in flat
  timing than sign-off shows. The layout repairs the hold of the core's data
  inputs against a reference 10 ps before the top's mean to cover it. Flat hold
  at FF is +10 ps on runs b9 and t19, against +9.7 ps in sign-off.
* The IR shares of the specification add up to the whole 3%. The chip's grid
  and package keep to the rest only as long as the measured figures above hold.
* The SRAM has a typical model only, so its power at SS and FF is the typical
  figure (est.). The block's highest power, 382.5 mW, is at FF, and the IR drop
  is computed at the TT power (see Static IR drop).
* The top's global route overflows by 14 after its repair on run t19, so a
  change can be screened at global route only roughly, and detailed routing
  is the judge.
* A descriptor or beat offered in the first cycles after a core reset shorter
  than eight ``clk`` cycles may be accepted and then lost.
* The start beat of a descriptor accepted in cycle c may be accepted from c+8
  on, with no cycle to spare.
* The engine chains are 1,761 and 1,762 flops long, because the chain count is
  fixed by the partition's ports. A load takes about 17.6 us at 10 ns.
