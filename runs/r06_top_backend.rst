Top back end with six engines
=============================

Runs t2 to t5 took ``nias_prc`` from synthesis (24,757 cells, 2.2% SLVT) to GDS on a die
of 573.264 x 266.220 um, six partitions of 179.28 x 120.96 um in two rows of three,
the south row mirrored, with the spine at 12.000 um and the gaps at 11.664 um.

t2. The first timing view of the partition had no clock tree, so its clock pin carried
every register's load (4,265 fF) and no insertion delay, and the top's tree took 1.5 ns
to the partitions and 2.3 ns to its own registers (111 levels). The view session now
builds a tree on the placed partition before it writes each corner's view: the clock
pin shows 10 fF and 182 ps of insertion at SS, and the top's tree came to 227 to 428 ps
in 12 levels.

t3. With a quarter of every layer held back, global routing overflowed by 1,428 tracks
after 50 rounds, nearly all horizontal in the spine where the first channel meets it.
Adjustments of 0.25 on M2 and M3, 0.10 on M4 and M5 and 0.05 on M6 and M7 left no
overflow.

t4. Detailed routing left 39 markers: 32 M5 spacing markers between top wires and the
partition's M5 obstruction at its pin edge, and 6 M6 shorts at the same pins. Rerouting
the marker nets, holding them to M2-M5, closing M6 along the spine edges and the
router's finishing pass each left 21 to 48. A whole sign-off run then failed setup by
19 ps at SS::

  u_desc_intake.desc[38] -> u_desc_intake.u_k0.dividend[51], [52]   -19 ps   FAx1 ripple

and LVS, because the GDS reader placed each mirrored partition 120.96 um too low (a
FOREIGN partition's LEF cell is empty); the merge now moves each copy onto the corner
that the DEF gives it. ECO e1 repaired the path on extracted wires (+12.7 ps).

t5. The top was rebuilt on the partition's views of b4. The new abstract no longer led
the router along the first M6 track, so the shorts went, and ECO e2 repaired setup on
extracted wires.

==============  ========  =========  =========  ========  ========
Stage           Cells     WNS func   Hold FF    Overflow  Markers
==============  ========  =========  =========  ========  ========
t5 tree         37,000    --         +10 ps     --        --
t5 routed       50,765    +30 ps     +10 ps     0         44
e2, sign-off    50,765    +16 ps     met        0         44
==============  ========  =========  =========  ========  ========

Sign-off of e2 passed slack (setup +16 ps at SS, +174 ps at TT; shift +4.12 ns; hold
+30 ps at SS, +12 ps at FF in shift), electrical, clocks, equiv, rtl, bench, coverage,
LVS, grid, power and IR (VDD 1.58%, VSS 1.49% against the top's 2.0% share). It failed
structure and crossings on items now listed in the configuration (reserved tag bits,
pwdata[31], penable; scan_in in func mode), and the routing and DRC items below.

Open at the end of the session:

- The 44 M5 spacing markers come from the partition's abstract, whose M5 obstruction
  covers the strip between its edge pins (for example RECT 5.568 0 26.424 0.084). The
  partition's pins need the strip left free or wider spacing.
- The DRC deck reports rules outside the stock list, V6.S.1-2-3 most of all (5,742 in
  the windows read), which matches the top grid's stacked M2-to-M7 connection that has
  no cut pitch; M4.W.5, M3.A.1, GCUT.AUX.1 and V1.M2.EN.2 are not yet placed in the top
  or the partition.
- The final netlist has twice the cells of synthesis: 11,285 hold buffers, 9,529 slew
  buffers from repair on global routes, 4,661 setup buffers and 883 clock buffers. The
  flow's constraints time scan enable at 1 GHz, which keeps the flow's WNS near -240 ps
  on paths that sign-off times in neither mode.

.. image:: images/t5_top_final.png

Layout of t5 after the ECO.
