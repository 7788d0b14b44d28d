# Nias-PRC

Nias-PRC is the PUSCH repetition type B segmenter-combiner of a 5G base-station
baseband. It takes each user's resource elements, splits the nominal repetitions into
actual ones at slot boundaries and invalid symbols (TS 38.214, section 6.1.2.1),
estimates the channel from each actual repetition's DMRS symbol, equalizes, demaps,
descrambles and de-interleaves, and combines every repetition into the circular buffer
of the code block, which it hands to the LDPC decoder 16 LLRs a cycle. A spine of
shared logic (descriptor intake, segmenter, ingress bus, LLR merge, APB registers) sits
between two rows of `nias_engine` partitions, each with six 256x64 SRAM macros. The
target is ASAP7 with the yield-approved cell list at 1.0 GHz.

![nias_prc after routing: six partitions in two rows, the spine between them, the north pins over the two middle channels (run t22)](runs/images/t22_top_final.png)

Release 1.4 is commit e2cedbc. It adds ERROR_FLAGS bit 5, `held`, set whenever the LDPC
decoder holds an LLR beat back, as a metal-only change of release 1.3's top built from
its spare cells (`eco/held`, the specification's section "Held flag", the interface
document's register table). Every cell, fill cell, pin, the outline and M1 of release
1.3's top stay, and the partition keeps release 1.3's layout and views; `rtl/`, `tb/`
and `tests/cases/` stay release 1.3's, and the change patches copies of them. From a
clean checkout, `make signoff` rebuilt both levels of release 1.3, applied the change
and gave **SIGNOFF PASS** for `nias_engine` (run b12), the base top (t22) and the
changed top (run t23, 30 checks), and every own check passed on the changed top;
`make handoff` built the top's views from t23 and read them back, and `signoff run
--release` passed on the partition (29 checks) and on the changed top (31 checks)
(runs/r24_release_1_4.rst). `make ci` also runs the change's bench, with the directed
case `held`, and its three mutants, each of which must fail it.

Since release 1.3:

- ERROR_FLAGS bit 5, `held`: sticky, write 1 to clear, cleared by a core reset and not
  by an APB reset, set from the second rising `clk` edge of a held beat on; 0x114 stays
  unmapped.
- The change uses 22 of the top's 876 spare cells in nine groups, two of them flops,
  and routes 43 nets again, 18 of them new, on M2 to M7 and V1 to V6; no cell is added,
  removed, resized or moved, and no clock net or net outside the edit list changes.
- `make eco` takes a change of function: it patches copies of the RTL and testbench,
  synthesizes the patched RTL for the equivalence check, moves each used spare flop to
  the head of its chain's spare tail, and repairs hold with spare delay cells at a
  12 ps margin. New commands: `make eco-bench`, `make eco-bench-fails`,
  `make eco-mutants`, `make eco-checks`, `make drc-xor-fails`.
- The hand-off's top views (GDS, netlist, parasitics, models, abstract, constraints,
  chain file, spare map with the used spares marked) come from t23.

| Release 1.4 target (the specification's section "Held flag") | Limit | t23 | t22 |
|---|---|---|---|
| Sign-off of the changed top | SIGNOFF PASS, full and release | SIGNOFF PASS (30 checks); release: SIGNOFF PASS (31 checks) | PASS (29 checks) |
| Cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; the edit list's 43 | 0, 0, 0, 0; 43, no clock net, none outside the list | -- |
| Top setup at SS | >= +80 ps | +81.86 ps | +82.28 ps |
| Flat setup at SS | >= +53 ps | +55 ps | +55 ps |
| Top hold at FF, func and shift | >= +10 ps | +10.55 ps, +10.55 ps | +10.55 ps |
| Flat hold at FF | >= +9 ps | +10 ps | +10 ps |
| IR drop at the top (VDD, VSS); the chip keeps | within 2.0%; >= 0.95%, >= 0.84% | 1.476%, 1.562%; 1.082%, 0.995% | 1.476%, 1.562% |
| Coverage lines / branches | >= t22's | 99.12% / 98.71% | 99.12% / 98.70% |
| Mutants (drawn; the change's own) | 26 of 30, 14 of 20; 3 of 3 | 28 of 30, 20 of 20; 3 of 3 | 28 of 30, 20 of 20 |
| SLVT, withdrawn cells | as t22 | 6.9%, none | 6.9%, none |
| DRC on the changed GDS | every changed window read; union >= 52.8% of the die | 7 draws, all pass: 55.0% of the die (861 of 1,566 windows); 59 of the 62 changed windows read, 3 unread | -- |

Release 1.3 is commit 8f09624. From a clean checkout of it, `make signoff` rebuilt
both levels to GDS in 65 minutes and gave **SIGNOFF PASS** at both, `nias_engine` in
run b12 (28 checks) and `nias_prc` in run t22 (29 checks), and every own check
passed. `make handoff` built the hand-off views from those layouts and read them
back, and `signoff run --release` passed at each level (runs/r22_release_1_3.rst).
The table gives the targets against the figures of that build.

Release 1.2 is commit b4de38d (runs b9 and t19, runs/r19_release_1_2.rst), release
1.1 commit 04212b9 (runs b8 and t16, runs/r14_release_1_1.rst), and release 1.0
commit 6386f98 (runs b7 and t11, runs/r12_closing_release.rst). Release 1.3 puts
spare cells into both levels for later metal-only changes. Since release 1.2:

- Both levels carry spare cell groups: two scan flops behind a clock gate of their
  own, inverters, a buffer, NAND2, NOR2, AO22, OA22, a hold delay cell and tie
  cells, on a 30 um checkerboard wherever the design has cells, 15 groups in each
  partition and 54 at the top, 4 of them with `pclk` flops. They are placed after
  global placement, fixed, kept from every repair, and unused; each level's spare
  map is written at every stage and must not change (runs/r20_spare_cells.rst). The
  specification's section "Spare cells" derives the group, the reach and the power.
- Each partition has four spare inputs and four spare outputs on its spine edge, tied
  low on the driving side and met by a spare buffer at both levels; this is the
  release's only RTL change (commit 803682a), and it changes no function.
- `make eco ECO=NAME` applies a metal-only change, written as an edit list, to a
  level's released routed layout: it routes only the touched nets, holds every other
  net's wiring, writes the GDS, netlist and views, and has its own sign-off
  configuration with a frozen check. One trial at each level is recorded and was
  not released (runs/r21_eco_trials.rst).
- The partition's setup repair at the clock tree aims at 0 ps and its ECO at 50 ps,
  so a re-placement keeps the partition above +40 ps. The top's ECO clears any
  violation that routing leaves by padding the cells around it and routing their
  nets again.
- New commands: `make spare-plan` (the spare group, reach, power and totals per
  level), `make spares` (each level's spare maps and counts), `make eco`,
  `make eco-signoff`, `make eco-pick` and the failure checks of each.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | `nias_engine`: SIGNOFF PASS (28 checks), release PASS (29 checks); `nias_prc`: SIGNOFF PASS (29 checks), release PASS (30 checks) | b12, t22 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | partition setup slack +54.9 ps; top +82.3 ps (timed with the partition's views); flat across the hierarchy +55 ps | b12, t22 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | partition +10.3 ps at FF; top +10.5 ps at FF, +27.5 ps at SS, the same in shift mode; flat +10 ps at FF | b12, t22 |
| Throughput: one RE per cycle per engine, no bubbles at 2,048 REs or more | 0 stall cycles, >= 8,192 beats | test=workload, all six streams: 0 stall cycles, 8,550 beats; streams 0 to 2, 4 and 5 at 1.000 RE per cycle and stream 3 at 0.979, since its 15 PRBs leave 4 REs in the last beat of each symbol, with no stream held back (the testbench's MEASURE lines of release 1.1's runs, which sign-off does not record; the function and bench are unchanged). test=smallblocks: streams 0 to 4 at 0.997 to 0.998 RE per cycle (sign-off's record), stream 5, the small-block stream, at 0.41 as designed | b12, t22 (test=workload, test=smallblocks) |
| Engines | 6 to 8 | 6, the count nearest the planned size | r01 |
| Size | 206,000 placed cells planned | 6 x 48,353 + 34,607 = 324,725 placed cells, of which 6 x 234 + 876 = 2,280 are spare cells; 322,445 without them; the plan is corrected to the measured size, nothing added or cut | b12, t22 |
| Partition outline | 1.5:1 at 53% | 174.96 x 116.64 um core (1.5:1), die 21,685.7 um2 (goal 21,800); 53% at the floorplan, 55.9% after routing, 56.0% with the spare cells | b12 |
| Top channels | <= 12 um | spine 12.000 um, gaps 11.664 um, margins 6 um; die 152,614 um2 (goal 153,400) | t22 |
| Layers | partition M1-M6, one M6 track in three reserved; top to M7; M8, M9 power | partition: 23 bands of 28 of every 84 M6 tracks, none used by the partition; top signals on M2 to M7, inside a partition only on M7 and in the bands; layer plan check 0 shapes off the plan | b12, t22 |
| Static IR drop | 3%: 1.0% partition, 2.0% top | partition 0.442% (VDD), 0.443% (VSS); top 1.476% (VDD), 1.562% (VSS), each partition at its own 54.7 mW; 1.918% and 2.005% in all; estimates on the SRAM's stated 3 mW | b12, t22 |
| Cells | no withdrawn cell, SLVT <= 32% | none withdrawn at any stage; SLVT 2.4% (partition), 6.9% (top) at the final layouts | stage report |
| Testbench | coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | coverage 99.12% / 98.70% (top), 98.95% / 98.19% (partition); mutants 28 of 30 and 20 of 20 at both levels | t22, b12 |
| Routing and decks | no marker; LVS clean | both levels: 0 routing violations in sign-off and in the router's own final reports, DRC with no rule beyond a stock block's on the windows read, LVS pass | b12, t22 |

The own checks (`make checks`, run by `make signoff` on the layouts of b12 and t22
with sign-off's parasitics) pass: a scan shift through every chain of both levels
(46 chains, 72,773 flops at the top, spare flops included), with scan enable settled
a shift period before each clock edge; flat timing across the hierarchy in both
modes; the partition boundary (each partition's clock insertion within 33.8 ps of
the top's mean at SS, against a limit of 50 ps, its utilization, port registers,
channels, M6 bands and a clear strip in front of every partition pin); the layer
plan; and the IR shares.

The RTL was frozen at commit 7dd83ce and changed after it for one review: the APB
slave reads `penable` (commit 32b7359), and the LLR arbiter carries an assertion of
its arbitration rule (commit 7cb5bf1). Releases 1.1 and 1.2 changed no RTL;
release 1.3 adds the partitions' spare ports (commit 803682a). No release changed
the testbench or a sign-off constraint; release 1.2 moved the layout's own
input-hold reference from 15 to 10 ps before the top's mean, and release 1.3 gives
the spare ports the port budgets of the partition's other ports. A later RTL change
needs a reason from a report, a review or a failing test.

## Closed and open

Closed for release 1.4: the status bit `held` is built from the top's spare cells on
release 1.3's base layers, proved against the patched RTL by sign-off's equivalence
check, and signed off with no cell added, removed, resized or moved and no net
rerouted outside its edit list. Setup, hold, IR drop, coverage and mutants stay within
the change's bars against t22 (table above), every new path's slack is listed in the
specification's section "Held flag", and the own checks pass on the changed top.

Open for release 1.4, with their figures:

- DRC: seven sign-off draws on the changed GDS read 55.0% of the top's die (bar 52.8%)
  with no rule beyond a stock block's, and 59 of the 62 windows that the change
  touched; three changed windows (40,23 and 41,22 over partition 4's bands, 47,12 in the
  spine) were read by no draw, since a draw cannot be aimed. Release 1.3's draws of the
  unchanged windows were lost with the machine that made them.
- The items that release 1.3 left open below stand unchanged, since the base layers
  stay; the input-hold reference of 15 ps derived again on t22 waits for the next
  re-layout (runs/r23_hold_cells_and_reference.rst). The change's own weaknesses (its
  wires' coupling onto the slot registers' clock trunk, the twelve-run bench limit,
  the reference model without bit 5) are in the specification's "Known weaknesses".

Closed for release 1.3: both levels carry spares and spare ports and are signed off
again from one clean build with nothing given away. The top's setup slack at SS is
+82.3 ps (aim +50 ps) and +55 ps flat (aim +40 ps), the partition's +54.9 ps (aim
+40 ps); hold is positive at FF in both modes at both levels and flat. The top's
repair cells are 8,056 against release 1.2's 8,022 and a cap of 8,423; SLVT stays
under 7%; the chip keeps 1.082% (VDD) and 0.995% (VSS) of the supply, above the
0.95% and 0.84% that it must keep. Each level's spare map is the same at
every stage after placement. signoff/pending was empty at the release.

Open, and written down with their figures:

- The global route still overflows, 23 after its first routes and 21 after its
  repair on t22, against 14 on t19 and the aim of none. It moves by tens with the
  placement, and detailed routing clears it in every run.
- Sign-off's DRC reads a fifth of the windows in each draw, favouring the dense ones.
  Both GDS changed, so the union of windows started again. In the partition thirteen
  draws read 67.5% of its die (release 1.2: 64.1%); at the top five draws read 746
  of 1,566 windows, 47.6% of its die, short of release 1.2's 52.8% (95.6% of the
  spine, 99.4% of the channels), with no rule beyond a stock block's
  (runs/r22_release_1_3.rst). The rest of each die is unchecked by DRC.
- The ECO trials (runs/r21_eco_trials.rst): the partition's signs off; the top's first
  (x2, a clone of a slot register without reset) failed sign-off's rtl check in its
  random runs, most likely from the clone's start state; the third (x3, a clone of a
  register that resets through its D logic) signs off (SIGNOFF PASS, 30 checks, no cell
  added, removed, resized or moved, no net rerouted outside its edit list).
- The spare clock gates' enable is held low by scan enable rather than by a tie cell,
  which the timer would take as shutting the gate in every mode; the partition's
  utilization is 56.0% with its spares, at the floorplan check's bound; and a spare
  flop that an ECO uses must first be moved to the head of its chain's spare tail for
  equivalence. These and the other known weaknesses (the surviving mutants of the
  spare ports' ties among them) are listed in the specification's "Known weaknesses"
  section and in the integration notes.


## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `nias_prc` (top) and `nias_engine` (partition) |
| `tb/` | the self-checking top-level testbench; `tb/models/` the SRAM macro and clock-gate simulation models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (do not edit; `python3 model/gen_cases.py --check`) |
| `constraints/` | SDC by mode (func, shift) and by clock and interface, both levels |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and finishing scripts |
| `scripts/` | yield-approved library builder, stage report, floorplan and own sign-off checks, CI script |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the installed synthesis, layout, simulation and equivalence tools
(versions and the step each runs are in `tools/README.rst`), OpenROAD and KLayout for
pictures and the GDS merge, Verilator, the ASAP7 kit under `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off: only `SIGNOFF PASS`
signs a level off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, sign-off of the top's sources (lock, design, bench, coverage, mutants), the partition through placement with its floorplan check, stage report and equivalence proof, and early sign-off of both levels |
| `make model-check` | the model's unit checks and regeneration of the cases |
| `make sim4` | a short four-state simulation in which no control output is unknown after reset |
| `make synth`, `make engine-place`, `make engine-backend`, `make top` | synthesis, partition placement, partition back end to GDS and views, top through placement |
| `make top-eco` | the top from placement through clock tree, routing, fill and its ECO to GDS |
| `make checks`, `make checks-fails` | the own checks (scan shift through every chain, flat timing, boundary, layer plan, IR shares) and each one on a damaged input |
| `make signoff` | every level from the sources to GDS, the whole sign-off of the partition and then the top, and the own checks; fails unless both levels give SIGNOFF PASS and every own check passes, and renews runs/signoff.csv |
| `make release` | the release bars at each level, on the layouts of the last `make signoff`; `make release-engine` and `make release-top` run one level each |
| `make layer-check`, `make top-demand`, `make top-units`, `make top-buffer-classes`, `make top-power-classes`, `make top-congestion-image` | the layer plan check alone; the spine's demand and supply tables of the placed top; each top unit's area by region; the top's cells by the step that placed them, and their power at TT; the global router's overflow over the die |
| `make power-corners`, `make clock-insertion` | each level's power at SS, TT and FF, and each clock's insertion at every corner, from the last `make signoff` |
| `make spare-plan`, `make spares`, `make spare-map-fails`, `make top-spare-map-fails` | the spare group, its reach and power and each level's totals from the Liberty tables and the spare maps; each level's spare map and spare counts at every stage after placement, compared with the placement's; the map and the stage report on a damaged layout, and the map on a `pclk` spare in a `clk` chain, which they must fail |
| `make eco ECO=NAME`, `make eco-signoff ECO=NAME` | a metal-only change: the edit list `eco/NAME/edits.txt` on the level's released layout (the top's for a name that starts with `top_`), with only the touched nets routed again, every other net compared with the release, timing at SS and FF before and after, hold repaired with spare hold cells, the GDS, netlist and views in `build/eco/NAME`; and its sign-off by `signoff/eco_NAME.toml` |
| `make eco-pick ECO=NAME REGISTER=INSTANCE`, `make eco-fails ECO=NAME`, `make eco-scan-check ECO=NAME` | the spare flops for a clone of a register, by clock arrival at FF and added wire delay at SS; the stage refusing a moved clock pin and a net changed outside its list; the scan order and shift checks on the change's netlist and chain file |
| `make eco-spares ECO=NAME`, `make eco-image ECO=NAME`, `make eco-spares-fails ECO=NAME`, `make eco-image-fails ECO=NAME` | the change's spare map with each used spare's function, compared with the release's final map, and its picture; pictures of the touched wiring and used spares, whole and zoomed; each on a damaged input, which it must fail |
| `make top-hold-cells`, `make top-hold-cells-fails`, `make input-hold`, `make top-spare-gate-trial` | every hold cell of the top's ECO layout by the step that placed it, its region, class and the worst path through it, timed with sign-off's parasitics with and without the cells; the session on the placed layout and the summary on a session that lost a row, which they must fail; the worst hold of each core clock data input, timed flat and with the top alone; the tree stage and global route of the top's placement as it stands and with the spare clock gates off the clock, counted by class |
| `make handoff`, `make handoff-fails` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, stage report, manifest) in build/handoff, the top's from the released change (`HANDOFF_ECO=` for the base top), each read back; and each readback on a damaged view |

`build/` holds every result; it may be a link to a cache folder. Every stage reruns only
when the content of one of its inputs changes. `make signoff handoff release
power-corners clock-insertion top-buffer-classes top-power-classes` on a clean checkout
gives every figure of a release record, apart from the further DRC draws, which
`signoff run ... --only drc --seed N` makes.
