Release 1.5: back end at one RE per cycle, APB port closed in reset
===================================================================

Release 1.5 lays out both levels again from changed RTL. Three changes go in:
the engine's back end no longer stalls at one RE per cycle when its bit
streams meet one soft-buffer bank, the APB slave completes no access while
``presetn`` is low, and ERROR_FLAGS bit 5 (``held``), which release 1.4 built
in metal alone, is now part of the RTL, testbench and cases. The metal-only
changes (``eco/``, ``signoff/eco_*.toml``) stay in the tree and run at the
commits of their releases (``held`` at e2cedbc).

Back end
--------

Each aligner had one output slot, and the back end stopped every aligner when
one had to emit into a full slot. A bank takes a word in two cycles (read,
then write on its single port), so when the six streams' offsets agreed
modulo 16 positions they completed words of one bank in the same cycles and
the front end stalled. The testbench's new case ``full_rate`` (after
``threshold`` in its run) and the back end's own testbench (``make
back-stress``) both failed on the old RTL::

  stream 3 held back by its credit flag in the measured window
  stream 0: beats 8 to 1679 took 13390 cycles at the port, at most 13373
  SET issue  blocks 2 stalled 2 stall_cycles 76        (old RTL)
  SET like   blocks 112 stalled 24 stall_cycles 4318   (old RTL)

Each aligner now has one slot per bank, each bank keeps its own oldest-first
order, and a held word whose row is one or two issues ahead may issue on the
bank's write cycle with a forwarded old value (the specification's Back end,
Combine loop and Throughput budget). Synthesis grew by 667 cells (42,954 to
43,621). On the new RTL::

  SET issue  blocks 2 stalled 0 stall_cycles 0 worst 0 held 0
  SET like   blocks 112 stalled 0 stall_cycles 0 worst 0 held 0
  claim: 201 blocks with Nnf >= 128, nd >= 2048 and runs of 0 or >= 32; outside: 107 blocks
  checked 308 of 308 blocks, 0 mismatches, 1731366 cycles, 20810 forwarded issues
  BACK STRESS PASS

Outside the stated bound the back end can still stall: two blocks of the
random set with Nnf of 26 and 29 (the bank's capacity is short there at
64QAM) and geometries with a run of the buffer shorter than 32 positions, for
example P 39, Zc 72, Ncb 577, F 379 (a run of one position), 150 stall cycles
in the simulator's draw. These are listed in the specification's Known
weaknesses.

APB reset
---------

The slave saw ``presetn`` only through its two-flop synchronizer, so up to
two ``pclk`` edges after the fall it still started and completed accesses. The
new case ``apb_pulse`` (after ``apb_reset``) failed on the old RTL::

  APB read at 0x004 held through presetn completed at cycle 2267, before the resend had ended
  pready 1 at a pclk edge with presetn low
  nias_apb_regs.sv:365: Assertion failed                      (pready |-> psel && penable)
  nias_apb_regs.sv:359: Assertion failed                      (x_req launch after a stale acknowledge)
  APB write at 0x000 held through presetn completed at cycle 6798, before the resend had ended

The slave now takes the pin and its synchronized copy together as its reset,
``pready`` is gated by that reset, and ``x_req`` rises only after the
synchronized acknowledge has been low for two cycles. The case passes on the
new RTL. The launch's wait for a stale acknowledge is never taken in the
bench (coverage lists its else branch), because the pin now drops ``x_req`` so
early that the core's answer is over before any relaunch.

Trial t24a
----------

Before the back end's mend was ready, ``make signoff THREADS=8`` ran on a
clone with the APB mend and the held RTL but the old testbench, to learn the
top's timing with the pin's new paths. The partition came out as b12 to the
last digit. The top met setup (+61.6 ps at SS) and hold (+9.66 ps at FF) and
passed crossings (10 items, the pin's paths into the slave under their own
entry), exceptions, sdc and the own checks. Sign-off failed only on the
bench, gatesim, coverage and mutants, whose ERROR_FLAGS reads saw bit 5
without the held bench.

Release build
-------------

