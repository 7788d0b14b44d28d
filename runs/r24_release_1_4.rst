Held flag change and release 1.4
================================

Release 1.4 adds ERROR_FLAGS bit 5, ``held``, as a metal-only change of
release 1.3's top (the specification's section "Held flag", the interface
document's "Held flag timing"). The partition and the base top are rebuilt
from the sources as in release 1.3; the change is applied to the rebuilt top.

Release build
-------------

From a clean checkout of commit d33989b beside the locked limits and
testbench, with an empty build folder, ``make signoff THREADS=8
ECO_THREADS=5`` started at 09:44 and exited 0 at 12:25 (2 h 41 min, with the
CI run and three further DRC draws beside it). It rebuilt the partition (run
b13, the same layout as b12), the base top (t22 again) and applied the change
(run t23). Its last lines::

  SIGNOFF PASS nias_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nias_prc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS eco_held: 30 passed; not applicable: antenna, rebuilt, faults, record
  SCAN ORDER PASS: 9191 flops, 0 out of order
  SCAN SHIFT PASS: 46 chains, 72773 flops
  FLAT TIMING PASS
  BOUNDARY PASS
  FIGURE layer_plan_shapes 0
  IR SHARE PASS
  CHECKS PASS
  every level SIGNOFF PASS, the change SIGNOFF PASS, own checks pass

The own checks after ``eco_held`` ran on the changed top (its netlist, chain
file and sign-off parasitics) with the partition of the same build. The base
top's sign-off gives t22's figures again to the last digit that its report
writes (setup +82.28 ps at SS, hold +10.55 ps at FF). Release runs and the
hand-off follow below.

Second release build
--------------------

The machine that made the build above was replaced, and every build product
with it. From a clean checkout of commit e2cedbc (whose build inputs are
those of d33989b; the commits between change only records and the README)
beside the locked limits and testbench, with an empty build folder, ``make
signoff THREADS=8 ECO_THREADS=5`` started at 15:54 and exited 0 at 18:50
(2 h 56 min, with ``make release-engine`` and two further DRC draws beside
it). Its last lines were the same as above::

  SIGNOFF PASS nias_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS nias_prc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS eco_held: 30 passed; not applicable: antenna, rebuilt, faults, record
  SCAN ORDER PASS: 9191 flops, 0 out of order
  SCAN SHIFT PASS: 46 chains, 72773 flops
  FLAT TIMING PASS
  BOUNDARY PASS
  FIGURE layer_plan_shapes 0
  IR SHARE PASS
  CHECKS PASS
  every level SIGNOFF PASS, the change SIGNOFF PASS, own checks pass

Each of the three runs wrote its rows of ``runs/signoff.csv`` with ``--record``,
and the file came out equal to the committed one, so every recorded figure of
b12, t22 and t23 was made again to its last digit. The change's stage gave
the same summary (43 nets, 18 new, 35,560 nets compared and none rerouted, no
clock net, M2 to M7 and V1 to V6, no M1 shape, 0 router violations; 79 s),
and the flat check the same slacks (setup +55 ps at SS, hold +10 ps at FF in
both modes, +26 ps at SS). The GDS XOR of t22 and t23 again finds 1,446
differing shapes in 62 changed windows (11 min).

Stage runs of the change
------------------------

The change is ``eco/held/edits.txt`` on the routed top. Three stage runs led
to it; each routed only its edit list's nets with no router violation.

