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

![nias_prc after routing and its ECO: six partitions in two rows, the spine between them, the north pins over the two middle channels (run t16)](runs/images/t16_top_final.png)

Release 1.1 is commit 04212b9. From a clean checkout of it, `make signoff` rebuilt
both levels to GDS and gave **SIGNOFF PASS** at both, `nias_engine` in run b8 (27
checks) and `nias_prc` in run t16 (28 checks), and every own check passed, the layer
plan check among them with no top shape off the plan. `make handoff` built the
hand-off views from those layouts and read them back, and `signoff run --release`
passed at each level (runs/r14_release_1_1.rst). The table gives the targets against
the figures of that build.

Release 1.0 is commit 6386f98 (runs b7 and t11, runs/r12_closing_release.rst). Since
then:

- The partition's abstract is closed. It obstructs M1 to M5 over the whole outline
  apart from each pin's own track in the pin strip, and M6 apart from the 23 reserved
  bands. It is the contract between the two levels, and the hand-off's partition
  abstract is the same file. The partition's layout, netlist, GDS and timing views are
  b7's, byte for byte.
- The top is routed within it. Its 244 north pins moved from over the middle north
  partition to the two channels beside the die's centre, and nets whose pins lie more
  than 80 um apart are held to M6 and M7 (runs/r13_layer_plan.rst).
- `make layer-check`, part of `make checks`, counts every top shape inside a partition
  off the layer plan. It fails on release 1.0's top with 94,950 shapes and passes on
  t16 with none. `make top-demand` gives the spine's wires across each column cut by
  bus, with the track supply beside them.
- The scan reorder after the clock tree no longer moves a buffer that also drives
  functional logic, which broke equivalence on a trial layout (t14).
- Two record corrections: the partition's port skew (8.0 ps at SS, 10.1 ps at FF, the
  largest corner) and the runs behind the throughput figures (below).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | `nias_engine`: SIGNOFF PASS (27 checks), release PASS (29 checks); `nias_prc`: SIGNOFF PASS (28 checks), release PASS (30 checks) | b8, t16 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | partition setup slack +55.2 ps; top +14.0 ps (timed with the partition's views); flat across the hierarchy +16 ps | b8, t16 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | partition +10.6 ps at FF; top +7.6 ps at FF, +25.7 ps at SS; flat +8 ps at FF | b8, t16 |
| Throughput: one RE per cycle per engine, no bubbles at 2,048 REs or more | 0 stall cycles, >= 8,192 beats | test=workload, all six streams: 0 stall cycles, 8,550 beats; streams 0 to 2, 4 and 5 at 1.000 RE per cycle and stream 3 at 0.979, since its 15 PRBs leave 4 REs in the last beat of each symbol, with no stream held back (the testbench's MEASURE lines, which sign-off does not record). test=smallblocks: streams 0 to 4 at 0.997 to 0.998 RE per cycle (sign-off's record), stream 5, the small-block stream, at 0.41 as designed | b8, t16 (test=workload, test=smallblocks) |
| Engines | 6 to 8 | 6, the count nearest the planned size | r01 |
| Size | 206,000 placed cells planned | 6 x 47,795 + 37,098 = 323,868 placed cells; the plan is corrected to the measured size, nothing added or cut | b8, t16 |
| Partition outline | 1.5:1 at 53% | 174.96 x 116.64 um core (1.5:1), die 21,685.7 um2 (goal 21,800); 53% at the floorplan, 55.8% after routing | b8 |
| Top channels | <= 12 um | spine 12.000 um, gaps 11.664 um, margins 6 um; die 152,614 um2 (goal 153,400) | t16 |
| Layers | partition M1-M6, one M6 track in three reserved; top to M7; M8, M9 power | partition: 23 bands of 28 of every 84 M6 tracks, none used by the partition; top signals on M2 to M7, inside a partition only on M7 and in the bands, all 23 of which carry top wires (5,172 segments in band 0 at the pin edge, 17 to 348 in bands 12 to 22); layer plan check 0 shapes off the plan | b8, t16 |
| Static IR drop | 3%: 1.0% partition, 2.0% top | partition 0.587%; top 1.475% (VDD), 1.560% (VSS), each partition at its own 54.6 mW; 2.146% in all; estimates on the SRAM's stated 3 mW | b8, t16 |
| Cells | no withdrawn cell, SLVT <= 32% | none withdrawn at any stage; SLVT 1.7 to 2.0% (partition), 2.1 to 11.0% (top) | stage report |
| Testbench | coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | coverage 99.12% / 98.70% (top), 98.95% / 98.19% (partition); mutants 28 of 30 and 20 of 20 at both levels | t16, b8 |
| Routing and decks | no marker; LVS clean | both levels: 0 routing violations in sign-off and in the router's own reports, DRC with no rule beyond a stock block's on the windows read, LVS pass | b8, t16 |

The own checks (`make checks`, run by `make signoff` on the layouts of b8 and t16 with
sign-off's parasitics) pass: a scan shift through every chain of both levels (46
chains, 72,477 flops at the top), with scan enable settled a shift period before each
clock edge; flat timing across the hierarchy in both modes; the partition boundary
(each partition's clock insertion within 27.4 ps of the top's mean at SS, against a
limit of 50 ps, and its port registers, channels, M6 bands and a clear strip in front
of every partition pin); the layer plan; and the IR shares.

The RTL was frozen at commit 7dd83ce and changed after it for one review: the APB
slave reads `penable` (commit 32b7359), and the LLR arbiter carries an assertion of
its arbitration rule (commit 7cb5bf1). Release 1.1 changed no RTL, testbench or
constraint. A later RTL change needs a reason from a report, a review or a failing
test.

## Closed and open

Closed for release 1.1: the top's wires keep to the layer plan over the partitions
(layer plan check 0 shapes, against 94,950 in release 1.0), routed against the
closed abstract with no marker after routing and after the ECO; both levels signed
off again from one clean build; the hand-off views built and read back.
signoff/pending was empty at the release.

Open, and written down with their figures:

- Sign-off's DRC reads a fifth of the windows in each draw, favouring the dense ones.
  On the release layouts eleven draws of the partition read 150 of its 234 windows
  (64.1% of its die, 15 of the 17 along its pin edge), and eight draws of the top 926
  of 1,566 (59.1% of its die, 97.7% of the spine, 98.8% of the channels, 63.1 to 100%
  of the strip in front of each partition's pins, 49.5 to 65.9% of each partition's
  band windows), with no rule beyond a stock block's (runs/r14_release_1_1.rst). The
  rest of each die, 35.9% of the partition's and 40.9% of the top's, is unchecked by
  DRC.
- Held to the layer plan, the top keeps less timing margin: setup +14.0 ps at SS
  against +98.3 ps in release 1.0, hold +7.6 ps at FF against +10.0 ps. The worst
  path is a leg of the block bus over the partitions, where no repeater can stand.
- The top's global route still overflows in the spine under the M7 strap pairs
  (total congestion 467 after repair on t16), and only detailed routing shows that the
  top routes. No unit plan was adopted for the spine: the two tried did not place or
  route (runs/r13_layer_plan.rst).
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
| `make layer-check`, `make top-demand`, `make top-buffer-classes`, `make top-congestion-image` | the layer plan check alone; the spine's demand and supply tables of the placed top; the top's cells by the step that placed them; the global router's overflow over the die |
| `make handoff`, `make handoff-fails` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, stage report, manifest) in build/handoff, each read back; and each readback on a damaged view |

`build/` holds every result; it may be a link to a cache folder. Every stage reruns only
when the content of one of its inputs changes.
