Spine recovery, integrated
==========================

The spine grid (run record "Spine grid"), the clock gate copies and the scan
order by the clock tree (run record "Top repair cells by cause") were joined on
release 1.1's synthesis and partition (b8) and built from the floorplan in
runs t18a to t18. The placement work (run record "Wide-bus stages and long
legs") gained nothing at sign-off and adds nothing to the flow. Each run is
judged by sign-off's slack and electrical checks on its ECO layout
(``--only slack,electrical``), and by ``make top-buffer-classes``.

Port buffers
------------

On the grid alone (t17) sign-off's electrical check failed, because the
repair on global routes had taken the buffers of ``desc_data[31]`` and
``desc_data[6]`` out and left the ports on logic. t18a kept every net
between a port and its own buffer as built, and the check passed, but the
hold repair could then delay a port only after its buffer, on each branch:
1,278 port hold cells. t18c keeps the buffer instances instead, from the
scan order on, since the scan order still moves the scan outputs'
buffers (the first try, before the scan order, stopped there with
ODB-0369). That leaves 787 port hold cells.

ECO margin
----------

t18a met setup at SS by +46.7 ps in sign-off, limited by the descriptor
inputs into ``u_desc_intake.desc``: the input budget of 550 ps, a port
buffer and three repeaters down the west channel, and a capture register
clocked 54 ps ahead of the top's mean::

  0.5500    0.9881 ^ input external delay
  0.0479    1.0609 ^ load_slew6413/Y (BUFx2_ASAP7_75t_SL)
  ...
  0.0756    1.2766 ^ remap14594/Y (AO22x1_ASAP7_75t_SL)
                    1.3838 ^ u_desc_intake.desc[50]$_DFFE_PP_/CLK
                    0.0467   slack (MET)

The ECO repaired setup to 5 ps. At 60 ps it resized one cell on t18a's
layout and sign-off gave +58.3 ps (t18b), so the ECO now repairs to 60 ps.

Placement repair
----------------

The clock tree and routing stages turn off the layout tool's buffering of
nets into the partitions against their neighbours' switching, which no
constraint or sign-off check asks for; the placement stage did not. On
estimates that lead every wire round the closed abstract, that repair placed
most of the slew cells (1,655 of t16's 2,293). Its design repair inserted
2,783 buffers on 1,620 nets in t18c's placement, and 2,190 on 1,685 nets
once it was turned off at placement too (t18).

Results
-------

=============================  ==========  ==========  ==========  ==========
Figure                         t16         t18a        t18c        t18
=============================  ==========  ==========  ==========  ==========
Grid, gate copies, scan order  no          yes         yes         yes
Port buffers kept              no          nets        buffers     buffers
ECO setup margin (ps)          5           5           60          60
Placement repair for limits    no          no          no          yes
Cells, synthesis               24,252      24,606      24,442      24,323
Cells, setup repair            5,645       5,555       5,743       5,627
Cells, hold repair             3,302       2,031       1,463       930
  scan                         1,615       69          73          83
  port                         963         1,278       787         628
  partition                    45          168         140         111
  internal                     679         516         463         108
Cells, slew repair             2,293       2,285       2,332       1,465
Cells, long wires              47          42          43          0
Cells, clock tree              982         1,004       1,004       865
Cells, port buffers            577         576         576         594
Cells, all                     37,098      36,099      35,603      33,804
Global route, before and       125, 467    49, 42      115, 37     13, 14
after its repair
Flow setup on global routes    -190.8      -15.1       -51.8       +5.7
(ps)
Setup func SS, sign-off (ps)   +14.0       +46.7       +66.2       +62.4
Hold func FF, sign-off (ps)    +7.6        +10.1       +10.3       +9.7
Electrical, sign-off           pass        pass        pass        pass
Wire after the ECO (mm)        792.6       768.2       768.7       730.9
Layer plan check, shapes       0           --          0           0
=============================  ==========  ==========  ==========  ==========

The hold cells are counted with the class script of run record "Top repair
cells by cause", which follows a hold buffer behind a gate to the gate's fanin; t16's
figure by the old count is 881 port and 806 internal.

t18d rebuilt t18c from the committed files in a fresh folder, from the
floorplan on, and its ECO layout's DEF has t18c's checksum. Sign-off's
equivalence, RTL, structure and crossings checks passed on t18c with the
114 gate copies (``--only equiv,rtl,gatesim,structure,crossings,clocks``).

t18 is the flow of release 1.2. Its global route still overflows by 13
before and 14 after the repair, against 9 and 6 on the grid alone (t17) and
3 after repair with two feed rows (t17a), which does not keep the spine's
drop. The overflow moves by tens with any change of the placement, and
detailed routing clears it in every run.

Not run on t18a to t18: the whole sign-off, DRC and IR. The release build
runs them (run record "Release 1.2").
