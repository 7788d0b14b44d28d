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

Release 1.1 is commit 04212b9. Both levels are signed off with SIGNOFF PASS
in its build: ``nias_engine`` in run b8 (27 checks) and ``nias_prc`` in run t16
(28 checks, with the partition's views and GDS of b8), and the project's own
checks pass on these two layouts. The release bars (``signoff run
--release``) passed at both levels on the same layouts, with 29 and 30
checks. Every figure below names the run or session
that made it, and estimates are marked (est.). The tables carry the figures of
these two layouts and are renewed with each new layout.

Release 1.1 keeps the top's wires to the partition's layer plan (see Layers).
It changes the partition's abstract, the places of the north pins (see Pins)
and the layers of the top's long nets. The partition's own layout, netlist and
timing views stay those of b7, and only its abstract is new, so the
partition's figures of b8 are those of b7. The plan was adopted on run t14.

Release 1.0 is commit 6386f98. Its closing build signed off ``nias_engine`` in
run b7 and ``nias_prc`` in run t11, and the release bars
(``signoff run --release``) passed at both levels on the same layouts. Where a
figure of release 1.0 shows what release 1.1 changed, it is kept beside the
new one and marked t11.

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

The hand-off of release 1.1 holds 29 views from runs b8 and t16, and its
read-back passed. Each of the three models was compared on 1,148 port slacks,
none optimistic by more than 2 ps, the largest difference being 16.6 ps
pessimistic at SS (13.1 ps at TT and 11.0 ps at FF). The abstract gave 688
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
Outline                    573.264 x 266.220 um (0.1526 mm2)               t16
Rows                       from 0.540 um inside the outline on every side  t16
Partitions                 six of 179.280 x 120.960 um, two rows of        b7, b8, t16
                           three, the south row mirrored about x
Spine                      12.000 um between the rows, y 127.008 to        t16
                           139.008 um
Placed cells               37,098 at the top, 47,795 in each partition     t16, b7, b8
                           (323,868 in all)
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
M4     west, east   0.048  y 0.012    y 0.000    t16
M6     west, east   0.064  y 0.016    y 0.028    t16
=====  ===========  =====  =========  =========  =========

=====  ===========  =====  =========  =========  =========
Layer  Pins         Pitch  N, FS      FN, S      Run
                    (um)   offset     offset
=====  ===========  =====  =========  =========  =========
M5     north        0.048  x 0.012    x 0.036    t16
M7     north        0.064  x 0.016    x 0.000    t16
=====  ===========  =====  =========  =========  =========

Halo and keep-outs
==================

* A placement halo of 0.540 um around the outline. The block's rows end that far
  inside its edge, and the top keeps the same halo around each partition.
* No chip routing over the block on any layer. M1 to M7 carry the block's
  signals, rails and straps, and M8 and M9 its supply mesh over the whole area.
* Chip metal on M8 and M9 keeps 1.0 um from the outline, the layers' spacing for
  wide metal. The block's M9 straps come to 0.531 um of its north and south
  edges and its M8 straps to 2.478 um of its west edge (run t16).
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

The rows below are run t16's, from the DEF's pin placements. Each north group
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
``clk``        M5     191.148      t16
``pclk``       M7     381.520      t16
``rst_n``      M7     193.744      t16
``presetn``    M5     377.148      t16
``scan_en``    M5     378.396      t16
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
delay. In the hand-off constraints of run t16 the reference registers
chosen at SS are ``u_desc_queue.g_stream[0].g_slot[1].value[20]`` for ``clk``
and ``u_apb_regs.noise_floor[4]`` for ``pclk``.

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
M2 to M7  signal and clock wiring (M2 91 mm, M3 119,    nothing
          M4 112, M5 80, M6 188 and M7 202 mm in run
          t16), M7 supply straps, pins on M4 to M7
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
run t16 the top's M6 wires use every band, most of them near the spine. The
table counts the top's M6 segments in each band over all six partitions, and
the nets they belong to.

====  ========  =====  ====  ========  ====
Band  Segments  Nets   Band  Segments  Nets
====  ========  =====  ====  ========  ====
0     5,172     1,984  12    348       175
1     3,281     1,440  13    217       120
2     3,114     1,281  14    135       76
3     2,605     1,114  15    73        45
4     2,363     1,043  16    43        33
5     1,927     875    17    24        24
6     1,618     750    18    17        17
7     1,369     655    19    26        23
8     1,044     512    20    28        24
9     988       451    21    41        38
10    621       333    22    118       87
11    531       263
====  ========  =====  ====  ========  ====

The layer plan check (``make layer-check``) counts every top signal segment,
patch and via metal inside a partition's outline on M1 to M5 and on M6 outside
the bands, apart from each pin's own wire in the strip, and every top supply
shape there apart from the straps' landings, and fails on any. Release 1.0's
top (t11) was routed against the writer's merged abstract, whose gaps the
top's router took, and the check counts 94,950 shapes of 4,228 nets in it:
9,441 on M2, 19,188 on M3, 19,555 on M4, 28,412 on M5 and 18,354 on M6 outside
the bands, and no supply shape beside 4,224 allowed landings. On run t16 it
counts none. The shapes that it allows there are 3,627 M5 shapes of the pins'
own wires in the strip and the 4,224 landings.

Power grid and bumps
====================

The block has one supply, VDD and VSS at 0.7 V typical (0.63 V at SS). It
expects the chip's bumps directly over it. M8 and M9 are each a mesh of 1.5 um
straps, VDD and VSS in turn, every net on a 5 um pitch, so every 16 um pad
covers three straps of its net and feeds them along its whole height.

=====================  ===================================================  ====
Item                   Value                                                Run
=====================  ===================================================  ====
M9 straps              vertical, 1.5 um wide, from y 0.531 to 265.689 um,   t16
                       VDD at x = 5.382 + 5k um (114), VSS at
                       x = 7.882 + 5k um (113). They are the block's
                       supply pins.
M8 straps              horizontal, 1.5 um wide, VDD at y = 1.860 + 5k um    t16
                       (53), VSS at y = 4.360 + 5k um (53)
M7 straps              0.544 um pairs over each partition column and in     t16
                       the channels, landing on the partitions' M6 supply
                       pins
Bumps                  91 on a 40 um grid centred on the die centre         t16
                       (286.632, 133.110 um), at x = 46.632 + 40i and
                       y = 13.110 + 40j (i = 0 to 12, j = 0 to 6), VDD
                       where i + j is odd, so the centre bump is VDD
                       (45 VDD, 46 VSS), 16 um pads
Feed points in the IR  every 2 um along the three M9 straps of its net      t16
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
Rail   Partition (b7, b8)  Top (t16)           Block               Left to the chip
=====  ==================  ==================  ==================  ==================
VDD    0.560% (3.92 mV)    1.475% (10.33 mV)   2.035% (14.24 mV)   0.965% (6.76 mV)
VSS    0.587% (4.11 mV)    1.560% (10.92 mV)   2.146% (15.03 mV)   0.854% (5.97 mV)
=====  ==================  ==================  ==================  ==================

The top's worst points lie at partition supply pins: VDD at ``g_engine[0]``
(95.688, 198.688 um), VSS at ``g_engine[5]`` (477.576, 66.944 um).

Power
=====

Power comes from the activity of the testbench's sustained workload
(test=workload, 17,191 ``clk`` cycles in runs b8 and t16) on the final netlists
with extracted parasitics. Sign-off measures it at TT. We read SS from the same
activity files, layouts and parasitics in an OpenROAD session of our own
(scripts/corner_power.tcl), which gives sign-off's TT figures of both levels
again within 0.1%. The SRAM macro has a TT model only, so its SS figure is the
TT one (est.). Sign-off adds the specification's 3 mW for each SRAM macro to
the macro's model, and the table shows that share apart.

=======================================  ==============  ==============
Item (mW)                                TT (sign-off)   SS (session)
=======================================  ==============  ==============
Partition cells, one copy                19.64           15.62
Six SRAM macros, their model             17.00           17.00 (est.)
Six SRAM macros, 3 mW each               18.00           18.00
Partition, one copy                      54.64 (b7, b8)  50.62
Top's own cells                          16.14 (t16)     13.32
Block, six partitions and the top        344.0 (t16)     317.0
Chip, two blocks                         687.9           634.1
=======================================  ==============  ==============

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
(scripts/clock_insertion.tcl) on the layouts and parasitics of t16 and b8.

=========  ========================  =====================  =====================  =====================
Clock      Sinks                     SS (ps)                TT (ps)                FF (ps)
                                     min / mean / max       min / mean / max       min / mean / max
=========  ========================  =====================  =====================  =====================
``clk``    top (8,490)               369.1 / 417.7 / 489.9  274.2 / 312.8 / 375.7  219.8 / 254.3 / 311.3
``clk``    partitions (63,438)       346.3 / 398.0 / 454.0  266.1 / 301.1 / 347.9  217.1 / 247.9 / 289.7
``clk``    partition clock pins (6)  216.3 / 238.4 / 262.5  165.8 / 182.6 / 202.2  138.3 / 151.7 / 168.5
``pclk``   top (591)                 87.7 / 97.5 / 108.1    63.3 / 70.5 / 78.2     50.0 / 55.9 / 62.0
=========  ========================  =====================  =====================  =====================

The partitions' sinks include their 36 SRAM clock pins. The top's means agree
with sign-off's clock arrival figures of each corner (run t16) to 0.1 ps. The
partition's own tree adds 159.6 ps at SS, 118.5 ps at TT and 96.2 ps at FF to
the arrival at its clock pin, and the partition's timing views carry it as a
clock tree path.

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
chain's flops in shift order. The top's chains are ordered by clock leaf after
its clock tree is built, so their order, and possibly their lengths, can change
with each top layout.

================  ===================================================================
Item              Value
================  ===================================================================
Ports             ``scan_en``, ``scan_in[45:0]``, ``scan_out[45:0]``
Chains            46: bit 6e + k is chain k of engine e (36 chains), bits 36 to 44
                  are the top's chains on ``clk``, bit 45 its chain on ``pclk``
Lengths           engine chains 1,761 flops (k = 0 to 4) and 1,762 (k = 5) in
                  runs b7 and b8, top chains 943 (bits 36 to 43), 944 (bit 44)
                  and 587 (bit 45) in run t16, 72,477 scan flops in all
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
length. On the netlists of b8 and t16 it passes for all 72,477 flops.

Sources of the figures
======================

The layout figures (outline, pins, tracks, straps and bumps) are printed by
scripts/integration_figures.py from the top's final DEF and the layout's bump
file. The layer plan figures come from ``make layer-check`` on the top's routed
layout with the partition's layout and abstract. The sign-off figures (status, cells, IR drop, TT
power, clock arrival, DRC windows) are in each level's sign-off report. The
clock table and the SS power come from scripts/clock_insertion.tcl and
scripts/corner_power.tcl on the sign-off runs' netlists, parasitics and
activity, and the scan figures from the chain files of each layout and the
project's scan check. The DRC window shares come from scripts/drc_windows.py
on the top's sign-off run. All were read from the build of commit 04212b9,
whose runs are b8 and t16. Figures marked b7 or t11 come from the closing build
of commit 6386f98.

