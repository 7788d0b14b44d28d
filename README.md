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

![nias_prc after routing and its ECO: six partitions in two rows, the spine between them, the north pins over the two middle channels (run t19)](runs/images/t19_top_final.png)

Release 1.2 is commit b4de38d. From a clean checkout of it, `make signoff` rebuilt
both levels to GDS and gave **SIGNOFF PASS** at both, `nias_engine` in run b9 (28
checks) and `nias_prc` in run t19 (29 checks), and every own check passed.
`make handoff` built the hand-off views from those layouts and read them back, and
`signoff run --release` passed at each level (runs/r19_release_1_2.rst). The table
gives the targets against the figures of that build.

Release 1.1 is commit 04212b9 (runs b8 and t16, runs/r14_release_1_1.rst), and
release 1.0 commit 6386f98 (runs b7 and t11, runs/r12_closing_release.rst). Release
1.2 recovers the top's margin in the spine. The partition is b8's layout, netlist,
GDS, abstract and timing views byte for byte, and no RTL, testbench or sign-off
constraint changed. Since release 1.1:

- The spine's rails reach the M7 straps on four feed rows only, tied by an M3 strap
  under each M7 strap, so whole M4 and M6 heights run clear along the spine (140 M6
  and 212 M4 tracks along its whole length, against 25 and 152 near each strap pair
  before). The top's IR drop stays at release 1.1's (runs/r15_spine_grid.rst). The
  global route's overflow after repair fell from 467 to 14.
- Each top clock gate whose registers spread over more than 200 um (the descriptor
  queue slots' and the first merge stage's) is copied for each region of its
  registers and balanced with the other registers; the top's scan chains are ordered
  down the built clock tree (runs/r16_repair_cells.rst).
- The placement's repair no longer buffers nets into the partitions against their
  neighbours' switching, as the later stages already did; each port keeps its own
  buffer through every repair; the ECO repairs setup to 60 ps
  (runs/r18_spine_integration.rst).
- Boxes for the wide-bus stages and other layers for the worst buses were judged
  and not adopted (runs/r17_spine_placement.rst).
- The top's setup slack at SS rose from +14.0 to +62.4 ps, and its cells fell from
  37,098 to 33,804: hold cells from 3,302 to 930, slew cells from 2,293 to 1,465.
- The top's clock tree arrives about 20 ps earlier at SS, at its own and the
  partitions' registers alike, so the reference of the `clk` port budgets moved with
  it (integration notes, Clocks).
- New commands: `make power-corners` (power at SS, TT and FF from each level's
  sign-off run), `make clock-insertion` (the clock table), `make top-power-classes`
  (the top's cells and power by the step that placed them) and `make top-units` (area
  of each top unit by region); `make top-demand` also gives the tracks free along
  each bus's whole run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | `nias_engine`: SIGNOFF PASS (28 checks), release PASS (29 checks); `nias_prc`: SIGNOFF PASS (29 checks), release PASS (30 checks) | b9, t19 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | partition setup slack +55.2 ps; top +62.4 ps (timed with the partition's views); flat across the hierarchy +55 ps | b9, t19 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | partition +10.6 ps at FF; top +9.7 ps at FF, +26.2 ps at SS, the same in shift mode; flat +10 ps at FF | b9, t19 |
| Throughput: one RE per cycle per engine, no bubbles at 2,048 REs or more | 0 stall cycles, >= 8,192 beats | test=workload, all six streams: 0 stall cycles, 8,550 beats; streams 0 to 2, 4 and 5 at 1.000 RE per cycle and stream 3 at 0.979, since its 15 PRBs leave 4 REs in the last beat of each symbol, with no stream held back (the testbench's MEASURE lines of release 1.1's runs, which sign-off does not record; the RTL and bench are unchanged). test=smallblocks: streams 0 to 4 at 0.997 to 0.998 RE per cycle (sign-off's record), stream 5, the small-block stream, at 0.41 as designed | b9, t19 (test=workload, test=smallblocks) |
| Engines | 6 to 8 | 6, the count nearest the planned size | r01 |
| Size | 206,000 placed cells planned | 6 x 47,795 + 33,804 = 320,574 placed cells; the plan is corrected to the measured size, nothing added or cut | b9, t19 |
| Partition outline | 1.5:1 at 53% | 174.96 x 116.64 um core (1.5:1), die 21,685.7 um2 (goal 21,800); 53% at the floorplan, 55.8% after routing | b9 |
| Top channels | <= 12 um | spine 12.000 um, gaps 11.664 um, margins 6 um; die 152,614 um2 (goal 153,400) | t19 |
| Layers | partition M1-M6, one M6 track in three reserved; top to M7; M8, M9 power | partition: 23 bands of 28 of every 84 M6 tracks, none used by the partition; top signals on M2 to M7, inside a partition only on M7 and in the bands, all 23 of which carry top wires (6,878 segments in band 0 at the pin edge, 32 to 164 in bands 12 to 22); layer plan check 0 shapes off the plan | b9, t19 |
| Static IR drop | 3%: 1.0% partition, 2.0% top | partition 0.587%; top 1.474% (VDD), 1.559% (VSS), each partition at its own 54.6 mW; 2.146% in all; estimates on the SRAM's stated 3 mW | b9, t19 |
| Cells | no withdrawn cell, SLVT <= 32% | none withdrawn at any stage; SLVT 1.7 to 2.0% (partition), 2.1 to 8.7% (top) | stage report |
| Testbench | coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | coverage 99.12% / 98.70% (top), 98.95% / 98.19% (partition); mutants 28 of 30 and 20 of 20 at both levels | t19, b9 |
| Routing and decks | no marker; LVS clean | both levels: 0 routing violations in sign-off and in the router's own reports, DRC with no rule beyond a stock block's on the windows read, LVS pass | b9, t19 |

The own checks (`make checks`, run by `make signoff` on the layouts of b9 and t19 with
sign-off's parasitics) pass: a scan shift through every chain of both levels (46
chains, 72,477 flops at the top), with scan enable settled a shift period before each
clock edge; flat timing across the hierarchy in both modes; the partition boundary
(each partition's clock insertion within 26.8 ps of the top's mean at SS, against a
limit of 50 ps, and its port registers, channels, M6 bands and a clear strip in front
of every partition pin); the layer plan; and the IR shares.

The RTL was frozen at commit 7dd83ce and changed after it for one review: the APB
slave reads `penable` (commit 32b7359), and the LLR arbiter carries an assertion of
its arbitration rule (commit 7cb5bf1). Releases 1.1 and 1.2 changed no RTL or
testbench, and no sign-off constraint; release 1.2 moved the layout's own input-hold
reference from 15 to 10 ps before the top's mean. A later RTL change needs a reason from a report, a review or a failing
test.

## Closed and open

Closed for release 1.2: the top's setup slack at SS is +62.4 ps in sign-off (aim
+50 ps) and +55 ps flat (aim +40 ps); internal hold cells fell from 806 to 108, scan
hold cells from 1,615 to 83, setup cells stay below 5,645 (5,627); each rail of the
top's IR drop stays at or below release 1.1's; both levels signed off again from one
clean build, with the hand-off views built and read back. signoff/pending was empty
at the release.

