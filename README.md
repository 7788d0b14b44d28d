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

![nias_prc after routing and its ECO: six partitions in two rows, the spine between them (run t6)](runs/images/t6_top_final.png)

Both levels give **SIGNOFF PASS**: `nias_engine` in runs b4 and b5 (27 checks; b5
repeats b4's sign-off with the current bench) and `nias_prc` in run t6 (29 checks,
with the partition's views and GDS of b4). The table gives the
targets against the measured figures; signoff/pending lists what is still open.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | `nias_engine`: SIGNOFF PASS (27 checks); `nias_prc`: SIGNOFF PASS (29 checks) | b5, t6 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | partition setup slack +38.7 ps; top +39.4 ps (timed with the partition's view) | b4, t6 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | partition +6.1 ps at FF; top +10.8 ps at FF, +28.0 ps at SS | b4, t6 |
| Throughput: one RE per cycle per engine, no bubbles at 2,048 REs or more | 0 stall cycles, >= 8,192 beats | 0 stall cycles, 8,550 beats, 0.997 to 0.998 RE per cycle on every stream | test=workload |
| Engines | 6 to 8 | 6, the count nearest the planned size | r01 |
| Size | 206,000 placed cells planned | 6 x 47,508 + 52,750 = 337,798 placed cells; the plan is corrected to the measured size, nothing added or cut | b4, t6 |
| Partition outline | 1.5:1 at 53% | 174.96 x 116.64 um core (1.5:1), 53% at the floorplan, 55.7% after routing | b4 |
| Top channels | <= 12 um | spine 12.000 um, gaps 11.664 um, margins 6 um | t6 |
| Layers | partition M1-M6, one M6 track in three reserved; top to M7; M8, M9 power | partition: 23 bands of 28 of every 84 M6 tracks, none used; top signals on M2 to M7 | b4, t6 |
| Static IR drop | 3%: 1.0% partition, 2.0% top | partition 0.47%; top 1.48% (VDD), 1.57% (VSS), each partition at its own 55 mW; estimates on the SRAM's stated 3 mW | b4, t6 |
| Cells | no withdrawn cell, SLVT <= 32% | none withdrawn at any stage; SLVT 1.7 to 2.8% (partition), 1.6 to 9.0% (top) | stage report |
| Testbench | coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | coverage 99.0% / 98.6% (top), 98.8% / 98.0% (partition); mutants 26 of 30 and 20 of 20 at the top, 28 of 30 and 20 of 20 at the partition | t6, b5 |
| Routing and decks | no marker; LVS clean | both levels: 0 routing violations, DRC with no rule beyond a stock block's (the top on 314 of its 1,566 windows, as sign-off draws them, and again on a second draw), LVS pass | b4, t6 |

The partition's figures come from the layout built from commit 7dd83ce's RTL (the
last RTL change) with the flow of commit dfc4136, its abstract written again by the
flow of commit 1b497b3; the top's from the same RTL with the flow of commit d0ebf82.
Building the top again from the committed files gave the same DEF and netlist, byte
for byte (the GDS differs only in its write time). runs/runs.rst lists every run,
runs/r08_top_rebuild.rst the last top run and runs/r08_top_signoff_excerpt.txt its
sign-off.

The project's own checks (`make checks`, on the layouts of b4 and t6 with sign-off's
parasitics) pass: a scan shift through every chain of both levels (46 chains, 72,477
flops at the top), with scan enable settled a shift period before each clock edge;
flat timing across the hierarchy (setup +38 ps at SS, hold +6 ps at FF, both modes);
the partition boundary (insertion skew at each partition within 20 ps of the top's
registers, port registers within 29 ps, channels and M6 bands); and the IR shares
(0.475% of 1.0% in the partition, 1.569% of 2.0% at the top, 2.044% of 3% in all).
signoff/pending is empty.

The RTL is frozen at commit 7dd83ce. A later RTL change needs a reason from a report,
a review or a failing test.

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
| `make checks`, `make checks-fails` | the own checks (scan shift through every chain, flat timing, boundary, IR shares) and each one on a damaged input |
| `make signoff` | every level from the sources to GDS, the whole sign-off of the partition and then the top, and the own checks |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in build/handoff |

`build/` holds every result; it may be a link to a cache folder. Every stage reruns only
when the content of one of its inputs changes.
