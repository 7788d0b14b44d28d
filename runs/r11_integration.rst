Integration of the closure changes
==================================

Runs t9 and t10 put the changes of r09 (the top's repair cells), r10 (the
partition's pin pitch and strip, layout b6) and the review's RTL fixes (the
APB slave reads ``penable``) into one build, and rebuilt ``nias_prc`` from
synthesis on the views of b6.

t9. The top came out at 35,435 cells (t7: 36,858 on the views of b4), with no
router marker after routing or after the ECO. Sign-off with ``--only
slack,electrical,clocks,routing,ir,lvs`` passed all six checks: setup +100.4 ps
at SS, hold +5.5 ps at FF and +26.2 ps at SS, in both modes. The own flat check
on the same parasitics (b6's for the partition) failed hold at FF::

  Startpoint: desc_data[7] (input port clocked by clk)
  Endpoint: u_desc_intake.desc[7]$_DFFE_PP_
   207.6  207.6   clock network delay (propagated)
   ...
          -7.6   slack (VIOLATED)
  FAIL flat hold func FF: WNS -0.008 ns, TNS -0.037 ns

The input delay counts from the mean clock arrival at the registers. Timed
flat, that mean includes the partitions' registers and lies at 207.6 ps at FF;
sign-off, which times the top with the partitions' views, takes the top's own
registers and 220.5 ps. The capturing register sits at 253.7 ps, so the same
path has 13 ps more hold at sign-off.

t10. The layout's constraints now repair the hold of the core clock's data
inputs against a reference 15 ps before the top's mean (a tighter check than
sign-off's, in the flow only). The top has 35,866 cells.

======================  =========  =========
Figure                  t9         t10
======================  =========  =========
cells after the ECO     35,435     35,866
SLVT share              4.7%       3.7%
setup func SS           +100.4 ps  +98.3 ps
hold func FF            +5.5 ps    +10.0 ps
hold func SS            +26.2 ps   +26.6 ps
flat hold func FF       -7.6 ps    +10 ps
flat hold func SS       +4 ps      +23 ps
flat setup func SS      +55 ps     +55 ps
======================  =========  =========

Sign-off of t10 ran slack and electrical only (``--only
slack,electrical,clocks``, stopped after those two had passed); its other checks
come with the closing run of r12. With the pins of b6 the top floorplan check
(``make top-check``) passes again: on the abstract of b4 it had failed two items,
because the pins there carried their own wire 2.4 um into the partition.
