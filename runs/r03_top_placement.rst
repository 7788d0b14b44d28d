Top placement with eight engines
================================

Run t1 placed ``nias_prc`` with eight partitions from the early abstract of e4's placed
partition (169.56 x 114.48 um with its halo), in two rows of four, the south row
mirrored, on a die of 726.2 x 253.0 um. Every channel is within 12 um (spine 12.000,
gaps 11.880, margins 6.0 to 6.3) and the top check passed.

================  ========  ==========  =========  ========  =====
Netlist           Cells     WNS (ps)    TNS (ns)   Failing   SLVT
================  ========  ==========  =========  ========  =====
top RTL 17:30     89,845    -388        -1,132     15,847    19.8%
================  ========  ==========  =========  ========  =====

Of the failing endpoints, 14,802 are ``scan_en`` into flop SE pins and the partitions,
which the flow's constraints time at 1 GHz; the sign-off modes time shift at 10 ns. The
other 1,000 or so are real: ``u_seg_core.s1_bad`` to ``u_desc_queue.second[1][253]`` at
-270 ps, the merge chain at -239 ps, the intake at -167 ps. They are buffer chains of up to
600 ps that spread one select or push signal across the die, because the spine (39.6%)
and the channels (51.1%) hold the 68,000 cells of the top's own logic only by spreading
them over the whole die. Confining each slice to its column with regions made it worse
(-2.4 ns at global placement).

The fix is in the architecture, not the placer: the slices move into the partitions
and the descriptor queues are trimmed (r01).

.. image:: images/r03_top8_place.png

Layout of t1 (eight partitions, the spine between the rows).