In the project's build folder, begun empty on this machine, ``make signoff
THREADS=8`` at commit e3f5f8d ran from 08:54 to 09:43. Its last lines::

  SIGNOFF PASS nias_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nias_prc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SCAN SHIFT PASS: 6 chains, 11107 flops
  SCAN SHIFT PASS: 46 chains, 75848 flops
  FLAT TIMING PASS
  FAIL utilization: 57.0% of a 174.96 x 116.64 um core (target 53% +- 3); spare cells 28.6 um2 more, 57.2% with them
  BOUNDARY FAIL: 1 items
  FIGURE layer_plan_shapes 0
  IR SHARE PASS
  CHECKS FAIL: boundary-check

Both levels are signed off. The boundary check fails on the partition's
utilization alone; its clock insertion (within 17.9 ps of the top's mean at
FF, 16.3 ps at SS), port register and channel items pass. The floorplan
sizing at 53% would have grown the core to 178.20 x 118.80 um and the die to
22,472 um2, over the die goal of 21,800 um2 that holds the outline of RTL
freeze, and every partition copy at the top with it (about 157,500 um2
against 153,400). The floorplan now keeps the frozen core: 55.0% at the
floorplan, 55.9% at placement (the floorplan check passes), 57.0% after
routing. The miss stands in ``signoff/pending``.

``make release-engine`` gave SIGNOFF PASS (29 checks) on b14 and ``make
release-top`` SIGNOFF PASS (30 checks) on t24, and ``make handoff`` built 31
views from b14 and t24 and read them back (HANDOFF READBACK PASS).

A second build from a clean checkout of e3f5f8d in an empty build folder
(``make signoff THREADS=6``, beside the release runs) gave the same last lines,
and the ``runs/signoff.csv`` that it wrote equals this build's, so every
recorded figure of b14 and t24 was made again to its last digit. CI (``.ci/run`` on a clean clone of e3f5f8d with an empty
HOME) passed 14 of 14 steps, in about 19 minutes.

Before and after
----------------

Sign-off figures of release 1.3's layouts (b12, t22, the base of release 1.4)
and of this build (b14, t24).

=====================================  =================  =================
Figure                                 b12, t22           b14, t24
=====================================  =================  =================
Partition cells, synthesis / placed    42,948 / 48,353    43,615 / 49,223
Partition utilization after routing    56.0%              57.2%
Partition setup at SS / hold at FF     +54.9 / +10.3 ps   +60.6 / +8.7 ps
Partition IR drop (VDD, VSS)           0.442%, 0.443%     0.460%, 0.463%
Partition power at TT                  54.7 mW            55.6 mW
Top cells, synthesis / placed          24,765 / 34,607    24,943 / 35,801
Top setup at SS / hold at FF           +82.3 / +10.5 ps   +60.3 / +10.0 ps
Flat setup at SS / hold at FF          +55 / +10 ps       +60 / +10 ps
Top IR drop (VDD, VSS)                 1.476%, 1.562%     1.498%, 1.585%
IR drop of both levels                 2.005%             2.049%
Top global-route overflow              21                 101
Coverage, top (lines / branches)       99.12 / 98.70%     99.13 / 98.59%
Mutants (both levels)                  28 of 30, 20 / 20  28 of 30, 20 / 20
SLVT, partition / top                  2.4% / 6.9%        3.4% / 6.6%
Bench runs, simulated cycles           191,682            about 262,000
=====================================  =================  =================

The top's worst setup path is now the descriptor input ``desc_data[47]``
into the intake register (+60.3 ps); on t22 it was +82.3 ps. The top's
RTL changed only in the APB slave and the held registers, so the drop comes
from the new placement and routes, not from the new logic. The global route
overflows 101 times, against 21 on t22 and 13 on t24a, in the channels at the
north pins and at the spine's junctions (``runs/images/t24_congestion.png``);
detailed routing cleared it, with no violation in sign-off's routing check.

The testbench's full_rate case measured every stream of its window at 0.9968
RE per cycle with no ingress stall (10,080 beats in 13,483 cycles), and the
workload run 8,550 beats with no stall (stream 3 at 0.9786, since its 15 PRBs
leave 4 REs in the last beat of each symbol).

Not run or open
---------------

- DRC: one draw at each level read 47 of the partition's 234 windows and 314
  of the top's 1,566, with no rule beyond a stock block's. The new GDS start
  the union of windows again, so the rest of each die is unchecked by DRC.
- The boundary check's utilization (above).
- The top's overflow of 101 after global route.
- The top-level testbench runs with six engines only; seven and eight engines
  were linted, not simulated.
