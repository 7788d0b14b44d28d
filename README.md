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

![nias_prc after routing: six partitions in two rows, the spine between them (run t4)](runs/images/t4_top_final.png)

The design is **not signed off**. The table below gives what has been measured and
where; signoff/pending lists every open item with its figure.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | `nias_engine`: SIGNOFF PASS (27 checks); `nias_prc`: not signed off, routing and DRC open, gatesim and mutants of the top not run | b4, t5 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | partition setup slack +38.7 ps; top +16 ps after the ECO (each at sign-off, the top timed with the partition's view) | b4, t5 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | partition +6.1 ps at FF; top met at every corner (+12 ps at FF in shift) | b4, t5 |
| Throughput: one RE per cycle per engine, no bubbles at 2,048 REs or more | 0 stall cycles, >= 8,192 beats | 0 stall cycles, 8,550 beats, 0.997 to 0.998 RE per cycle on every stream | test=workload |
| Engines | 6 to 8 | 6, the count nearest the planned size | r01 |
| Size | 206,000 placed cells planned | 6 x 47,508 + 50,765 = 335,813 placed cells; the plan is corrected to the measured size, nothing added or cut | b4, t5 |
| Partition outline | 1.5:1 at 53% | 174.96 x 116.64 um core (1.5:1), 53% at the floorplan, 55.7% after routing | b4 |
| Top channels | <= 12 um | spine 12.000 um, gaps 11.664 um, margins 6 um | t5 |
| Layers | partition M1-M6, one M6 track in three reserved; top to M7; M8, M9 power | partition: 23 bands of 28 of every 84 M6 tracks, none used; top check passed | b4, t5 |
| Static IR drop | 3%: 1.0% partition, 2.0% top | partition 0.47%; top 1.58% (VDD), 1.49% (VSS); estimates on the SRAM's stated 3 mW | b4, t5 |
| Cells | no withdrawn cell, SLVT <= 32% | none withdrawn at any stage; SLVT 1.7 to 2.8% (partition), 1.6 to 13.9% (top) | stage report |
| Testbench | coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | coverage 98.8% / 98.0%; mutants 28 of 30 and 20 of 20 at the partition, 25 of 30 and 20 of 20 at the top (open) | b4, CI |
| Routing and decks | no marker; LVS clean | partition 0 markers, DRC and LVS pass; top 48 M5 end-of-line markers at the partition's pin edge, LVS pass, DRC open | b4, t5 |

The partition's figures come from the layout built from commit 7dd83ce's RTL (the
last RTL change) with the flow of commit dfc4136; the top's from the same RTL with the
flow of commit 31943b2. runs/runs.rst lists every run.

The project's own checks (`make checks`, run r07) pass a scan shift through every
chain of both levels (46 chains, 72,477 flops at the top), flat timing across the
hierarchy on the top's ECO layout (setup +16 ps at SS, hold +10 ps at FF, both modes)
and the boundary check; the IR share check holds the partition at 0.475% of its 1.0%
and counts the top as not run, because its whole sign-off run ended before it wrote a
report.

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
| `make checks`, `make checks-fails` | the own checks (scan shift through every chain, flat timing, boundary, IR shares) and each one on a damaged input |

`build/` holds every result; it may be a link to a cache folder. Every stage reruns only
when the content of one of its inputs changes.