h1
  The first edit list. The stage's own timing met every new path with the
  12 ps margin, but the flat check, which times ``llr_ready`` from the flat
  mean clock (11.1 ps before the top's at FF), left the event register's D
  at +3.7 ps of hold at FF. Group 17's spare hold delay cell went in front of
  the NOR2's load input.
h2
  Signed off (SIGNOFF PASS, 30 checks: setup +82.2 ps at SS, hold +10.55 ps at
  FF). Flat hold in shift mode fell to +8.6 ps at FF on the path from
  ``scan_in[44]`` into ``u_desc_queue.g_stream[3].g_slot[0].value[155]``
  (+9.9 ps on t22): the new spine wires couple onto the clock trunk above the
  slot registers. No other flat hold path moved by more than 0.01 ps. Group
  15's hold delay cell went in front of that register's scan input.
t23
  The released change: 43 nets routed again, 18 of them new; 0 router
  violations, 0 wiring faults, 0 antenna violations; 35,560 nets compared
  outside the edit list, none rerouted or lost; no clock net touched; layers
  M2 to M7 and V1 to V6, no M1 shape; 39 nets with changed V1 pin vias, all
  under the frozen check's exceptions. The stage took 64 s.

Sign-off of t23 (excerpt of ``build/signoff/eco_held``)::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed   (9083 registers, 187 outputs, 2658 macro inputs)
  PASS  lvs          7 of 7 items passed, 1266 s
  PASS  drc          3 of 3 items passed, 5996 s
  goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 43 (43 to 43)
  coverage lines 99.123 % (2034 of 2052), branches 98.711 % (766 of 776)
  mutants all 28 of 30 (1 proved equivalent, 1 set aside), control 20 of 20
  ir drop/VDD 1.4759 %, drop/VSS 1.5617 %
  SIGNOFF PASS eco_held: 30 passed; not applicable: antenna, rebuilt, faults, record

The bench ran every locked case and the directed case ``held`` (in the run
``test=errors,held``) on the patched RTL, with the port monitor of bit 5. The
three mutants of ``eco/held/mutants`` each failed that bench in CI's
``held_mutants`` step (flag stuck at 0, clear ignored, event polarity
inverted).

Before and after
----------------

Sign-off figures of the base top (t22 in this build) and of the changed top
(t23); flat figures from the own checks of the same build.

=====================================  ===============  ===============
Figure                                 t22              t23
=====================================  ===============  ===============
Verdict                                PASS, 29 checks  PASS, 30 checks
Setup at SS, func                      +82.28 ps        +81.86 ps
Setup at FF, func                      +242.05 ps       +242.09 ps
Hold at FF, func and shift             +10.55 ps        +10.55 ps
Hold at SS                             +27.48 ps        +27.48 ps
Flat setup at SS, func                 +55 ps           +55 ps
Flat hold at FF, func and shift        +10 ps           +10 ps
Flat hold at SS                        +26 ps           +26 ps
Clock latency, skew, port skew         397.1, 31.2,     397.2, 31.3,
                                       15.7 ps          15.8 ps
IR drop VDD / VSS                      1.476 / 1.562%   1.476 / 1.562%
Power at TT                            344.94 mW        344.95 mW
Clock power at TT                      4.012 mW         4.017 mW
Coverage lines / branches              99.12 / 98.70%   99.12 / 98.71%
Mutants (all / control)                28 of 30,        28 of 30,
                                       20 of 20         20 of 20
Placed cells                           34,607           34,607
Synthesized cells                      24,765           24,794
DRC violations on the draw             0                0
=====================================  ===============  ===============

The chip keeps 0.995% of the supply at VSS and 1.082% at VDD, as with t22.
The mutants' survivors are the same two as on t22 (the LLR arbiter's third
grant and the CORE_STATUS default read data), listed in the specification's
weaknesses.

The new paths at the top, from the stage's timing of t23 (setup at SS, hold
at FF, functional mode unless named):

============================================================  ==========  =========
Path                                                          Setup (ps)  Hold (ps)
============================================================  ==========  =========
``llr_ready`` to ``held_event``                               +189.1      +35.5
``held_event`` to ``held_flag`` (event wire)                  +267.6      +235.8
``cmd_wdata[5]`` and the write strobe to ``held_flag``        +411.0      +60.3
``held_flag`` to itself                                                   +75.5
``held_flag`` to ``u_cfg_core.answer_data[5]``                +385.4      +166.6
``cmd_word`` through the read term to ``answer_data[5]``      +193.4      +130.8
``scan_in[44]`` to the slot register's scan input (shift)                 +73.1
============================================================  ==========  =========

