============================
Nias-PRC integration notes
============================

Nias-PRC is the PUSCH repetition type B segmenter-combiner. The chip carries two
copies. Each copy is one hard block, ``nias_prc``, built in two levels: a top
level with the shared spine logic and six placed copies of one hardened
partition, ``nias_engine``, each with six 256 x 64 SRAM macros. Its ports,
formats and registers are given in the Nias-PRC interface document, and its
inside, floorplan and clocking in the Nias-PRC specification. These notes give
what the chip team needs to place and connect the block.

The partition ``nias_engine`` is signed off (run b4); the top is not (its open items
are in the sign-off configuration's list). Figures marked as estimates rest on the
first placements, on scaled areas or on the SRAM's stated power, and will be replaced
by the figures of the signed-off top.

Hand-off
========

============================  ==========  ==============================================
View                          Level       Content
============================  ==========  ==============================================
GDS                           top         the block with its placed partitions and
                                          their macros merged in
Abstract (LEF)                partition   outline, pins on the spine edge, M1 to M5
                                          closed, M6 closed outside the reserve bands;
                                          a pin's own wire is part of the pin
Timing views (Liberty)        partition   SS, TT and FF, from the routed layout with
                                          extracted parasitics
Netlists (Verilog)            both        after the last ECO, with the scan chains
                                          stitched, supplies as global nets
Parasitics (SPEF)             both        extracted from the routed layout
Constraints (SDC)             both        one file per mode, ``func`` and ``shift``
Stage report                  both        cell counts, threshold-voltage shares and
                                          withdrawn cells from synthesis to final
                                          route
============================  ==========  ==============================================

Every view above comes from the frozen RTL: the partition's from run b4, the
top's from run t6. ``make handoff`` collects them in build/handoff.

Clocks and resets
=================

=============  =====  =================================================================
Port           Dir    Use at the boundary
=============  =====  =================================================================
``clk``        in     core clock, 1.0 ns, for the RE, descriptor and LLR ports and
                      every engine. Enters on the north edge near the centre.
``pclk``       in     APB clock, 10 ns, asynchronous to ``clk``, for the APB ports
                      only
``rst_n``      in     core reset, active low, asynchronous at the pin
``presetn``    in     APB reset, active low, asynchronous at the pin
=============  =====  =================================================================

Each port works on its own clock at the boundary. Every interface on ``clk`` is
sampled and driven by flops on ``clk``, and APB by flops on ``pclk``. No port is
on a divided clock.

Both resets may be asserted and released at any time, either alone. Each passes
a two-flop synchronizer in its own domain, and the APB side also watches
``rst_n`` through one on ``pclk``. A pulse that covers a full period of its
clock is always seen. We ask for ``rst_n`` pulses of at least two ``pclk``
periods (20 ns), so that the APB side sees every core reset, and a core register
access during it or in the first cycle after it ends with ``pslverr``. After
``rst_n`` falls, ``re_ready``, ``re_stream_ready``, ``desc_ready`` and
``llr_valid`` are low by the eighth rising edge of ``clk``. After ``rst_n``
rises, the descriptor and RE ports stay closed until the APB side has reloaded
the configuration, 29 crossing transfers of a few ``pclk`` cycles each. The
interface document gives the outcome of every access near a reset.

The partition's clock insertion delay is about 170 ps at its first routed layout
(estimate). The top balances its own sinks to it, so the block's insertion delay
at ``clk`` is that of the top trunk plus this figure, and the timing views carry
it.

Port budgets
============

The budgets are the specification's locked limits, given as the share of the
period taken outside the block. Reverse signals take the budget of their
interface.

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
hold check.

Every input is captured in a flop after little logic, and every output comes
from a flop, so the budgets hold whatever the neighbour does inside its share.
We assume every input is driven by a drive-4 buffer (``BUFx4_ASAP7_75t_R``) and
every output drives 4 fF (a few flop pins and their wire). A neighbour that
drives more wire than that must buffer it on its own side.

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

Floorplan, layers and pins
==========================

================  ================================================================
Item              Value
================  ================================================================
Die, six engines  573.264 x 266.220 um (run t6)
Partitions        two rows of three, the south row mirrored, spine between them
Top routing       M1 to M7, over the partitions only in their reserved M6 bands and
                  on M7
Power layers      M8 and M9 straps over the whole die, supply pads on M9
Partition         M1 to M6, 28 of every 84 M6 tracks left open for the top
================  ================================================================

========  ====  ===============================================================
Die edge  Pins  Ports
========  ====  ===============================================================
West      292   RE ingress, on M4 and M6, centred on the spine
East      146   LLR output, on M4 and M6, centred on the spine
North     244   descriptors, APB, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``
                and ``scan_out``, on M5 and M7 near the centre
South     0
========  ====  ===============================================================

M8 and M9 carry the block's power grid over its whole area, so chip signals
route around the block.

Power grid and bumps
====================

The block expects the chip's bumps over its area on a 40 um grid, VDD and VSS in
a checkerboard, with 16 um pads. M8 and M9 are each a mesh of 1.5 um straps, VDD
and VSS in turn on a 5 um pitch, so every pad covers three M9 straps of its net.
The grid comes from the block's share of the static drop at its power density
(0.35 W over 0.15 mm2, with each partition at the 55 mW of its own run).

The static drop limit of 3% per rail is shared: 2.0% at the top from the bumps
to the partitions' supply pins and the spine's rails, and 1.0% inside each
partition. The signed-off partition shows 0.47% (run b4). The top's figure is in
the README, from its last whole sign-off run.
The chip's own drop from the package to the bumps is outside these shares. The
IR analysis takes 3 mW per SRAM macro.

Scan
====

================  ===================================================================
Item              Value
================  ===================================================================
Ports             ``scan_en``, ``scan_in[45:0]``, ``scan_out[45:0]`` with six
                  engines (NUM_ENGINES x 6 + 10)
Chains            six per engine, bit 6e + k for chain k of engine e, then the top's
                  ten: nine on ``clk`` and the last, bit 45, on ``pclk``
Length            about 1,700 flops per engine chain and 900 per top chain (estimate)
Modes             ``func`` with ``scan_en`` low, ``shift`` with ``scan_en`` high
                  and both clocks at 10 ns
Scan enable       changes only while both clocks run at 10 ns, and at least
                  10 ns before the next edge of either clock
Clock gates       test enable tied to ``scan_en``, so every gated flop shifts
SRAMs             chip enable held low while ``scan_en`` is high
================  ===================================================================

Every flop is a scan flop except the first stage of each synchronizer. Each
chain stays in one clock domain. The kit's scan flops have only an inverted
output, so each flop of a chain shifts the complement of its predecessor's
value, and the pattern generator must allow for it. The stitched netlists list
the chain order.
