First synthesis and the engine count
====================================

Run r01 synthesized both levels from the RTL of 17:02 (engine) and 17:30 (top) at the
slow corner with the yield-approved Liberty, registers kept by name, and the engines and
macros as black boxes at the top.

=======================  ========  ======  ===============
Level                    Cells     Flops   Planned cells
=======================  ========  ======  ===============
nias_engine              35,492    8,123   24,000
nias_prc, 8 engines      71,526    24,964  14,000
nias_prc, 7 engines      65,362    22,563  14,000
nias_prc, 6 engines      57,221    19,866  14,000
=======================  ========  ======  ===============

The engine's flops sit in the back-end FIFO (1,599), the written flags (1,024), the
combiner (924), the equalizer (845), the demapper (739) and the estimator (724). The
top's sit in the crossbar slices (1,551 a stream) and the descriptor queues (5,528).

With the engine's growth from synthesis to placement (1.065), the placed total is
287,700 cells with 6 engines, 334,100 with 7 and 378,500 with 8, against 206,000
planned. We set ``NUM_ENGINES`` to 6, the allowed count nearest the plan, and correct
the planned size to the measured one rather than cut logic.

The top's own logic fails its locked size (28,000 cells, 42,000 at synthesis) at every
count, and its placement (r03) shows that the 12 um channels cannot hold it. The slices,
which hold a quarter of the top's flops and must sit beside each engine's pins, move into
the partition, and the descriptor queues are trimmed to what the segmenter reads.
