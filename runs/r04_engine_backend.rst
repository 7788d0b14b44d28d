Partition back end to sign-off
==============================

Runs b1 to b3 took ``nias_engine`` from its placed database through the clock tree,
repair at SS and FF, global and detailed routing, an ECO stage, fill, GDS and the
abstract and timing views, then through a whole sign-off run. Figures are sign-off's
unless marked "layout", which is the layout tool's own extraction.

=====  =================  ==========  =========  =========  ========  =====  ======  =====
Run    Netlist            Setup SS    Hold FF    Skew       Overflow  DRC    Cells   Util
=====  =================  ==========  =========  =========  ========  =====  ======  =====
b1     RTL 17:02          +33.8 ps    +9.5 ps    29 ps      1 edge    0      38,609  55%
b2     RTL 17:02          +48.4 ps    +5.0 ps    --         1 edge    0      38,583  55%
b3     slice inside       +55.3 ps    +10.9 ps   19 ps      6 edges   0      47,788  56%
=====  =================  ==========  =========  =========  ========  =====  ======  =====

b1 failed ``electrical/port_buffers``::

  port_buffers 5 ports meet logic with no buffer or pad between:
  job_data[132], job_data[45], llr_ready, re_valid, rst_n

Placement puts no buffer on input ports, so every input now gets one at the start of
the clock-tree stage (438 in b3), which cleared the item in b2.

The six macro clock pins first hung on leaf nets of the register tree, which clocked
the macros at 285 ps against about 160 ps at the registers (a leaf buffer with 34 sinks
and a 40 to 56 um stub). Each macro now has its own BUFx12f beside its clock pin, fed
from the tree two levels above the nearest leaf; after routing the macros sit at 151 to
157 ps against a register mean of 186 ps, which setup into the macros absorbs.

A first ECO with a 12 ps hold margin added 700 buffers for about 2 ps each; the ECO now
keeps 5 ps, because sign-off reads hold about 5 ps tighter than the layout tool.

b3 passed 25 checks: slack (setup +55.3 ps, hold +10.9 ps at FF), clocks (skew 19 ps,
port skew 8 ps, slew 35 ps), electrical, routing, DRC, LVS, grid, IR drop 0.43%
(power 54.9 mW), bench, coverage and gatesim. It failed ``equiv`` and ``rtl``
(138 and 72 registers) because the RTL was synthesized again after this placement,
and ``record``. ASAP7 has no antenna rules, so antenna is N/A.

.. image:: images/r04_engine_final.png

Layout of b3 after routing and fill.
