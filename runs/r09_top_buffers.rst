Top repair cells by cause
=========================

The top grew from 24,751 cells at synthesis to 52,750 after routing in t6, and a
quarter of the routed cells were hold buffers. Run t7 rebuilt ``nias_prc`` from
synthesis on the partition views of b4 with three changes, each aimed at the cause
of one class of cells. ``make top-buffer-classes`` (``scripts/buffer_classes.tcl``)
counts the ECO layout's cells by the step that placed them and follows each hold and
slew buffer to the ends of its path.

Classes in t6
-------------

Of the 13,740 hold buffers, 10,662 sat on scan shift links between the top's own
registers, 1,154 on port paths (1,043 of them behind ``re_data``), 1,923 between
top registers in functional paths, one on a partition pin and none on a crossing
between clocks. Of the 8,593 slew buffers, 8,275 came from repair on global routes,
spread over every bus of the spine: ``beat_data`` into the partitions 1,249,
``g_bus`` payload 1,051, ``block_data`` 924, the merge outputs 614, scan enable 559.
Only one net broke a slew limit at that point. The log of that step counted 8,765
nets into or over the partitions whose edges the repair sharpened, and 8,275 buffers
on 7,828 nets.

Causes and fixes
----------------

- **Scan order.** The chains were stitched by place after the first global
  placement, before the tree existed. The tree then put neighbours of a chain on
  different leaves, 40 to 50 ps apart at FF, and each such link needed one to three
  hold cells in shift mode. ``flow/top_scan_order.tcl`` now runs after the tree and
  keeps each chain's flops, ports and course across the die, but lets the flops of
  one leaf follow each other. The top's ten chains (9,075 flops) now cross 1,112
  leaf boundaries, and scan hold buffers fell from 10,662 to 1,962. The scan shift
  check passes through all 46 chains of both levels (72,477 flops).
- **Repair beyond the limits.** The layout tool sharpens the edges of every net
  into or over a hardened block against switching neighbours, which no constraint
  and no sign-off check asks for, and the faster edges then cost hold cells. A hook
  turns this off for the tree and routing stages. Repair on global routes now adds
  2 buffers, and sign-off's electrical check passes with the same limits.
- **Scan ports at the core period.** The layout constraints timed ``scan_in`` and
  ``scan_out`` at 1 GHz, which neither sign-off mode does. After the tree the worst
  path ran from ``scan_in[11]`` into a partition at -57 ps. The ports are now
  bounded by the shift period, as scan enable already was, and the tree stage ends
  at +50 ps.

============================  ========  ========
Cells by origin (ECO layout)  t6        t7
============================  ========  ========
synthesis and rebuilt logic   24,518    24,730
setup repair and placement    4,497     4,997
hold                          13,740    4,820
slew                          8,593     888
wire length                   33        44
clock tree                    840       851
port buffers                  529       528
all (as the stage report)     52,750    36,858
SLVT share                    9.0%      4.9%
============================  ========  ========

============================  ========  ========
Hold buffers by class         t6        t7
============================  ========  ========
scan shift links              10,662    1,962
partition pins                1         0
ports                         1,154     658
crossings between clocks      0         0
top registers                 1,923     2,200
============================  ========  ========

============================  ========  ========
Hold buffers by stage         t6        t7
============================  ========  ========
placement                     8         11
clock tree                    4,749     1,424
global routes                 7,364     3,070
detailed routes               1,650     315
ECO                           1,212     0
============================  ========  ========

The stages of t6 inserted 14,983 hold buffers, of which later repair took out or
merged 1,243.

