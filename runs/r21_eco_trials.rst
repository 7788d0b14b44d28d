ECO trials on the release 1.3 layouts
=====================================

The metal-only ECO stage (``make eco``) ran one trial at each level on the
release 1.3 layouts: the partition b12 (the release candidate's
``build/engine/6_final``) and the top t22 (``build/top/eco/6_final``). Run x1
is the partition trial, and x2 and x3 are top trials. Each has its own
sign-off configuration (``signoff/eco_engine_trial.toml``,
``signoff/eco_top_trial.toml``, ``signoff/eco_top_trial_reset.toml``) and was
signed off in full in its own folder at four threads. The trials keep
function: a spare flop takes a clone of a design register (its D, one of its
loads and, for a gated register, its gate's enable), and two spare gates
rebuild a gate of the design. They are not released.

Scan order of a used spare flop
-------------------------------

The first round of trials showed that sign-off's equivalence check leaves a
used spare flop's scan predecessor undecided when that predecessor is an
unused spare flop, directly or through buffers. At the top most spare flops
have one, since the spares end every chain one after another. The stage now
moves each spare flop that an edit list uses to the head of its chain's spare
tail. Its old predecessor then feeds its old successor, the last design flop
feeds the used flop, and the used flop feeds the tail's old first spare. Only
scan nets change, and the change gets its own chain file,
``build/eco/NAME/scan_chains.txt``, beside its netlist and GDS.

The last design flop's output can also feed logic, as it does at x2's chain
(``net10224`` also drives ``_41242_``). Without a buffer
the new scan wire to the used flop hung on that net, and the stage's timing
failed a path through it by 80.6 ps at SS. Each new scan wire therefore starts
at a free spare buffer of the group beside its source (``spare_g25_buf0`` and
``spare_g13_buf0`` in x2). A buffer is a change that equivalence accepts, and
no other cell is used.

The shift check cannot see two flops swapped within a chain, since a pattern
shifts out the same. ``make eco-scan-check`` therefore first traces each
listed flop's scan input back through buffers and inverters to the flop listed
before it. On x2's netlist it passes with the change's chain file and fails
with the released one::

  SCAN ORDER PASS: 9191 flops, 0 out of order
  FAIL spare_g25_ff1: scan input from spare_g13_ff0, listed after u_desc_intake.step_decide$_SDFF_PP0_
  SCAN ORDER FAIL: 9191 flops, 3 out of order

Partition trial (x1)
--------------------

The edit list is the first round's, on the same layout (b12's DEF has the
checksum of the layout that round used). ``make eco-pick`` picks
``spare_g11_ff0`` again for the clone of ``u_slice.g_entry[0].value[116]``
(32.3 um of wire, 2.9 ps early at FF). It is the first spare of its chain's
tail, so the stage left the chain as it was. A spare NOR and inverter of group
7 rebuild the OR ``_47257_``. The stage took 32 s for its round and 1 min 52 s
with the GDS and the three timing views; no hold repair was needed. Sign-off
took 24 min 25 s::

  PASS  equiv        6 of 6 items passed, 361 s
  PASS  frozen       5 of 5 items passed
  SIGNOFF PASS eco_engine_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change in the base layers, pins or outline and none
on M1 beyond the seven nets whose V1 pin vias moved. It counts 12 nets
rerouted (11 touched, one removed), and no cell added, removed, resized or
moved. The splice compared 51,232 nets outside the edit list and found none
rerouted; no clock net was touched. Layers changed: M2 to M6 and V1 to V5.

