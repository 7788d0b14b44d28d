Top rebuilt: partition pins, grid vias, scan enable and the supply mesh
=======================================================================

Runs t6a to t6 rebuilt ``nias_prc`` from synthesis on the partition of b4 (its layout
unchanged, its abstract written again) to close the items that t5 left open.

t6a. Four changes went in together.

- The partition's abstract. Its writer merges every M5 shape into obstructions,
  the pins' own wires too. At three lone pins (``clk``, ``llr_data[6]``,
  ``llr_data[46]``) that left an obstruction exactly over the pin, and at
  ``block_data[21]`` a stub of its wire past the pin's end, so each top wire
  reaching them ended at the corners of a foreign shape. Sign-off counted 48 of
  these::

    Lef58EolKeepOut/M5: _09089_ and inst:g_engine[5].u_engine at 533.376 126.924 um

  An unmerged abstract of the same block now shows which obstructions cover only a
  pin and the metal that touches it; those leave the obstructions and the stubs
  join their pins (6 removed, 3 added).
- The top grid's M2-to-M7 stacks had eight V6 cuts on a 66 nm pitch, 34 nm apart
  against the deck's 45 nm (V6.S.1-2-3, 4,582 counted markers in the 19 windows
  of t5's DRC). A 78 nm cut pitch gave no marker in a rebuilt copy of the stack. The
  other rules outside the stock list in those windows (GCUT.AUX.1, M4.W.5, M3.A.1,
  M2.A.1, M6.W.5, V1.M2.EN.2) all lay on the edge of a window's cut and came back
  in none of the same places cut again around them, so sign-off does not count
  them.
- Scan enable gets one shift period (10 ns) from its port in the flow's
  constraints, which the scan shift bench now asserts at every clock edge. At the
  clock tree stage the flow's TNS went from -110.6 ns (worst -288 ps, on scan
  enable into the partitions) to -0.15 ns, all on ``scan_in`` paths that sign-off
  times only in shift mode.
- The GDS merge streams the via cells that both levels hold once; before, each
  shape was there twice.

Sign-off on t6a (``--only`` without drc, bench, mutants and gatesim) passed 19
checks, routing with 0 violations among them, and setup +39.9 ps at SS and hold
+10.9 ps. It failed IR::

  fail drop/VDD: 12.027 % (at most 2), 84.2 mV at g_engine[1].u_engine (95.688, 67.328)
  fail drop/VSS: 6.2813 % (at most 2), 44 mV at g_engine[5].u_engine (477.576, 66.944)

The analysis now counts each partition with the 55 mW of its own run, 0.35 W in all
(2.3 W/mm2); t5's reading of 1.58% had 17 mW. The grid of one 1.6 um M8 and M9 pair
under each bump row and column and another halfway covered 8% of each layer per net,
fed at one point a bump, and M8 and M9 have 0.4 ohm a square in sign-off.

t6b. M8 and M9 carry supply alone, so each became a mesh of 2.0 um straps (the
layers' widest), VDD and VSS in turn on a 5 um pitch, and every strap of a pad's net
under the 16 um pad is fed at points 2 um apart along the pad. IR fell to 1.25% on
VDD and 1.23% on VSS, but the router reported 331 M8 and M9 spacing markers between
the straps: at 1.0 um width and more, the layers want 1.0 um of spacing, not 0.5.

t6. Straps of 1.5 um, 1.0 um apart on the same 5 um pitch, three of each net under
every pad. The router's report holds only the 42 M5 markers where top wires enter
pins that the abstract's merged obstructions cover; sign-off's routing check counts
none of them.

=====  ==================  =========  =========  ========  ==============
Run    Cells before ECO    WNS func   Hold FF    Overflow  Router markers
=====  ==================  =========  =========  ========  ==============
t5     50,765              +16 ps     +12 ps     0         44
t6a    49,839              +39.9 ps   +10.9 ps   0         44
t6b    50,728              +8 ps      +13 ps     0         331 + 15
t6     52,750              +12 ps     +11 ps     0         42
=====  ==================  =========  =========  ========  ==============

Cells are those of the final stage before the ECO. WNS and hold after the ECO are
the flow's own for t6b and t6, and sign-off's for t5 and t6a.

==========  =========  =========  =====================================
Run         VDD drop   VSS drop   Grid
==========  =========  =========  =====================================
t5          1.58%      1.49%      pairs, 17 mW counted
t6a         12.03%     6.28%      pairs, 0.35 W counted
t6b         1.25%      1.23%      2.0 um mesh, spacing broken
==========  =========  =========  =====================================

Sign-off of t6 (``signoff run signoff/nias_prc.toml --record -j 12`` at commit
d0ebf82, 52 minutes, excerpt in r08_top_signoff_excerpt.txt) gave SIGNOFF PASS with
29 checks:

- slack: setup +39.4 ps at SS (``u_seg_core.out_block[79]`` to the first partition's
  ``block_data[79]``), hold +10.8 ps at FF and +28.0 ps at SS; shift mode +4.12 ns
  setup at SS;
- ir: 1.48% on VDD (10.4 mV over the first partition) and 1.57% on VSS, against 2.0%;
- routing: 0 violations; lvs, grid, electrical, clocks (port skew 11 ps at SS) pass;
- drc: 314 of the die's 1,566 windows, no rule beyond a stock block's (358,407
  markers in 16 stock rules);
- gatesim 24 of 24, bench 16 of 16, coverage 99.0% of lines and 98.6% of
  branches, mutants 26 of 30 and 20 of 20;
- levels: the partition's run b4 passes on the same GDS and RTL.

Not judged by sign-off here: timing across the hierarchy (the top is timed with the
partition's Liberty views), which the own flat check covers, and DRC in the other
1,252 windows. A second draw of windows (``--only drc --seed 2``, 53 minutes) also
passed with no rule beyond a stock block's, as did a second draw of 47 windows of the
partition; both draws favour the windows with the most signal wires, so they overlap
there, and how many windows all draws together cover was not counted.

=====  ==========  ==========  ===========================================
Run    VDD drop    VSS drop    Grid
=====  ==========  ==========  ===========================================
t6     1.48%       1.57%       1.5 um mesh, three straps of a net per pad
=====  ==========  ==========  ===========================================

The partition's whole sign-off was then repeated on the layout of b4 with the
current bench (run b5, ``signoff run signoff/nias_engine.toml --record -j 8``, 30
minutes): SIGNOFF PASS with 27 checks, the same figures as b4, mutants 28 of 30 and
20 of 20, gatesim 24 of 24.

The own checks (``make checks``) on t6 and b4 with sign-off's parasitics then passed:
scan shift through all 46 chains (72,477 flops) of the ECO netlist, flat timing
(setup +38 ps at SS, hold +6 ps at FF, both modes), the boundary check and the IR
shares (1.569% of 2.0% at the top, 2.044% of 3% with the partition).

.. image:: images/t6_top_final.png

Layout of t6 after the ECO (supply straps left out of the picture).
