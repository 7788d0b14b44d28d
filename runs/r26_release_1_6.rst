Release 1.6: clock gates in the back end, partition utilization inside its bound
================================================================================

Release 1.5 left one own check failing: the partition's utilization after
routing was 57.0% (57.2% with its spares, run b14) in the outline frozen at RTL
freeze, against the boundary check's 53% plus or minus 3 points. The die goal
holds that outline, so the area had to come out of the netlist. Release 1.6
gates the clocks of the back end's data registers and orders the partition's
scan chains by clock gate. Both levels are laid out again and signed off
(runs b15 and t25); the top's RTL did not change.

Cause
-----

The cell area of b14 by class, from its final DEF (macros 4,213 um2, taps
55 um2 and spares 29 um2 apart)::

  scan flops        11,077   4,038 um2
  logic             32,530   2,911 um2
  repair buffers     2,610     206 um2
  hold cells         2,011     120 um2
  clock tree           291      63 um2

A scan flop has no enable, so every register that holds takes a multiplexer
in front of its D pin. 6,602 of the partition's 11,077 registers had one, and
the largest groups were the back end's: the de-interleaver's queue (1,536
flops), the aligners' slots and packing words (1,344), the bank stages
(784) and the combiner's hold registers (160). 5,054 of them were OAI22 and
1,078 AO32, which also carry the reset.

Fix
---

60 gates on those groups, with the wrapper the design uses elsewhere, and no
reset on their data registers, which are read only behind a valid flag or a
lane mask (the specification's Clocks and resets). Synthesis went from 43,615
to 38,776 cells and from 10,259.9 to 9,866.0 um2.

The first build of the gated netlist (b15a, the committed flow of release 1.5)
routed at 55.7%, but its hold cells rose from 2,011 to 3,812 and its clock
cells from 291 to 752. The scan links took most of them: each band's chain ran
west to east through every flop of the band, so neighbouring flops of
different gates were chained, and a zero-logic link between two branches that
part at the root needs hold cells for the variation of both. 675 hold cells
stood on the scan inputs of the queue entries alone, 334 on the slots' and
146 on the packing words'. b15 stitches each band's chain with the flops of
one gate in a row, entered where their mean lies. Counted by walking back
from each register input through hold cells in the final netlists::

  hold cells on paths to a scan input, by group     b15a    b15
  u_deinterleaver.g_entry[].value                    675      3
  g_aligner[].u_aligner.g_slot[].data                334      4
  g_aligner[].u_aligner.pack_data                    146      4
  all scan inputs                                  2,598    349
  all other register inputs                        1,119    751

Sign-off
--------

``make signoff`` on commit 701bc68 gave SIGNOFF PASS for ``nias_engine`` (b15,
28 checks) and ``nias_prc`` (t25, 29 checks), and every own check passed,
the boundary check's utilization included::

  PASS utilization: 55.0% of a 174.96 x 116.64 um core (target 53% +- 3); spare cells 28.6 um2 more, 55.2% with them
  SIGNOFF PASS nias_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nias_prc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  every level SIGNOFF PASS, own checks pass

The release bars passed on the same layouts (``make release``): SIGNOFF PASS
for ``nias_engine`` (29 checks) and ``nias_prc`` (30 checks). ``make handoff``
built 31 views from b15 and t25 and read them back (HANDOFF READBACK PASS).

A second ``make signoff`` from a clean checkout of 701bc68, in an empty build
folder, gave SIGNOFF PASS at both levels with every own check passing and wrote
the same ``runs/signoff.csv``. CI on a clean clone of the landed tree with an
empty HOME passed 14 of 14 steps.

b15a was signed off as well (SIGNOFF PASS but for the record check, since
it was not a recording run): setup +60.2 ps, hold +10.6 ps, 51.1 mW.

The partition's mutant draw now meets a mutant in the new code: the combiner's
hold flag without its reset (survivor 95). It clears itself during any reset
of two cycles or more, and the partition's reset lasts eight, so no port sees
it (the specification's Known weaknesses). The new case ``noise_weight``,
chained after ``segment``, catches the estimator's lost carry (survivor 4 of
releases 1.5 and 1.6's first draws): 498 LLR beats differ with it.

Before and after
----------------

=====================================  =================  =================
Figure                                 b14, t24           b15, t25
=====================================  =================  =================
Partition cells, synthesis             43,615             38,776
Partition utilization after routing    57.0% (57.2%)      55.0% (55.2%)
Partition hold cells / clock cells     2,011 / 291        1,527 / 755
Partition setup at SS / hold at FF     +60.6 / +8.7 ps    +55.2 / +9.9 ps
Partition IR drop (VDD, VSS)           0.460%, 0.463%     0.452%, 0.417%
Partition power at TT                  55.6 mW            51.1 mW
Top setup at SS / hold at FF           +60.3 / +10.0 ps   +84.3 / +9.5 ps
Flat setup at SS / hold at FF          +60 / +10 ps       +55 / +10 ps
Top IR drop (VDD, VSS)                 1.498%, 1.585%     1.379%, 1.459%
IR drop of both levels                 2.049%             1.910%
Partition / top placed cells           49,223 / 35,801    43,705 / 35,555
Top global-route overflow              101                76
Coverage, partition (lines/branches)   98.96 / 98.19%     98.94 / 98.13%
Mutants, partition (all / control)     28 of 30, 20/20    29 of 30, 19/20
SLVT, partition / top                  3.4% / 6.6%        2.4% / 7.3%
=====================================  =================  =================

Not done
--------

- DRC ran one draw of windows at each level (47 of 234 in the partition),
  as in release 1.5.
- The ordering by gate was tried on one netlist only; the top's chains keep
  their order along the tree.
- The margin to the utilization bound is one point, and repairs have moved
  the figure by 0.4 points between builds of one netlist.