The table compares the release build's partition sign-off on the same layout
(its DEF and GDS have the checksums of b12's) with x1's.

==================================  =============  =============
Figure                              b12            x1
==================================  =============  =============
Setup at SS, func                   +54.87 ps      +54.87 ps
Setup at FF, func                   +235.98 ps     +235.64 ps
Hold at FF                          +10.26 ps      +10.26 ps
Hold at SS                          +25.75 ps      +25.75 ps
Clock mean at SS                    170.46 ps      170.47 ps
Clock mean at FF                    99.94 ps       99.94 ps
Port skew, clk, func, SS            8.23 ps        8.22 ps
Port skew, clk, shift, SS           10.69 ps       10.68 ps
Wire length                         276,336 um     276,418 um
Power                               54.716 mW      54.716 mW
Timed endpoints                     43,348         43,354
==================================  =============  =============

The stage's own timing of the touched paths agrees: setup at SS in func mode
is +50.0 ps before and after and hold at FF +10.7 ps, with the rebuilt OR's
path at +132.0 ps of setup at SS and the clone's load at +34.8 ps of hold at
FF.

The own scan checks pass on x1's netlist with its chain file::

  SCAN ORDER PASS: 10597 flops, 0 out of order
  SCAN SHIFT PASS: 6 chains, 10597 flops

At the top, x1's views change nothing that sign-off's timing sees. Its slack
check of the released top with x1's views gives the same setup and hold as
with the released views, +82.3 ps at SS and +10.5 ps at FF, and shift setup
at SS moved by 0.01 ps. The flat timing check of the released top (its
sign-off extraction) with x1's netlist and extraction passes, at +55 ps of
setup at SS and +10 ps of hold at FF, as with the released partition.

Sign-off's DRC ran on 47 of the partition's 234 windows. Of the 12 boxes of
the touched and removed nets, the draw read two whole and eight in part (2 to
45% of the box); the removed net ``_12661_`` and ``spare_g11_lo`` lie in no
window read (``scripts/eco_drc_cover.py``). No further draw was run.

Top trial (x2)
--------------

The top's release layout has its spare groups where the first round's had
other groups, so the spares were picked again. The register and the AND are
the first round's, in the spine's densest routing. The pick had two wrong
turns, each seen in the stage's timing at SS:

=========================  ===========  ============  ===============  ==============
Clone on                   Enable wire  D+load wire   Enable at SS     Design at SS
=========================  ===========  ============  ===============  ==============
``spare_g11_ff0``          159 um       100 um        -252.3 ps        -252.3 ps
``spare_g12_ff0``          99 um        100 um        -58.9 ps         -58.9 ps
``spare_g13_ff0``          39 um        176 um        +86.9 ps         +81.2 ps
=========================  ===========  ============  ===============  ==============

Setup at SS of the enable net's worst path and of the whole design, in func
mode, from the stage's timing (+233.9 ps and +80.6 ps before the change).

The register's gate is the region's copy, 77 um east of the register, and its
enable comes from a buffer beside it with 234 ps to spare at SS. The clone's
gate hangs on that net, so the enable's wire, which the pick did not count,
decides. The pick now adds it to each candidate's wire delay, but its model
still ranks group 12 first. ``spare_g13_ff0`` was taken for the shortest
enable wire of the first three, and it left the enable net +86.9 ps at SS.
Its clock arrives 13.9 ps early at FF, outside the pick's 5 ps window, which
the clone's hold (+131.5 ps at FF on the D net, +64.5 ps on the load) covers.
The AND is rebuilt by ``spare_g12_nand0`` and ``spare_g12_inv1``: with inv0
beside the NAND the router left a short between the two new nets.

``spare_g13_ff0`` followed ``spare_g40_ff0`` in its chain's tail; the stage
moved it ahead of ``spare_g25_ff1``, behind
``u_desc_intake.step_decide$_SDFF_PP0_``. The stage took 49 s for its round
and 1 min 26 s with the GDS; no hold repair was needed. It touched 16 nets
and removed one, compared 35,573 nets outside the list and found none
rerouted, and touched no clock net. Layers changed: M2 to M7 and V1 to V6; no
M1 shape changed.

The own scan checks pass on x2's netlist with its chain file and the
released partition::

  SCAN ORDER PASS: 9191 flops, 0 out of order
  SCAN SHIFT PASS: 46 chains, 72773 flops

Sign-off of x2 (started at 02:11, four threads)::

  PASS  frozen       5 of 5 items passed
  FAIL  rtl          6 of 7 items passed, 981 s
          fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: u_seg_core.out_block[153] in cycle 892
  PASS  equiv        6 of 6 items passed, 1147 s

The run was stopped after its gatesim check (1,769 s), with drc, mutants,
goals and record still running, to free the machine for x3; 24 checks had
passed and rtl had failed, so its verdict would have been SIGNOFF FAIL. Its
clocks check passed, but its figures come only with the run's report, so
x2's clock means and port skew are not in this record.

Equivalence proves every register of x2 against the synthesized netlist, the
clone and its new scan neighbours among them, so the scan order fix holds at
the top, where the first round's top trial had left a spare undecided. The
rtl check, which compares with the RTL and falls back on random runs for 46
points that its proof leaves open, found one difference:
``u_seg_core.out_block[153]``, which the clone's load ``_32507_`` feeds,
differed in cycle 892 of one run. The clone and its register each have one
gate, the two gates share the enable net ``net10425``, and both test enables
are on scan enable; equivalence proves the clone's next state equal to the
register's. A likely cause, not confirmed in this session, is the clone's
start state in the random runs, which start from matching register states:
the clone has no register of its own in the RTL, and until the descriptor
slot is first written it can hold another value than its register. x1's
clone, also of a slot register, was not caught in its runs. A clone of a
register that is written in reset, or a start state for clones, would
settle it; x2 stays failed.

Top trial with a reset register (x3)
------------------------------------

x3 repeats the top trial with a register that resets through its D logic,
so that the clone and its register hold the same state from the first reset
on. No such register stands behind a clock gate at the top. The 4,522 gated
registers of t22's netlist are all plain flops without reset, and the 1,216
whose names carry ``$_SDFF`` or ``$_SDFFE`` hang on the clock tree directly.
The clone's gate therefore takes no design enable. Its enable is tied high
on its group's tie-high cell (the new net ``spare_g12_hi``), and the clone is
clocked on every edge, as its register is.

The register is ``u_cfg_core.u_banks.use_count[0]$_SDFFE_PP0P_``, a bank
use counter bit 27 um from x2's slot register in the spine's densest routing
and some 61 um east of where ``clk`` comes down the west channel. The pick
(``make eco-pick ARRIVAL_GAP=15``, as for x2) ranks ``spare_g12_ff0`` first,
at 4.2 um of D and load wire (5.5 ps at SS) and 7.7 ps early at FF. With the
default 5 ps window it would take ``spare_g11_ff0`` at 117.8 um. The clone
takes the register's D (``_22539_``) and one of its eight loads,
``_38236_/B``. x2's AND is rebuilt as before by ``spare_g12_nand0`` and
``spare_g12_inv1``, in the same group.

The stage took 46 s for its round and 1 min 27 s with the GDS; no hold
repair was needed. It touched 15 nets and removed one, compared 35,575 nets
outside the list and found none rerouted, and touched no clock net. Layers
changed: M2 to M7 and V1 to V6; no M1 shape changed. Of the touched paths the
closest are the register's D at +35.3 ps of hold at FF (+53.0 before) and
the clone's load at +35.3 ps. ``spare_g12_ff0`` moved ahead of
``spare_g25_ff1``, behind ``u_desc_intake.step_decide$_SDFF_PP0_``, through
``spare_g25_buf0`` and ``spare_g12_buf0``.

The own scan checks pass on x3's netlist with its chain file, and the order
check fails on three flops with the released one::

  SCAN ORDER PASS: 9191 flops, 0 out of order
  SCAN SHIFT PASS: 46 chains, 72773 flops
  SCAN ORDER FAIL: 9191 flops, 3 out of order

Sign-off of x3 (started at 03:07, four threads)::

  PASS  frozen       5 of 5 items passed, 144 s
  PASS  rtl          7 of 7 items passed, 1156 s
  PASS  equiv        6 of 6 items passed, 1326 s
  PASS  gatesim      24 of 24 items passed, 1546 s
  PASS  mutants      2 of 2 items passed, 2841 s

The run had not ended when this record was written (48 minutes after its
start, with drc, goals and record still running). All 27 checks that had
reported passed, so its verdict is not yet known. Its port skew figures come
only with the run's report and are not in this record.

The rtl check passes where x2's failed, with 46 of 30,156 compare points
resting on 20,000 random cycles, as in x2's run. This agrees with the start
state of x2's clone as the cause of its difference, without proving it,
since x3 also clones another register with another load.

The stage's timing of x2 and x3, before and after, with the release build's
top sign-off on the same layout (its DEF and GDS have the checksums of
t22's) for the clock figures before the change:

==================================  =============  =============  =============
Figure                              t22            x2             x3
==================================  =============  =============  =============
Verdict                             released       rtl failed     PASS (2nd run)
Frozen check                        --             5 of 5         5 of 5
Nets touched and removed            --             16 and 1       15 and 1
Rerouted outside the edit list      --             0              0
Layers changed                      --             M2-M7, V1-V6   M2-M7, V1-V6
Stage time, round and whole         --             49 s, 1:26     46 s, 1:27
Sign-off time                       --             stopped        over 48 min
Setup at SS, func (stage)           +80.6 ps       +81.2 ps       +80.6 ps
Setup at FF, func (stage)           +238.7 ps      +238.7 ps      +238.7 ps
Hold at FF (stage)                  +11.0 ps       +11.0 ps       +11.0 ps
Hold at SS (stage)                  +27.6 ps       +27.6 ps       +27.6 ps
Setup at SS, func (sign-off)        +82.28 ps      not written    +82.30 ps
Setup at FF, func (sign-off)        +242.05 ps     not written    +242.05 ps
Hold at FF (sign-off)               +10.55 ps      not written    +10.55 ps
Hold at SS (sign-off)               +27.48 ps      not written    +27.48 ps
Clock mean at SS, clk (sign-off)    397.09 ps      not written    397.09 ps
Clock mean at FF, clk (sign-off)    244.90 ps      not written    244.90 ps
Port skew, clk, func, SS            11.98 ps       not written    not written
Port skew, clk, shift, SS           15.72 ps       not written    not written
==================================  =============  =============  =============

The sign-off rows of t22 and x3 are the worst slacks of the slack check's
func timing, and the clock means are the mean arrivals of its 8,490 and 8,492
``clk`` sinks; t22's come from the release build's top sign-off. The two
more sinks of x3 are ``spare_g12_ff0`` and ``spare_g12_ff1``, whose gate the
change turns on.

x3's whole run ended SIGNOFF FAIL on three checks, none of them its
function::

  FAIL  levels       0 of 1 items passed
          fail nias_engine: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  goals        7 of 8 items passed
          fail cells_added: 1 (at most 0)
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for eco_top_trial_reset: run once with --record, and commit it

The trial's build folder held no sign-off run of the partition, which the
top's levels check reads; the record check wants a first run with
``--record``. The frozen check's base layers showed the same cells in the
same places (0 changes), yet it counted one cell added: the group's tie-high
cell, whose output was open in the release and which the edit list had used
to hold the clone's gate on, joins the netlist only once it drives a net.
The edit list now holds the gate on with the group's spare inverter of its
tie-low, and x3 was run again in full with the partition's release run in
the trial's build folder and ``--record`` (``build/signoff/eco_top_trial_reset``,
six threads, started at 04:18), which signed off in 49 minutes::

  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS eco_top_trial_reset: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen check counts no cell added, removed, resized or moved and 16 nets
rerouted; setup at SS is +82.30 ps, hold at FF +10.55 ps, the clock mean at SS
397.09 ps and the ``clk`` port skew 15.70 ps (t22: +82.28, +10.55, 397.09 and
15.72 ps in the release build's run).

What failed or was not run
--------------------------

* The boundary and layer plan checks were not run on any trial.
* No further DRC draws were run over the touched windows, and x2's own draw
  was not compared with its touched nets, since its run was stopped.
* x2 fails sign-off's rtl check, and the cause given above is not confirmed.
* x2's sign-off run was stopped after its gatesim check, at 1,769 s, so its
  log has no verdict line, and its figures after the change (clock means,
  port skew, wire length, power) are missing.
* While x1's sign-off ran, ``make eco-scan-check`` rebuilt x1's DEF, netlist
  and database, since the stage's scripts had changed. The rebuilt DEF is
  byte for byte the first round's DEF of the same edit list, and the GDS that
  sign-off read was not rebuilt.
* The pick's wire model does not tell what a shared enable net can carry;
  the top trial's spare was chosen by hand among its first three.
* x3's clone has no design clock gate, since no register that resets through
  its D logic has one at the top. Its gate is tied on, so x3 does not try a
  shared enable net, as x2 did.
* x3's sign-off had not ended at the time of this record, so its verdict,
  its port skew and the goals check of its frozen figures are missing.
* x3's pick used the 15 ps arrival window of x2. The default 5 ps window
  would have put 118 um of wire on the clone.