Sign-off timing of the ECO layout (``signoff run --only slack,electrical,clocks``,
out ``build/signoff/topbuf_r1`` for t7) and the flat check (``make flat-check`` with
sign-off's parasitics of both levels; b4 for the partition):

============================  ==========  ==========
Figure                        t6          t7
============================  ==========  ==========
setup func SS                 +39.4 ps    +102.5 ps
setup func TT                 +176.6 ps   +208.3 ps
setup func FF                 +237.5 ps   +259.3 ps
hold func SS                  +28.0 ps    +24.0 ps
hold func FF                  +10.8 ps    +11.0 ps
setup shift SS                +4.121 ns   +3.785 ns
electrical, clocks            pass        pass (13, 16 items)
flat setup func SS            +38 ps      +38 ps
flat hold FF (func, shift)    +6 ps       +1 ps
============================  ==========  ==========

Setup at SS rose because the spine paths into the partitions lost their extra
buffers. The worst path of t6, from ``u_seg_core.out_block[79]`` to the first
partition's ``block_data[79]`` at +39.4 ps, is no longer near the limit, and the
worst of t7 runs inside the descriptor intake (``u_desc_intake.desc[36]`` to
``u_k0.dividend[14]``, +102.5 ps).

The worst flat hold path of t7 runs from ``re_data[119]`` through its input buffer
into ``u_ingress.g_slot[1].data[119]``. Sign-off refers the port delays to a top
register at the mean clock arrival (``u_seg_core.ahead[2][16]``), while the flat
check takes the mean of the flat netlist, the partitions' registers included, so
port paths read worse there. It passes, but with less room than in t6.

Tried and not taken
-------------------

- t7b: no hold margin before detailed routing (0 instead of 10 ps at the tree and
  on global routes). Hold buffers rose to 5,201. Right after the tree stage's repair
  the padded ends sit at 15 to 35 ps against an aim of 10, so the margin is not what
  costs cells. The repair overshoots by up to a delay cell's delay and the later
  wires add more. In t7 every timed hold buffer drives ends with 20 ps of hold
  slack or more after extraction, most of them 35 to 60 ps.
- t7c: hold repair only on extracted wires after detailed routing. Hold buffers fell
  to 4,294, but the routed repair had 976 ends to mend in one incremental pass (3,550
  cells) and the ECO 719 more. It was not signed off.
- t7d: setup repair on global routes limited to the cells of failing paths. Hold
  buffers on global routes stayed at 3,029, and the run was stopped at detailed
  routing.
- The layout tool's own evening of a built tree, tried on global routes in a
  session: the skew of ``clk`` went from 92.5 to 84.4 ps and the hold ends under
  10 ps from 1,461 to 1,503.
- A tree with at most 60 um between its cells (``-distance_between_buffers``): its
  latency rose from 205 to 391 ps to 399 to 581 ps with 1,065 cells, and the tree
  stage's hold buffers rose to 1,560.

Open
----

- About 3,000 of the hold buffers placed on global routes end at
  ``u_desc_queue.g_stream[*].g_slot[*].value``, D and SI. The 259 registers of one
  slot lie spread over the channels from x = 177 to 440 um and y = 0.5 to 232 um,
  behind one clock gate, so the gated subtree has stages of 45 to 60 ps of wire and
  arrives about 70 ps after the descriptor intake registers that feed it at FF (46 ps
  on the tree stage's estimates). Keeping each slot's registers together, or a copy
  of the gate for each region, is the fix that was not tried.
- Port hold buffers (658) pay for the zero hold budget of ``re_data`` and
  ``llr_data`` against port registers clocked later or earlier than the mean.
- The repeater plan for the spine buses and the M6 bands over the partitions were
  not tried. After the change above, the spine's beat and block buses keep 459 slew
  buffers and about 1,500 setup buffers, which the wires need at 1 GHz.
- The trunk's balance against the partition views at FF costs no hold buffers
  (none on partition pins in t7). The clock tree report's hold skew of -225 ps
  between a partition's clock pin and a top register counts the pin without the
  partition's own insertion delay.
- Sign-off ran only slack, electrical and clocks on t7. DRC, LVS, IR, routing and
  the other checks were not run. Of the project's own checks, scan shift, flat
  timing and the boundary check (41 items) pass; the IR shares were not run.
