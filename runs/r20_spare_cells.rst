Spare cells at both levels
==========================

Release 1.3 puts spare cell groups and four spare input and four spare output
ports per partition into both levels, and closes both levels again. The
group, its reach and its power are derived in the specification's section
"Spare cells" (``make spare-plan``). This record gives the runs that shaped
the flow, in order. Partition runs b10 to b12 and top runs t20 to t22 were
built in the working tree; b12 and t22 are the layouts that the release
build rebuilt byte for byte from a clean checkout (run record "Release 1.3").

First build: unclocked spares (b10)
-----------------------------------

``flow/spare_cells.tcl`` places the groups after global placement on a 30 um
grid over the free rows, adds a group wherever a cell is still farther than
the reach, fixes them once legalized and keeps them from repair;
``flow/spare_rules.tcl`` frees the spare flops and gates for the tree alone.
The partition got 20 groups and 309 spare cells, and sign-off failed three
checks::

  ERROR equiv        5 of 6 items passed
          error registers: 16 of 10583 registers' next states are undecided: spare_g0_ff1, spare_g10_ff1, ...
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]
  FAIL  constrained  17 of 19 items passed
          fail endpoints/shift: 19 endpoints are unconstrained: scan_out[3], u_back.g_aligner[5].u_aligner.pack_data[21]$_DFFE_PP_/SI, ...

The spare clock gates had their enable tied low. The timer then takes the
gate's output as constant, whatever its test enable does, so the spare flops
were unclocked in both modes (sign-off's timing lists their clock pins with no
clock in shift mode), and every scan link after a spare flop was untimed.
Sixteen spare flops fed a design flop's scan input through a hold buffer,
which keeps them in the cones that equivalence compares; the four that fed a
scan input directly were left out. And a chain that ended on a spare flop had
no port buffer, since repair leaves the net of a kept cell alone.

Fixes (b11): each spare gate's enable is held low by ``scan_en``, which is
low in function and high in shift, so the gate is shut in function as a tie
would shut it and open in shift for the timer too. Spare flops go to the end
of their chain, after the design's flops, in the partition's stitch and in
the top's scan order after the tree. A chain that ends on a spare flop gets a
buffer of its own before its scan output. The top's scan order also walks
through inverter pairs, which repair had put on two scan links (its walk had
stopped at ``u_seg_core.s1_tag[17]``), and a top net named like its spare
buffer (``spare_e0_in0``) stopped sign-off's netlist reader, so spare port
nets now end in ``_net``. b11 gave SIGNOFF PASS with setup +56.0 ps at SS and
hold +10.2 ps at FF.

Partition utilization (b11, b12)
--------------------------------

The boundary check failed on b11: the partition's utilization was 56.4% of
its core against the floorplan's 53% plus three points. The spares took 0.19
points of it and their gates' branches of the tree 0.07 (clock cells from
57.2 to 70.8 um2); the rest came from the tree stage's setup repair, which on
b9 took out 501 buffers (area -0.2%) and on b11 took that pass back and sized
cells instead (+0.4%). Three changes, each judged on a build of its own:

===========================================  ==========  ==========  =====
Attempt                                      Core util   Setup SS    Run
===========================================  ==========  ==========  =====
b11 as built                                 56.4%       +56.0 ps    b11
setup repaired to 0 ps at the tree           56.25%      +53.0 ps    trial
hold margins 6 ps at the tree and routes     56.25%      +53.6 ps    trial
checkerboard grid, tree at 0 ps (b12)        56.0%       +54.9 ps    b12
===========================================  ==========  ==========  =====

The second attempt repairs setup at the tree to 0 ps, since the partition's
ECO now repairs it to 50 ps on extracted wires (S1); it saved 30 um2. The
hold margins saved nothing: routing adds the hold cells back. The third puts
the groups on a checkerboard of the 30 um pitch, every other point, whose
farthest point lies 30 um from a group in Manhattan distance as on the full
grid: the partition went from 20 to 15 groups (10 on the grid, 5 for the
reach), 309 to 234 spare cells. The check now counts the spare cells apart, as
the README's size row does: b12 is at 55.9% without them and 56.0% with them.
The partition's chains are balanced with their spare flops counted (1,766 or
1,767 flops each).

Top clock tree (t20 to t22)
---------------------------

t20, the top on b11's views with the full grid (81 groups, 1,287 spare
cells), gave setup +61.2 ps and hold +10.2 ps, and its tree stayed where
t19's was (top mean at SS 394.0 ps against 397.5 ps). Sign-off failed its
record check alone, on the figures that the spares move (cell area, wire
length, excepted endpoints against release 1.2's record), which a closing run
with ``--record`` renews. An earlier try of t20 stopped at sign-off's netlist
reader on the net named like its spare buffer (above). Its scan shift, flat
timing and IR share checks passed; the boundary check failed on b11's
utilization, and the layer plan check on two M5 vias of the clock leaf net
``clknet_leaf_0_clk`` 0.62 and 0.68 um inside partitions 0 and 1, at their
clock pins, the router's via beyond the pin strip that t17 showed once. t22
has no such shape (``make layer-check``: 0 shapes). t21, on the checkerboard, came out
with its whole tree about 100 ps later: the top registers' mean at SS moved to
499.5 ps, and the tree took 1,019 buffers. The tree stage reported::

  [INFO CTS-0901]  Latency 332.4 - 529.4 ps, skew 197.0 ps, largest slew at a register 47.9 ps, wire 33848 um

With the spare gates taken off the clock on the same placement the tree built
to 211 to 415 ps with 840 buffers. Groups in empty stretches of the margins,
far from any register, hung their gates on branches that the tree then
balanced everything to. The grid now keeps a point only if a cell of the
design lies within the reach of it: t22 has 54 groups (29 on the grid, 25 for
the reach), 876 spare cells, and its tree built to 214 to 417 ps with 699
buffers.

t22's detailed route left one M2 short between two nets of two AOI221 cells
in the spine, and three rounds of routing their nets again only moved it to
another pair of their nets. The top's ECO now pads the cells within 1 um of
any violation that routing leaves by a site on each side, legalizes them and
routes their nets again; one round cleared it::

  router violations after the repair, round 1: 32 cells near them
  round 1: 68 nets routed again
  router violations after the repair, round 2: 0 cells near them
  router violations: 0

What was not run
----------------

The trials of b11 and t21 on sign-off were partial where the record says so.
No DRC draw beyond each run's own was made on b10, b11, t20 or t21; the draws
of seeds 2 and 3 on b11 were discarded with that layout.