Both used spare flops are clocked in every mode; the stage found none
untimed. The whole design's stage slack is unchanged: +80.6 ps at SS and
+11.0 ps at FF before and after.

DRC windows
-----------

An XOR of t22's GDS and t23's finds 62 changed 10 um windows of the top
(``scripts/gds_xor_windows.py``). Sign-off draws a fifth of the windows,
favouring the dense ones, and cannot be aimed at a window. The draws on the
changed GDS, and what they read, are in ``r24_drc_windows_excerpt.txt``. The
release 1.3 draws of t22, which covered the unchanged windows, were made on a
machine that has since been replaced, and their folders are gone, so the union
below counts only draws on t23's GDS.

Hand-off and release runs
-------------------------

``make handoff`` on the first build wrote 31 views from the changed top and
release 1.3's partition and read them back; on the second build it did the
same (``make handoff THREADS=4``, 18:51 to 18:54)::

  PASS model nias_prc_SS.lib: 1148 port slacks compared, 0 beyond +2.0 or -53.1 ps, largest difference -16.7 ps
  PASS model nias_prc_TT.lib: 1148 port slacks compared, 0 beyond +2.0 or -39.1 ps, largest difference -12.8 ps
  PASS model nias_prc_FF.lib: 1148 port slacks compared, 0 beyond +2.0 or -34.5 ps, largest difference -11.9 ps
  PASS abstract nias_prc.lef: 688 pins, 333 supply straps on M8 M9, 589935 routed and block shapes under 14704 obstructions on 7 layers
  HANDOFF READBACK PASS

The release bars ran on the second build's layouts, each in a folder of its
own. ``make release-engine RELEASE_THREADS=4`` (16:07 to 16:52, beside the
build) gave::

  SIGNOFF PASS nias_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make release-eco RELEASE_THREADS=4`` (``signoff run
signoff/eco_held.toml --release``, 18:22 to 20:19, beside further DRC draws)
gave, with the partition's run of the same build under ``build/signoff``::

  PASS  frozen       5 of 5 items passed, 283 s
  PASS  drc          3 of 3 items passed, 6969 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS eco_held: 31 passed; not applicable: antenna, rebuilt, faults

The first build's ``make release-eco`` had not ended before the machine that
ran it was replaced, and its verdict was lost with it.

On the first build the union of t23's own draw and seeds 2 to 4 read 661 of
1,566 windows (42.2% of the die) and 56 of the 62 changed windows; its
further draws were lost with the machine. On the second build, t23's own draw
and seeds 2, 3, 4, 5, 10 and 13 (``signoff run signoff/eco_held.toml --only
drc --seed N``, two to four cores each, 16:56 to 21:16, every draw passing)
read 861 of the 1,566 windows, 55.0% of the top's die, above release 1.2's
52.8%, with no rule beyond a stock block's. Each draw reads 314 windows; the
last three added 71, 65 and 64 new ones. By region: the spine 98.1%, the
channels 100%, the strips in front of the partition pins 100% at partitions 0
to 3 and 75.4% and 69.3% at 4 and 5, the north die pins 85.2%, the margins
60.3%, and each partition's band windows 44.5% to 58.6%
(``r24_drc_windows_excerpt.txt``). The release run's draw on t23 passed as
well.

Of the 62 changed windows the draws read 59. Three stay unread by every draw:
40,23 and 41,22, over partition 4's bands beside the north channel, and 47,12
in the spine. Sign-off cannot be
aimed at a window, and these are among the sparse ones that its draw
disfavours; this part of the DRC bar stays open.

Pictures
--------

.. image:: images/t23_held_change.png

``make eco-image ECO=held`` on run t23: the top with the 43 touched nets'
wiring and the used spares.

.. image:: images/t23_held_change_zoom.png

The same, zoomed on the change's cells and wires.