Known weaknesses
================

* Held to the layer plan, the top has less timing margin. Sign-off's slack
  check gives setup +14.0 ps at SS on run t16 against +98.3 ps on t11, and
  hold +7.6 ps at FF against +10.0 ps.
* Each sign-off DRC draw reads a fifth of the 10 um windows, favouring the
  dense ones. Eleven draws of b8 read 150 of the partition's 234 windows
  (64.1% of its die, 15 of the 17 along its pin edge). Eight draws of t16
  read 926 of the top's 1,566 (59.1% of the die, 97.7% of the spine, 98.8% of
  the channels, the whole strip in front of the pins of partitions 0 to 3
  and 63.1 to 64.9% of it at partitions 4 and 5, and 49.5 to 65.9% of each
  partition's band windows, where the top's wires cross it). No draw found a
  rule beyond a stock block's. The rest of each layout was not read by a DRC
  deck (run record "Release 1.1").
* About 3,000 of the top's hold buffers (run t7) end at the slot registers of
  the descriptor queue. The registers of one slot lie spread over the channels
  behind one clock gate, so their clock arrives late against the descriptor
  intake that feeds them. Keeping each slot's registers together, or a gate
  for each region, has not been tried.
* Port hold buffers pay for the zero minimum delay of ``re_data`` and
  ``llr_data`` against port registers clocked earlier or later than the mean
  (658 in run t7).
* Flat timing refers the ``clk`` port budgets to the mean arrival over every
  register of the flat netlist, the partitions' included, and sign-off to the
  top's own registers. At FF the two lie 5.7 ps apart on run t16 (about 13 ps
  on t9), so a port path has less hold in flat timing than sign-off shows. The layout repairs
  the hold of the core's data inputs against a reference 15 ps before the
  top's mean to cover it. Flat hold at FF is +8 ps on runs b8 and t16,
  against +7.6 ps in sign-off.
* The IR shares of the specification add up to the whole 3%. The chip's grid
  and package keep to the rest only as long as the measured figures above hold.
* Power is measured at TT and SS only, and the SRAM has no SS model. The
  highest power is likely at FF, which is not measured.
* A descriptor or beat offered in the first cycles after a core reset shorter
  than eight ``clk`` cycles may be accepted and then lost.
* The start beat of a descriptor accepted in cycle c may be accepted from c+8
  on, with no cycle to spare.
* The engine chains are 1,761 and 1,762 flops long, because the chain count is
  fixed by the partition's ports. A load takes about 17.6 us at 10 ns.
