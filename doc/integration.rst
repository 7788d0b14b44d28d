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

Release 1.8 lays out both levels again, ``nias_engine`` in run b17 and
``nias_prc`` in run t27 with the partition's views and GDS of b17. Both are
signed off with SIGNOFF PASS in that build, the partition with 27 checks and
the top with 29. The partition's run could not compare the locked files,
because the build's checkout had no lock folder beside it, and a run of that
check alone passed. Every one of the project's own layout checks passes. The
throughput rule is still not met on every geometry and stands open (see Known
weaknesses), so the block is not signed off on that rule. Every figure below
names the run or session that made it, and estimates are marked (est.). The
tables carry the figures of b17 and t27.

Release 1.8 changes nothing at the block's ports, and the top's RTL is
unchanged. Inside the partition the back end changed as follows (the
specification, sections Back end, Stream merge, Bank swap and Combine loop):

* Streams that start at one position are merged on a buffer of up to 64
  positions, or where a run end leaves a stream's slot under five data REs
  to empty in. The lowest stream of each set packs the saturated sum of
  their LLRs, and the others stay idle.
* Past the filler the two banks of a row may swap.
* Each bank has a hold queue of two entries, whose head issues without a
  read when its row is in the write stage.
* Lanes outside a word carry 0 instead of a mask, and each buffer has 500
  written flags.
* A beat that waits for ``llr_ready`` stays on the SRAM macros' outputs
  instead of in a skid register.

An engine no longer holds its source back on buffers of one to six
positions, but still does on a few geometries (see Known weaknesses).
Integration sees the following:

* The SRAM macro must hold its read data while its chip enable is low, as
  the project's model of it does and the kit's behavioural model does not.
  A replacement macro must do the same (see Known weaknesses).
* The top's mean clock arrival, the ``clk`` port budgets' reference, is
  61.2 ps earlier at SS than on t26 (see Clocks). Timed flat, the mean at FF
  lies 2.1 ps before the top's (see Known weaknesses).
* ``rst_n`` moved from M5 to M7, the east pins lie 0.768 um further south,
  and the layer split changed on the west edge and over the east channel
  (see Pins).
* The partition's chains hold 1,806 and 1,807 flops, and chains 1, 3 and 5
  of each engine invert. The top's chains hold 955 and 956 flops, and six of
  them invert (see Scan).
* The partition's worst drop is 0.433% of VDD, against 0.857% on b16, so the
  block takes 1.815% of VDD and 1.839% of VSS and leaves the chip more than
  its share on both rails (see Static IR drop). The block draws 323.8 mW at
  TT, 1.6 mW more than on t26 (see Power).
* The top holds 876 spare cells in 54 groups, against 921 in 57 on t26 (see
  Spare cells and metal-only changes).
* The hand-off views are release 1.8's, from b17 and t27, and the budget
  constraints name other reference registers (see Hand-off and Port budgets).

The outline, bumps, feed points, supply grid, pin edges and stretches are
unchanged.

