Partition sign-off pass
=======================

Run b4 rebuilt ``nias_engine`` from the committed RTL (the slice inside, the estimator
split into shorter stages, the reset stretch at the spine) through synthesis,
floorplan, placement, tree, routing, the ECO stage, fill, GDS and views with
``make engine-backend``, and ran the whole sign-off with ``--record``. The verdict is
SIGNOFF PASS with 27 checks passed; antenna (the kit has no rules), frozen, rebuilt,
levels, goals and faults have nothing to judge, and record wrote runs/signoff.csv.

==========================  ==============================
Figure                      b4
==========================  ==============================
Setup slack, func           +38.7 ps SS, +177.7 ps TT, +233.0 ps FF
Hold slack, func            +6.1 ps FF, +20.4 ps SS
Shift mode                  setup +4.56 ns SS, hold +6.1 ps FF
Clock                       latency 164 ps, skew 28 ps, port skew 11 ps, slew 35 ps
Core                        174.96 x 116.64 um, 55.7% utilization
Cells                       47,508 placed, 10,567 registers
Routing                     0 router markers, DRC deck 0, LVS pass
Power and IR drop           55.0 mW (macros 35.0 mW at 3 mW each), 0.47% on each rail
Coverage                    98.8% of lines, 98.0% of branches
Mutants                     28 of 30 and 20 of 20
==========================  ==============================

The lines of the run's log with each check's verdict are in
r05_engine_signoff_excerpt.txt beside this record. Power and IR drop rest on the
macros' stated 3 mW and on the kit's abstract SRAM model, so both are estimates.
The hold margin at FF is thin (6.1 ps), on paths from the boundary inputs through the
port buffers into the input flops; flat timing with the top may take a few ps of it.

.. image:: images/r05_engine_final.png

Layout of b4 after routing and fill.
