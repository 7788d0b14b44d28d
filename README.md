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

![nias_prc after routing: six partitions in two rows, the spine between them, the north pins over the two middle channels (run t27)](runs/images/t27_top_final.png)

**Nias-PRC is not signed off.** The throughput rule (one RE per cycle per engine at every
geometry whose code block spans 2,048 REs or more) is still not met on six directed code
blocks (five geometries) of the back end's testbench, and it stands open in `signoff/pending` as
`back_end_throughput` after four mends (runs/r29_release_1_8.rst). Everything else is
signed off on release 1.8.

Release 1.8 is commit aceaf29, whose RTL and flow are those of commit 165c852; later
commits change tests and documents only. `make signoff` on a clean checkout of commit
165c852 laid out both levels and gave **SIGNOFF PASS** for
`nias_engine` (run b17, 27 checks) and `nias_prc` (run t27, 29 checks), every own
check passed, and it ended open on `back_end_throughput`. On the same layouts `signoff run
--release` passed on the partition (29 checks) and on the top (30 checks), and `make
handoff` built the 31 hand-off views from b17 and t27 and read them back
(runs/r29_release_1_8.rst). CI (`make ci`) passed its 15 steps on a clean clone of commit
753ecd2, which holds release 1.8's tests.

Since release 1.7:

- Streams that start at one position meet one position at every data RE. On a buffer of
  up to 64 positions, or where a run end leaves a stream's slot under five data REs to
  empty in, the lowest of them now packs the saturated sum of their LLRs and the others
  stay idle (the specification's Combine states the rule). Buffers of one to six
  positions no longer hold the source back (up to one RE in six cycles before).
- Past the filler the two banks of a row swap where that lets a stream's words alternate
  banks, or where the pair that must share a bank has more data REs to empty in. Each
  bank has a hold queue of two entries, and its head issues without a read when its row
  is in the write stage.
- To pay for it, lanes outside a word carry 0 instead of a mask, the drain keeps a beat
  that waits for `llr_ready` on the macro outputs instead of a skid register (the macro
  must hold its read data while its chip enable is low), the age matrices keep one half,
  and the written flags cover the 250 rows in use. Synthesis 10,034.8 um2 (release 1.7:
  10,034.4), utilization after routing 55.8% (55.7%).
- `make throughput` (seed 1) finds 6 of 378 code blocks of 2,048 REs or more holding the
  source back for 594 cycles, all in the testbench's directed hard set (release 1.7: 15
  of 369, 98,562 cycles). The case `small_buffer` gains two code blocks each of Nnf 1 and
  Nnf 5 on stream 3, which fail release 1.7's RTL, and blocks on streams 0 and 4 that
  catch three mutants that survived this release's sign-off runs.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level, own checks pass | `nias_engine`: SIGNOFF PASS (27 checks, the lock compared in a run of its own); `nias_prc`: SIGNOFF PASS (29 checks); own layout checks pass; the throughput check is open | b17, t27 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | partition setup slack +56.1 ps; top +49.1 ps (timed with the partition's views); flat across the hierarchy +56 ps | b17, t27 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | partition +10.7 ps at FF; top +10.3 ps at FF; flat +10 ps at FF | b17, t27 |
| Throughput: one RE per cycle per engine, no bubbles at 2,048 REs or more | 0 stall cycles, >= 8,192 beats; no source held back at any geometry | test=workload: 0 stall cycles, 8,550 beats, streams 0 to 2, 4 and 5 at 1.000 RE per cycle and stream 3 at 0.979 (its 15 PRBs leave 4 REs in the last beat of each symbol); full_rate and small_buffer: no paced stream held back (0 credit waits), Nnf 1 and Nnf 5 included; the back end's own testbench: 6 of 378 code blocks of 2,048 REs or more held the source back (594 cycles), all six directed: **not met**, open in `signoff/pending` | b17, t27 (the testbench's MEASURE lines), `make throughput` (seed 1) |
| Engines | 6 to 8 | 6, the count nearest the planned size; 7 and 8 linted | r01 |
| Size | 206,000 placed cells planned | 6 x 46,643 + 35,724 = 315,582 placed cells, spare cells included; the plan is corrected to the measured size, nothing added or cut | b17, t27 |
| Partition outline | 1.5:1 at 53% | 174.96 x 116.64 um core (1.5:1), die 21,685.7 um2 (goal 21,800), frozen at RTL freeze; 54.6% at placement, 55.8% after routing (56.0% with spares) | b17 |
| Top channels | <= 12 um | spine 12.000 um, gaps 11.664 um, margins 6 um; die 152,614 um2 (goal 153,400) | t27 |
| Layers | partition M1-M6, one M6 track in three reserved; top to M7; M8, M9 power | top signals on M2 to M7, inside a partition only on M7, in the bands and in the pin strip; layer plan check 0 shapes off the plan | b17, t27 |
| Static IR drop | 3%: 1.0% partition, 2.0% top | partition 0.433% (VDD), 0.377% (VSS); top 1.382% (VDD), 1.462% (VSS); 1.895% in all; estimates on the SRAM's stated 3 mW | b17, t27 |
| Cells | no withdrawn cell, SLVT <= 32% | none withdrawn at any stage; SLVT 5.0% (partition), 7.2% (top) at the final layouts | stage report |
| Testbench | coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | coverage 99.32% / 98.78% (top), 99.27% / 98.55% (partition); mutants 27 of 30 and 18 of 20 (top), 29 of 30 and 19 of 20 (partition) | t27, b17 |
| Routing and decks | no marker; LVS clean | both levels: 0 routing violations, DRC with no rule beyond a stock block's on the windows read, LVS pass | b17, t27 |