Open, and written down with their figures:

- The global route still overflows after its repair, 14 on t19 against 467 on t16 and
  the aim of none (three attempts: two feed rows 3, but with the spine's drop above
  release 1.1's; four feed rows 6; the integrated flows 42, 37 and 14). It moves by
  tens with the placement, and detailed routing clears it in every run.
- The top's slew cells are 1,465 against release 1.0's 1,272 (three attempts: 2,017,
  1,897, 1,465). Most lie on the beat and block buses, whose wires the placement's
  estimates still lead round the closed abstract.
- The port hold cells (628) pay for the zero minimum input delay and a reference 10 ps
  before the top's mean. On t19 the flat mean lies 4.9 ps before the top's, so the
  reference could come closer; it was not derived again for this release.
- Sign-off's DRC reads a fifth of the windows in each draw, favouring the dense ones.
  The partition's GDS is release 1.1's, whose eleven draws read 64.1% of its die. At
  the top eight draws read 827 of 1,566 windows (52.8% of its die, 97.6% of the spine,
  99.2% of the channels), with no rule beyond a stock block's
  (runs/r19_release_1_2.rst). The rest of each die is unchecked by DRC.
- The block bus still crosses the partitions in unbuffered legs, and no unit plan was
  adopted for the spine (runs/r17_spine_placement.rst).
- The mutant survivors and the rest of the known weaknesses are listed in the
  specification's "Known weaknesses" section and in the integration notes.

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
| `make ci` | the test command: model checks, sign-off of the sources (lock, design, bench, mutants), the partition through placement with its floorplan check, stage report and equivalence proof, and early sign-off of both levels |
| `make model-check` | the model's unit checks and regeneration of the cases |
| `make sim4` | a short four-state simulation in which no control output is unknown after reset |
| `make synth`, `make engine-place`, `make engine-backend`, `make top` | synthesis, partition placement, partition back end to GDS and views, top through placement |
| `make top-eco` | the top from placement through clock tree, routing, fill and its ECO to GDS |
| `make checks`, `make checks-fails` | the own checks (scan shift through every chain, flat timing, boundary, layer plan, IR shares) and each one on a damaged input |
| `make signoff` | every level from the sources to GDS, the whole sign-off of the partition and then the top, and the own checks; fails unless both levels give SIGNOFF PASS and every own check passes, and renews runs/signoff.csv |
| `make release` | the release bars at each level, on the layouts of the last `make signoff`; `make release-engine` and `make release-top` run one level each |
| `make layer-check`, `make top-demand`, `make top-units`, `make top-buffer-classes`, `make top-power-classes`, `make top-congestion-image` | the layer plan check alone; the spine's demand and supply tables of the placed top; each top unit's area by region; the top's cells by the step that placed them, and their power at TT; the global router's overflow over the die |
| `make power-corners`, `make clock-insertion` | each level's power at SS, TT and FF, and each clock's insertion at every corner, from the last `make signoff` |
| `make eco ECO=NAME`, `make eco-signoff ECO=NAME` | a metal-only change: the edit list `eco/NAME/edits.txt` on the level's released layout (the top's for a name that starts with `top_`), with only the touched nets routed again, every other net compared with the release, timing at SS and FF before and after, hold repaired with spare hold cells, the GDS, netlist and views in `build/eco/NAME`; and its sign-off by `signoff/eco_NAME.toml` |
| `make eco-pick ECO=NAME REGISTER=INSTANCE`, `make eco-fails ECO=NAME`, `make eco-scan-check ECO=NAME` | the spare flops for a clone of a register, by clock arrival at FF and added wire delay at SS; the stage refusing a moved clock pin and a net changed outside its list; the scan order and shift checks on the change's netlist and chain file |
| `make handoff`, `make handoff-fails` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, stage report, manifest) in build/handoff, each read back; and each readback on a damaged view |

`build/` holds every result; it may be a link to a cache folder. Every stage reruns only
when the content of one of its inputs changes. `make signoff handoff release
power-corners clock-insertion top-buffer-classes top-power-classes` on a clean checkout
gives every figure of a release record, apart from the further DRC draws, which
`signoff run ... --only drc --seed N` makes.