Release 1.7 is commit be9a57d (runs b16 and t26). Its back end issues up to two
words of one soft-buffer row at a time and skips a write when the next word of
its row follows one stage behind. Release 1.6 is commit 701bc68 (runs b15 and
t25). It gates the clocks of the back end's data registers that load together,
which then need no reset, and orders the partition's scan chains by clock gate.
Release 1.5 is commit e3f5f8d (runs b14 and t24). It holds ``pready`` low while
``presetn`` is low at any phase against ``pclk`` (the interface document,
section APB reset), lets an engine take one RE per cycle at 64QAM when its bit
streams meet one soft-buffer bank, and puts ERROR_FLAGS bit 5 (``held``) into
the RTL. Release 1.4 is commit e2cedbc (run t23 on release 1.3's layouts),
which built that bit as a metal-only change. Release 1.3 is commit 8f09624
(runs b12 and t22); it put spare cells into both levels and gave each partition
four spare inputs and four spare outputs.

Release 1.2 is commit b4de38d (runs b9 and t19). It changed the top alone: the
spine's supply reaches its rails on four feed rows, and the top's widely spread
clock gates are copied for each region of their registers.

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

The views of release 1.8 come from runs b17 and t27.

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
   * - ``*/*_spare_map.tsv``
     - both
     - Every spare cell with its master, kind, group, place, region, clock,
       clock gate and chain, as the layout holds it (see Spare cells and
       metal-only changes). After a metal-only change the top's map has a
       ``use`` column that gives the function of each spare that it uses.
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
written from and must give the same worst slacks. ``make handoff-fails``
sees the model and abstract comparisons fail once on a damaged view.

The hand-off of release 1.8 holds 31 views from runs b17 and t27, the two
spare maps among them, and its read-back passed. Each of the three models was
compared on 1,146 port slacks, none optimistic by more than 2 ps, the largest
difference being 48.0 ps pessimistic at SS (23.4 ps at TT and 15.3 ps at FF).
The abstract gave 688 pins with 333 supply straps on M8 and M9, every routed
shape under one of its obstructions or pins. The manifest gives each layout
view as built at commit 165c852 and the views written by the hand-off at
commit a2972e0, whose RTL and flow are the same.

We time the block flat, with the top's netlist and parasitics and each
partition copy's own. The top's timing models stand in for the block where the
chip is timed without it, and then leave out the paths inside the block.

Outline and placement
=====================

=========================  ==============================================  ===========
Item                       Value                                           Run
=========================  ==============================================  ===========
Outline                    573.264 x 266.220 um (0.1526 mm2)               t27
Rows                       from 0.540 um inside the outline on every side  t27
Partitions                 six of 179.280 x 120.960 um, two rows of        b17, t27
                           three, the south row mirrored about x
Spine                      12.000 um between the rows, y 127.008 to        t27
                           139.008 um
Placed cells               35,724 at the top, 46,643 in each partition     t27, b17
                           (315,582 in all, 2,280 of them spare cells)
Partition utilization      53.7% at the floorplan, 54.6% at placement,     b17
                           55.8% after routing (56.0% with spares) in the
                           core frozen at RTL freeze, inside the boundary
                           check's 53% plus or minus 3 points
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
M4     west, east   0.048  y 0.012    y 0.000    t27
M6     west, east   0.064  y 0.016    y 0.028    t27
=====  ===========  =====  =========  =========  =========

=====  ===========  =====  =========  =========  =========
Layer  Pins         Pitch  N, FS      FN, S      Run
                    (um)   offset     offset
=====  ===========  =====  =========  =========  =========
M5     north        0.048  x 0.012    x 0.036    t27
M7     north        0.064  x 0.016    x 0.000    t27
=====  ===========  =====  =========  =========  =========

Halo and keep-outs
==================

* A placement halo of 0.540 um around the outline. The block's rows end that far
  inside its edge, and the top keeps the same halo around each partition.
* No chip routing over the block on any layer. M1 to M7 carry the block's
  signals, rails and straps, and M8 and M9 its supply mesh over the whole area.
* Chip metal on M8 and M9 keeps 1.0 um from the outline, the layers' spacing for
  wide metal. The block's M9 straps come to 0.531 um of its north and south
  edges and its M8 straps to 2.478 um of its west edge (run t27).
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

The rows below are run t27's, from the DEF's pin placements. Each group lies
within the stretch of its edge that the pin plan allows it (see the
specification, section Floorplan, Top). The stretches are release 1.3's, but
the pin placer places every pin again with each top layout. Against run t26
the west edge has 167 pins on M4 and 129 on M6 instead of 171 and 125, the
east pins lie at y 128.028 to 137.296 um instead of 128.796 to 138.064 um,
the east channel has 77 pins on M5 and 53 on M7 instead of 79 and 51, and
``rst_n`` moved (see the next table). A chip built against the abstract of
release 1.7 or an earlier one must take the pins from release 1.8's abstract
once it is handed off.

==========  ====  ===============  ===================  =========================================
Edge        Pins  Layers           Pin centres along    Ports
                                   the edge (um)
==========  ====  ===============  ===================  =========================================
West        296   M4 167, M6 129   y 121.680 to         ``re_valid``, ``re_ready``, ``re_data``,
                                   144.348              ``re_tag``, ``re_stream_ready``
East        146   M4 85, M6 61     y 128.028 to         ``llr_valid``, ``llr_ready``,
                                   137.296              ``llr_data``, ``llr_tag``
North,      114   M5 63, M7 51     x 186.832 to         ``clk``, ``rst_n``, ``desc_valid``,
west                               195.536              ``desc_ready``, ``desc_data``,
channel                                                 ``scan_in[22:0]``, ``scan_out[22:0]``
North,      130   M5 77, M7 53     x 377.148 to         ``pclk``, ``presetn``, ``paddr``,
east                               387.036              ``psel``, ``penable``, ``pwrite``,
channel                                                 ``pwdata``, ``prdata``, ``pready``,
                                                        ``pslverr``, ``scan_en``,
                                                        ``scan_in[45:23]``,
                                                        ``scan_out[45:23]``
South       0
==========  ====  ===============  ===================  =========================================

The table gives the places of the clock, reset and scan enable pins. ``clk``
is placed on M5 at the middle of the west channel. On t26 ``rst_n`` was on M5
at x 193.692 um. In release 1.0 (t11) these five pins stood over the middle
partition, at x 281.680 to 292.048 um.

=============  =====  ===========  ====
Pin            Layer  x (um)       Run
=============  =====  ===========  ====
``clk``        M5     191.148      t27
``pclk``       M5     380.796      t27
``rst_n``      M7     193.488      t27
``presetn``    M5     379.164      t27
``scan_en``    M5     377.244      t27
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
delay. The hand-off constraints of release 1.8 (run t27) chose at SS the
descriptor intake register ``u_desc_intake.block[63]`` for ``clk`` and the
configuration register ``u_apb_regs.llr_shift[4]`` for ``pclk``.
Spare flops have no clock in function, so none can be a reference register.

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
  discarded. Their start beats are orphans, and beats without a start flag that
  reach an idle stream are mismatches.

Layers
======

========  ============================================  ==============================
Layer     In the block                                  Left to the chip over it
========  ============================================  ==============================
M1, M2    standard-cell rails                           nothing
M2 to M7  signal and clock wiring (M2 93 mm, M3 113,    nothing
          M4 116, M5 86, M6 183 and M7 155 mm in run
          t27), M3 and M7 supply straps, pins on M4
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
out of. In b17 all 597 signal pins lie on that grid.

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
run t27 the top's M6 wires use every band, most of them near the spine. The
table counts the top's M6 segments in each band over all six partitions, and
the nets they belong to.

====  ========  =====  ====  ========  ====
Band  Segments  Nets   Band  Segments  Nets
====  ========  =====  ====  ========  ====
0     4,424     1,613  12    89        52
1     2,045     1,036  13    26        22
2     1,835     920    14    19        17
3     1,503     779    15    16        14
4     1,372     685    16    20        19
5     1,137     591    17    15        15
6     898       460    18    20        19
7     763       387    19    41        37
8     514       292    20    62        50
9     379       199    21    93        69
10    247       129    22    148       114
11    148       80
====  ========  =====  ====  ========  ====

The layer plan check (``make layer-check``) counts every top signal segment,
patch and via metal inside a partition's outline on M1 to M5 and on M6 outside
the bands, apart from each pin's own wire in the strip, and every top supply
shape there apart from the straps' landings, and fails on any. Release 1.0's
top (t11) was routed against the writer's merged abstract, whose gaps the
top's router took, and the check counts 94,950 shapes of 4,228 nets in it:
9,441 on M2, 19,188 on M3, 19,555 on M4, 28,412 on M5 and 18,354 on M6 outside
the bands, and no supply shape beside 4,224 allowed landings. On runs t16,
t19, t22, t24, t25, t26 and t27 it counts none. The shapes that it allows
there in t27 are 3,793 M5 shapes of the pins' own wires in the strip and the
4,224 landings.

Power grid and bumps
====================

The block has one supply, VDD and VSS at 0.7 V typical (0.63 V at SS). It
expects the chip's bumps directly over it. M8 and M9 are each a mesh of 1.5 um
straps, VDD and VSS in turn, every net on a 5 um pitch, so every 16 um pad
covers three straps of its net and feeds them along its whole height.

=====================  ===================================================  ====
Item                   Value                                                Run
=====================  ===================================================  ====
M9 straps              vertical, 1.5 um wide, from y 0.531 to 265.689 um,   t27
                       VDD at x = 5.382 + 5k um (114), VSS at
                       x = 7.882 + 5k um (113). They are the block's
                       supply pins.
M8 straps              horizontal, 1.5 um wide, VDD at y = 1.860 + 5k um    t27
                       (53), VSS at y = 4.360 + 5k um (53)
M7 straps              0.544 um pairs over each partition column and in     t27
                       the channels on a 10.8 um pitch, landing on the
                       partitions' M6 supply pins
Spine feed rows        the spine's rails meet the M7 straps through via     t27
                       stacks on four rows of adjacent VDD and VSS rails
                       only; a 0.378 um M3 strap under each M7 strap ties
                       every other spine rail to them. In the channels
                       every rail has its stack.
Bumps                  91 on a 40 um grid centred on the die centre         t27
                       (286.632, 133.110 um), at x = 46.632 + 40i and
                       y = 13.110 + 40j (i = 0 to 12, j = 0 to 6), VDD
                       where i + j is odd, so the centre bump is VDD
                       (45 VDD, 46 VSS), 16 um pads
Feed points in the IR  every 2 um along the three M9 straps of its net      t27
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
Rail   Partition (b17)     Top (t27)           Block               Left to the chip
=====  ==================  ==================  ==================  ==================
VDD    0.433% (3.03 mV)    1.382% (9.67 mV)    1.815% (12.7 mV)    1.185% (8.3 mV)
VSS    0.377% (2.64 mV)    1.462% (10.2 mV)    1.839% (12.9 mV)    1.161% (8.1 mV)
=====  ==================  ==================  ==================  ==================

The top's worst points lie at partition supply pins: VDD at ``g_engine[0]``
(95.688, 198.688 um), VSS at ``g_engine[5]`` (477.576, 66.944 um). In the
spine the worst drop at a cell was 1.020% (VDD) and 0.929% (VSS) in run t22,
and it has not been read since. On b17 the partition's worst point on both
rails is the clock buffer ``clkbuf_macro_4`` (48.222, 117.45 um in the
partition for VDD and 48.222, 117.72 um for VSS), and a partition draws
51.2 mW at TT. The project's IR share check adds the worst rail of each level,
0.433% and 1.462%, to 1.895% of the supply. The chip keeps 1.185% of VDD and
1.161% of VSS. Each level is within its share, and both remainders lie above
the 0.95% (VDD) and 0.84% (VSS) that the specification gives the chip in
section Spare cells. The spares' power was computed before the build (same
section): a group draws about 1.5 uW at TT, almost all of it its clock gate's
CLK pin.

The drop is computed at the TT workload power. At FF the block draws 356.9 mW
(see Power), 10% more. Scaled with the current, that would give about 1.52%
(VDD) and 1.61% (VSS) at the top and 2.00% (VDD) and 2.03% (VSS) for the block
(est.), which the FF corner's higher supply voltage lowers again as a share.

Power
=====

Power comes from the activity of the testbench's sustained workload
(test=workload, 17,191 ``clk`` cycles in runs b17 and t27) on the final netlists
with extracted parasitics. Sign-off measures it at TT. We read SS and FF from
the same activity files, layouts and parasitics in an OpenROAD session of our
own (``make power-corners``), which gives sign-off's TT figures of both levels
again within 0.1%. The SRAM macro has a TT model only, so its SS and FF
figures are the TT one (est.). Sign-off adds the specification's 3 mW for each SRAM macro to
the macro's model, and the table shows that share apart.

=======================================  ==============  ==============  ==============
Item (mW)                                TT (sign-off)   SS (session)    FF (session)
=======================================  ==============  ==============  ==============
Partition cells, one copy                16.20           13.06           20.94
Six SRAM macros, their model             17.00           17.00 (est.)    17.00 (est.)
Six SRAM macros, 3 mW each               18.00           18.00           18.00
Partition, one copy                      51.20 (b17)     48.06           55.95
Top's own cells                          16.60 (t27)     13.55           21.19
Block, six partitions and the top        323.8 (t27)     301.9           356.9
Chip, two blocks                         647.6           603.8           713.7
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
(``make clock-insertion``) on the layouts and parasitics of t27 and b17.

=========  ========================  =====================  =====================  =====================
Clock      Sinks                     SS (ps)                TT (ps)                FF (ps)
                                     min / mean / max       min / mean / max       min / mean / max
=========  ========================  =====================  =====================  =====================
``clk``    top (8,492)               355.0 / 397.8 / 448.4  266.5 / 299.2 / 337.4  216.5 / 244.5 / 277.1
``clk``    partitions (64,890)       327.4 / 389.4 / 442.1  252.2 / 294.8 / 334.4  208.0 / 242.1 / 276.3
``clk``    partition clock pins (6)  187.6 / 213.7 / 235.1  145.1 / 165.8 / 183.5  121.6 / 139.2 / 155.3
``pclk``   top (592)                 86.9 / 96.5 / 107.4    63.7 / 70.8 / 79.0     50.6 / 56.6 / 63.4
=========  ========================  =====================  =====================  =====================

The partitions' sinks include their 36 SRAM clock pins. The sinks are the
registers clocked in function: the spare flops, whose gates are shut there,
are not among them. The top's means agree with sign-off's clock arrival
figures of each corner (run t27) to 0.2 ps. The partitions' registers arrive
on average 175.7 ps (SS), 129.0 ps (TT) and 102.9 ps (FF) after their clock
pins, and the partition's timing views carry its tree as a clock tree path.

Against release 1.7 (t26: 459.0, 341.2 and 276.1 ps at the top's registers)
the top's mean is 61.2 ps earlier at SS, 42.0 ps at TT and 31.6 ps at FF. The
partitions' clock pins are reached 52.0 ps earlier at SS than on t26
(265.7 ps), and the top's registers are balanced to the partitions' registers.
The ``clk`` port budgets refer to the top's mean, so a chip balanced to
release 1.7's arrival must balance its registers at the block's ports again.
The partitions' registers arrive 8.4 ps before the top's at SS (22.8 ps on
t26). The boundary check's worst insertion skew is -21.6 ps at SS and
-11.7 ps at FF (``g_engine[0]``), against its limit of 50 ps. The top's 58
spare clock gates (54 on ``clk``, 4 on ``pclk``) are among its trees' sinks.

Resets
======

===========  ==========  ===========
Port         Active      Minimum low
===========  ==========  ===========
``rst_n``    low, async  8 ns (9 ns with seven or eight engines)
``presetn``  low, async  10 ns plus the flops' setup and hold time
===========  ==========  ===========

Each reset passes a two-flop synchronizer in its own domain, and the APB side
also watches ``rst_n`` through one on ``pclk``. A ``rst_n`` pulse that covers a
full period of ``clk`` is always seen, and a shorter one is either a full reset
or none.

``rst_n`` must stay low for at least 8 ``clk`` cycles (9 with seven or eight
engines). A core port can still transfer at up to the eighth rising ``clk``
edge after ``rst_n`` falls (the ninth with seven or eight engines) and is low
from the next one, so after a shorter pulse a port can still be open when ``rst_n`` rises, and a
transfer it accepts then is lost. ``presetn`` must stay low for at least one
``pclk`` period (10 ns) plus the flops' setup and hold time, so that it covers a
rising ``pclk`` edge with that margin. A shorter pulse can reset part of the APB
side alone. These are the minimum times of the interface document.

The interface asks no longer ``rst_n`` pulse for the APB side. A core reset
of at least two ``pclk`` periods (20 ns) is still seen there at the first two
``pclk`` edges after ``rst_n`` rises, and a core register access that starts
then ends at once with ``pslverr``. A shorter core reset may pass unseen by
the APB side. It is still a full core reset, and APB accesses that start once
the reload request is seen wait behind the reload.

Either reset may be asserted and released at any time, each for at least its minimum low time.

================  ===============================================================
Reset alone       Effect
================  ===============================================================
Core reset        Clears the spine, every engine, the configuration mirror and
(``rst_n``)       the counters, and drops descriptors, beats and code blocks in
                  flight. ``re_ready``, ``re_stream_ready``, ``desc_ready`` and
                  ``llr_valid`` can still transfer at up to the eighth rising
                  ``clk`` edge after ``rst_n`` falls (the ninth with seven or
                  eight engines) and are low from the next one. After it the core requests a reload of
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
each top layout. Each partition chain takes the flops of one clock gate in a
row.

================  ===================================================================
Item              Value
================  ===================================================================
Ports             ``scan_en``, ``scan_in[45:0]``, ``scan_out[45:0]``
Chains            46: bit 6e + k is chain k of engine e (36 chains), bits 36 to 44
                  are the top's chains on ``clk``, bit 45 its chain on ``pclk``
Lengths           engine chains 1,806 flops (k = 0, 2 and 4) and 1,807 (k = 1,
                  3 and 5) in run b17, top chains 955 (bits 36, 37, 39, 40, 42
                  and 43), 956 (bits 38, 41 and 44) and 596 (bit 45) in run
                  t27, 74,228 scan flops in all, spare flops included
Spare flops       at the end of their chain, after the design's flops: 30 in
                  each partition and 116 at the top, the 8 ``pclk`` spares
                  in bit 45; their gates open in shift like every other clock
                  gate
Inversion         the kit's scan flops have only an inverted output, so a chain
                  of odd length inverts its data (bits 6e + 1, 6e + 3 and
                  6e + 5 on b17, and bits 36, 37, 39, 40, 42 and 43 on t27)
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
* Shift 1,807 edges on both clocks (the longest chain). Every chain's data
  come out on ``scan_out`` while the next pattern goes in.
* Lower ``scan_en`` at least 10 ns before the capture edge. Capture is timed by
  the ``func`` mode.

The project's scan check shifts a pattern through all 46 chains of the stitched
netlists with these rules and sees each come out after exactly its chain's
length. On the netlists of b17 and t27 it passes for all 74,228 flops.

Spare cells and metal-only changes
==================================

Both levels carry spare cells, unused in the released layouts, so that a
logic change found after the base layers are released can be made in the
metal layers alone. The base layers are the cells' own layers up to M1, with
the fill and the placement; V1 and everything above may change, since every
cell pin is reached through V1. A change in a partition ships with a top
whose views and flat timing are judged again with the partition's new views.

==========================  ======================  ======================  =====
Item                        ``nias_engine``         ``nias_prc``            Run
==========================  ======================  ======================  =====
Groups                      15 (12 below the macro  54 (19 spine, 16        b17,
                            row, 3 between the      channels, 19 margins),  t27
                            estimate and LLR        4 with ``pclk`` flops
                            pairs)
Spare cells                 234, 28.6 um2           876, 108.5 um2          b17,
                                                                            t27
Spare flops (``SDFHx1``)    30 on ``clk``           108 on ``clk``, 8 on    b17,
                                                    ``pclk``                t27
Spare port buffers          8, one at each spare    48, one at each spare
                            pin                     pin of each partition
Layers an ECO may change    V1 to M6                V1 to M7
==========================  ======================  ======================  =====

A group holds two scan flops behind a clock gate of its own, two inverters, a
buffer, two NAND2, two NOR2, an AO22, an OA22 (with an inverter, a 2:1 mux),
a hold delay cell and a tie-low and a tie-high cell; every input is tied low.
The spare flops' gate takes ``scan_en`` as its enable and test enable, so the
flops have no clock in function and shift in their chains; a change turns a
group on by moving the gate's enable to the one it needs, and never reclocks
a spare. Groups near ``pclk`` registers at the top hold two more flops behind
a gate on ``pclk``, in the ``pclk`` chain. Each partition has four spare
inputs (``spare_in``) and four spare outputs (``spare_out``) on its spine
edge, tied low on the driving side and met by a spare buffer on both sides.
The hand-off's spare maps list every spare with its place, region, clock and
chain. The top places a group only where a design cell lies within its reach
at placement, so the count follows each top layout (57 groups on t26).

A change is an edit list run by ``make eco ECO=NAME`` on the level's released
routed layout: it connects spare pins, ties the pins that it frees, routes only
the touched nets with every other net held as it is, writes the GDS, netlist
and views, and reports any other net whose wiring changed. Each change has
its own sign-off configuration with the same limits, whose frozen check
compares the base layers, pins and outline with the release. Both levels'
trials are recorded in the run record "ECO trials"; they were not released.
The changes in ``eco/`` edit release 1.3's layouts and run at commit e2cedbc.

Release 1.4's change ``held`` (``eco/held``) built ERROR_FLAGS bit 5 from 22
of release 1.3's top spares (run t23, the run record "Release 1.4"). Since
release 1.5 the bit is in the RTL, and t27 uses no spare.

Sources of the figures
======================

The layout figures (outline, pins, tracks, straps, bumps and M6 bands) are
printed by scripts/integration_figures.py from the top's final DEF (after its
ECO stage, the layout that sign-off judges), the partition's final DEF and the
layout's bump file. The pins' split over the north channels and the
partition's pin grid were read from the same DEFs. The layer plan figures come
from ``make layer-check`` on the top's routed layout with the partition's
layout and abstract, the routed utilization and the insertion skews from the
project's boundary check, and the partition's utilization at the floorplan and
at placement from the boundary check's utilization count
(scripts/check_floorplan.py) on the floorplan and placement DEFs. The sign-off
figures (status, cells, IR drop and its worst points, TT power, clock arrival,
DRC windows, wire lengths) are in each level's sign-off report. The clock
table and the SS and FF power come from ``make clock-insertion`` and ``make
power-corners`` on the sign-off runs' netlists, parasitics and activity, the
scan figures from the chain files of each layout and the project's scan check,
the global route's overflow from the top's routing log, and the hand-off
figures and reference registers from ``make handoff``. All were read from the
build of release 1.8, whose runs are b17 and t27. Figures
marked t26 or b16 come from the build of commit be9a57d, t25 or b15 from that
of commit 701bc68, t24 or b14 from that of commit e3f5f8d, t22 or b12 from
that of commit 8f09624, t23 from that of e2cedbc, t19 or b9 from that of commit
b4de38d, t16 from that of commit 04212b9, and those marked b7 or t11 from the
closing build of commit 6386f98.

Known weaknesses
================

* Held to the layer plan, the top's setup slack at SS fell from +98.3 ps (t11)
  to +14.0 ps (t16). The spine recovery brought it to +62.4 ps on run t19. It
  was +82.3 ps on run t22, +60.3 ps on t24, +84.3 ps on t25 and +67.6 ps on
  t26, and is +49.1 ps on run t27, where a descriptor input
  (``desc_data[41]``) is still the worst path, with hold at FF +10.3 ps. The
  block bus still crosses the partitions in unbuffered legs.
* Each sign-off DRC draw reads a fifth of the 10 um windows, favouring the
  dense ones. Both GDS changed again in release 1.8, so the windows read
  start again. One draw read 47 of the partition's 234 windows and 314 of the
  top's 1,566 (runs b17 and t27), with no rule beyond a stock block's. The
  rest of each layout was not read by a DRC deck.
* The partition's utilization after routing, 55.8% on run b17 (56.0% with its
  spares), lies 0.2 points inside the boundary check's 53% plus 3 points
  (0.15 points before rounding) in an outline frozen at RTL freeze. Repairs
  alone have moved it by up to 0.4 points between builds of one netlist, more
  than that margin. A later change that adds about 30 um2 of cells to the
  partition would need its outline, and with it the block's, sized again.
* The slot registers of the descriptor queue lie spread over the spine, the
  channels and the margins. Their clock gates are copied for each region of
  their registers, and 304 internal hold cells remain on run t22 (108 on t19,
  806 on t16), 217 of them because the spare clock gates on the tree part the
  branch of ``u_seg_core.s1_data`` from the ingress slots' near the root (run
  record "Hold cells and the input-hold reference"). Keeping each slot's
  registers together has not been tried.
* Port hold buffers pay for the zero minimum delay of the data inputs and
  outputs against port registers clocked earlier or later than the mean (653
  on run t22, 628 on t19).
* Flat timing refers the ``clk`` port budgets to the mean arrival over every
  register of the flat netlist, the partitions' included, and sign-off to the
  top's own registers. At FF the flat mean lies 11.1 ps before the top's on
  run t22 (4.9 ps on t19, 7.4 ps on t17c3), so a port path has less hold in
  flat timing than sign-off shows. The layout repairs the hold of the core's
  data inputs against a reference 10 ps before the top's mean, which did not
  cover the whole gap on t22 (the reference derived there is 15 ps). Releases
  1.5 to 1.8 kept the 10 ps reference. On run t27 the flat mean lies 2.1 ps
  before the top's at FF (13.6 ps on t26), inside the reference, and flat hold
  at FF is +10 ps on runs b17 and t27, against +10.3 ps in sign-off. The gap
  moves with each top layout.
* The spare cells take 2,280 cells and 280 um2 of the block on runs b17 and
  t27, and their clock gates (58 at the top and 15 in each partition) load
  the trees. The top's clock power rose from 3.38 to 4.01 mW when they came
  in (t19 to t22). A change that uses a spare flop must move it to the
  head of its chain's spare tail (see the specification's weaknesses).
* The IR shares of the specification add up to the whole 3%. The chip's grid
  and package keep to the rest, 1.185% of VDD and 1.161% of VSS on runs b17
  and t27 (3% less both levels' drop), only as long as the measured figures
  above hold.
* The SRAM has a typical model only, so its power at SS and FF is the typical
  figure (est.). The block's highest power, 356.9 mW, is at FF, and the IR drop
  is computed at the TT power (see Static IR drop).
* The top's global route overflows by 21 after its repair on run t27 (15 on
  t26, 76 on t25), 20 of them in the spine or at its edge, most just east of
  the west channel and beside the east channel, and one in the north margin,
  so a change can be screened at global route only roughly, and detailed
  routing is the judge.
* A descriptor or beat offered in the first cycles after a core reset shorter
  than eight ``clk`` cycles may be accepted and then lost.
* The start beat of a descriptor accepted in cycle c may be accepted from c+8
  on, with no cycle to spare.
* The engine chains are 1,806 and 1,807 flops long, because the chain count is
  fixed by the partition's ports. A load takes about 18.1 us at 10 ns.
* The APB slave takes ``presetn`` from the pin beside its synchronizer. A fall
  inside a ``pclk`` edge's sampling window can reset some of its registers at
  that edge and not others. For a pulse of the minimum low time the
  synchronizer resets them all one or two edges later, but a shorter pulse can
  leave the slave partly reset, so ``presetn`` must meet its minimum low time.
* The throughput rule is not met on every geometry, so the block is not signed
  off on it, and it stands open in the project's pending list. In
  ``make throughput`` (seed 1) 6 of 378 code blocks of 2,048 REs or more hold the
  source back, for 594 cycles in all, all of them in the back end testbench's
  directed hard set. In four of them a run end leaves a stream's slot two to
  five data REs to empty in, and two lie on a buffer of ten positions in three
  words. Buffers of one to six positions do not stall. Inside the bound of the
  specification's Throughput budget (Nnf of at least 128, each run empty or at
  least 32 positions long) and on its directed small buffers and short runs an
  engine does not stall (see the specification's Known weaknesses). A scheduler
  that needs the full rate must keep Nnf and the runs inside that bound.
* The drain leaves a beat that waits for ``llr_ready`` on the soft-buffer
  macros' outputs, so the SRAM macro must hold its read data while its chip
  enable is low (the specification, section Memories). The project's model
  of the macro holds them, and the testbench and sign-off simulate with it.
  The kit's behavioural model drives them unknown then. A replacement macro
  must hold its read data, or the drain needs its skid register again. That
  register takes about 50 um2, more than the partition's utilization margin
  above, so it would need the outline sized again.