The own checks (`make checks`, run by `make signoff` on b17 and t27 with sign-off's
parasitics): a scan shift through every chain of both levels (46 chains, 74,228 flops at
the top, spare flops included), flat timing across the hierarchy in both modes, the
layer plan and the IR shares pass. The boundary check passes on the partition's
utilization (55.8%), each partition's clock insertion (within 21.6 ps of the top's mean,
limit 50 ps), its port registers, channels, M6 bands and pin strip.

The RTL was frozen at commit 7dd83ce. It changed after that for one review (the APB
slave reads `penable`, commit 32b7359; the LLR arbiter's assertion, 7cb5bf1), for
release 1.3's spare ports (803682a), for release 1.5: the held flag (a20d9fc), the
APB reset (f9b54b1) and the back end (646f5b2), for release 1.6: the back end's
clock gates (05bf3d0), for release 1.7: the back end's issue of two words of one row
and the queue of 28 entries (e50ca48), and for release 1.8: the back end's merged
streams, bank swap, hold queue and drain (4fcb346, 165c852).

## Closed and open

Closed for release 1.8: buffers of one to six positions take one RE per cycle at 64QAM,
among them Nnf 1 (Zc 2, Ncb 17, F 16) and Nnf 5 (Zc 18, Ncb 147, F 142), also in the top's
testbench; the partition's worst static IR drop fell to 0.433% (VDD), so the chip keeps
1.185% of VDD, above the 0.95% that the specification gives its remainder.

Open, with their figures:

- The throughput rule (one RE per cycle at every geometry whose code block spans 2,048
  REs or more) is not met, and stands open in `signoff/pending`. `make throughput`
  (seed 1) finds 6 of 378 code blocks that held the source back for 594 cycles, all in
  the back end testbench's directed hard set: four where a run end leaves a stream's
  slot two to five data REs to empty in while the bank serves cold rows of other
  streams, and two on a buffer of ten positions in three words. More entries per stream need
  area that the frozen outline does not hold; four mends have missed the rule
  (runs/r29_release_1_8.rst).
- The utilization's margin is 0.2 points (55.8% against 56%, 0.15 before rounding).
- The top's setup slack at SS is +49.1 ps, 0.9 ps under release 1.2's aim of +50 ps
  (design review E1); sign-off passes.
- The drain relies on the SRAM macro holding its read data while its chip enable is
  low, which the project's model of the macro does and the kit's behavioural model does
  not (specification, Known weaknesses).
- The testbench's runs take about 173 s together in the top's sign-off, over the 40 s
  it asks for.
- The top's global route overflows 21 times (15 on t26); detailed routing clears it.
- DRC: one draw at each level, 20% of each die's windows; the rest is unchecked by DRC.
- Mutant survivors without a test: partition 8 (a reset value of `llr_info` that the
  top never passes on), top 22 and 29 (argued in the specification's Known weaknesses),
  top 1 (stream 0's slot of bank 0 in engine 0 never matched to the held row, which
  changes only how soon its words leave) and top 104 (a bank that takes an empty write
  stage as a forward source, which differs only where a code block's first access to a
  row follows the previous block's last write of that row). small_buffer catches the
  survivors 97 and 101 of this release's sign-off runs with blocks added after them (CI
  on commit b66c8dd: 101 caught).
- The design review of release 1.5 (G7 in doc/design_review.rst) leaves a short core
  reset during the last messages of an APB-reset resend unchecked. The review of release
  1.8 (K1 to K6) found the drain's reliance on the macro's hold (kept for area) and
  text faults, fixed in the specification. The other known weaknesses are in
  runs/r29_release_1_8.rst, the specification's "Known weaknesses" and the integration
  notes.

Earlier releases: 1.7 is commit be9a57d (runs b16 and t26, runs/r27_release_1_7.rst),
1.6 is commit 701bc68 (runs b15 and t25, runs/r26_release_1_6.rst), 1.5 is commit e3f5f8d (runs b14 and t24, runs/r25_release_1_5.rst), 1.4 commit e2cedbc (the held change, runs t23 and
runs/r24_release_1_4.rst), 1.3 commit 8f09624 (spare cells and spare ports, runs b12 and
t22, runs/r22_release_1_3.rst), 1.2 commit b4de38d (runs b9 and t19,
runs/r19_release_1_2.rst), 1.1 commit 04212b9 (runs b8 and t16, runs/r14_release_1_1.rst)
and 1.0 commit 6386f98 (runs b7 and t11, runs/r12_closing_release.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `nias_prc` (top) and `nias_engine` (partition) |
| `tb/` | the self-checking top-level testbench and the back end's own testbench; `tb/models/` the SRAM macro and clock-gate simulation models |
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
| `make ci` | the test command: model checks, the back end's own testbench, sign-off of the top's sources (lock, design, bench, coverage, mutants), the partition through placement with its floorplan check, stage report and equivalence proof, and early sign-off of both levels |
| `make back-stress` | the back end's own testbench at one RE per cycle in Verilator and the simulator: stall cycles inside and outside the stated bound, source cycles held back, and the combined contents against the Combine loop's order |
| `make throughput` | the back end's testbench in the simulator, judged on every code block of 2,048 REs or more: no source held back, or open while `back_end_throughput` stands in `signoff/pending` |
| `make model-check` | the model's unit checks and regeneration of the cases |
| `make sim4` | a short four-state simulation in which no control output is unknown after reset |
| `make synth`, `make engine-place`, `make engine-backend`, `make top` | synthesis, partition placement, partition back end to GDS and views, top through placement |
| `make top-eco` | the top from placement through clock tree, routing, fill and its ECO to GDS |
| `make checks`, `make checks-fails` | the own checks (scan shift through every chain, flat timing, boundary, layer plan, IR shares) and each one on a damaged input |
| `make signoff` | every level from the sources to GDS, the whole sign-off of the partition and then the top, the own checks and `make throughput`; fails unless both levels give SIGNOFF PASS and every own check passes or stands open in `signoff/pending`, names what is open, and renews runs/signoff.csv |
| `make release` | the release bars at each level, on the layouts of the last `make signoff`; `make release-engine` and `make release-top` run one level each |
| `make layer-check`, `make top-demand`, `make top-units`, `make top-buffer-classes`, `make top-power-classes`, `make top-congestion-image` | the layer plan check alone; the spine's demand and supply tables of the placed top; each top unit's area by region; the top's cells by the step that placed them, and their power at TT; the global router's overflow over the die |
| `make power-corners`, `make clock-insertion` | each level's power at SS, TT and FF, and each clock's insertion at every corner, from the last `make signoff` |
| `make spare-plan`, `make spares`, `make spare-map-fails`, `make top-spare-map-fails` | the spare group, its reach and power and each level's totals from the Liberty tables and the spare maps; each level's spare map and spare counts at every stage after placement, compared with the placement's; the map and the stage report on a damaged layout, and the map on a `pclk` spare in a `clk` chain, which they must fail |
| `make eco ECO=NAME`, `make eco-signoff ECO=NAME` | a metal-only change (the changes in `eco/` run at commit e2cedbc, whose layouts they edit): the edit list `eco/NAME/edits.txt` on the level's released layout (the top's for a name that starts with `top_`), with only the touched nets routed again, every other net compared with the release, timing at SS and FF before and after, hold repaired with spare hold cells, the GDS, netlist and views in `build/eco/NAME`; and its sign-off by `signoff/eco_NAME.toml` |
| `make eco-pick ECO=NAME REGISTER=INSTANCE`, `make eco-fails ECO=NAME`, `make eco-scan-check ECO=NAME` | the spare flops for a clone of a register, by clock arrival at FF and added wire delay at SS; the stage refusing a moved clock pin and a net changed outside its list; the scan order and shift checks on the change's netlist and chain file |
| `make eco-spares ECO=NAME`, `make eco-image ECO=NAME`, `make eco-spares-fails ECO=NAME`, `make eco-image-fails ECO=NAME` | the change's spare map with each used spare's function, compared with the release's final map, and its picture; pictures of the touched wiring and used spares, whole and zoomed; each on a damaged input, which it must fail |
| `make top-hold-cells`, `make top-hold-cells-fails`, `make input-hold`, `make top-spare-gate-trial` | every hold cell of the top's ECO layout by the step that placed it, its region, class and the worst path through it, timed with sign-off's parasitics with and without the cells; the session on the placed layout and the summary on a session that lost a row, which they must fail; the worst hold of each core clock data input, timed flat and with the top alone; the tree stage and global route of the top's placement as it stands and with the spare clock gates off the clock, counted by class |
| `make handoff`, `make handoff-fails` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, stage report, manifest) in build/handoff, the top's from a metal-only change if `HANDOFF_ECO=NAME` names one, each read back; and each readback on a damaged view |

`build/` holds every result; it may be a link to a cache folder. Every stage reruns only
when the content of one of its inputs changes. `make signoff handoff release
power-corners clock-insertion top-buffer-classes top-power-classes` on a clean checkout
gives every figure of a release record, apart from the further DRC draws, which
`signoff run ... --only drc --seed N` makes.
