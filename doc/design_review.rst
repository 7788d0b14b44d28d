Design review
=============

The plan was reviewed before any design work by readers who had no part in it,
working concrete cases through it. R1 to R12 are the findings of that review. S1
to S6 are the cases of a second review of the formats, the reset behaviour and
the configuration crossing. C1 is the change of architecture that the first
synthesis forced. The change is reviewed in the same way as the plan, and the
findings of that review follow C1 in the table. P1 to P4 are the findings of a
review of the design as frozen at commit 7dd83ce, and each fix was made after
the freeze. L1 to L5 are the findings of a review of the layer-plan release
(1.1), which keeps the top's wires to the partition's layer plan. That review
read release 1.0's layouts (runs b7 and t11) and the plan against the track
and timing budgets. M1 to M6 are the findings of a review of the plan for the
spine recovery release (1.2), read twice and separately against release 1.1's
records (runs b8 and t16). E1 to E8 are the findings of a review of the plan
for the spare-cell release (1.3), read twice and separately against release
1.2's records (runs b9 and t19) and the flow scripts, for the ways spares fail
when an ECO needs them and the ways putting them in breaks closure. Their
figures come from the release run (b12, t22) and the ECO trials. F1 to F4
are the findings of a review of the plan for the first change of function
after the base layers (release 1.4, ERROR_FLAGS bit 5 built from the top's
spares on release 1.3's layout), read for faults in ordinary operation, at
resets, clears, scan and the register crossing, and against the timing, spare
and frozen budgets. G1 to G7 are the findings of a review of release 1.5's
two changes of the plan (one aligner slot per bank with a forwarded issue on
a bank's write cycle, and the APB slave's reset from the pin), read against
the requirements and the plan alone, with a cycle walk of the planned back end
of the reviewer's own. H1 to H4 are the findings of a review of release
1.6's clock gates in the engine's back end and the partition's scan order by
clock gate, read against the requirements and the plan alone. The review
found no fault of function; it worked each reset alone, the first add of a
code block, the drain, the order of adds, scan shift and capture through the
gates and four-state power-up through the plan and they held. Every fix below
is in the specification, the interface document or the integration notes. J1 to J6
are the findings of a review of release 1.7's back end (two words of one row
per issue, a full slot picked first, skipped writes and a queue of 28
entries), read against the requirements and the plan alone, with a cycle model
of the bank rules of the reviewer's own. The review found the write-back
window, forwarding after a skipped write, the burst figures, the credit loop
and the gate count right. Its faults are all in the text, and the RTL already
behaves as the fixed text says. K1 to K6 are the findings of a review of release 1.8's back end (merged
streams, the bank swap past the filler, a hold queue of two entries, forwarding
from the write stage, zero-filled lanes and a drain without a skid register),
read against the requirements and the plan alone. It worked the write-back
window with write-stage forwarding and a skipped write, the order of adds with
the hold queue, the merge on QPSK and 16QAM, the bank swap on every geometry up
to Zc 20 and a sample above, and the budget's figures, and found them right.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Eight streams finish 16-PRB code blocks together. A drain that clears
       its buffer in a second pass frees the last-granted buffer after the
       engine needs it, and the shared ingress stalls every stream.
     - serious
     - A written flag per word, cleared in one cycle when a code block takes
       the buffer. The first add takes 0 as the old value and the drain sends
       unwritten words as zeros. The budget counts a two-cycle handoff per
       grant.
     - test=threshold (16 PRBs with 11 data symbols, 19 PRBs with 9),
       test=workload, test=random (seeds 1 and 2) for back-to-back code blocks
       on one stream
   * - R2
     - K = 2 with RVs 0 and 2. Without descrambling, one circular position
       carries different scrambling bits in the two repetitions and the
       combined LLRs cancel.
     - serious
     - A seed register per stream, sampled at acceptance, and a descrambler
       after the demapper that restarts at every actual repetition.
     - test=random (seeds 1 and 2), every code block against the model
   * - R3
     - S = 4, L = 6, K = 4, RVs {0, 2, 3, 1}, slot 0 symbol 12 invalid.
       Skipping the dropped piece when counting RVs gives 0, 2, 3, 1, 0 instead
       of 0, 2, 1, 0, 2.
     - serious
     - The RV index counts dropped pieces.
     - test=segment, with these inputs and k0 of 0, 2,000, 1,040, 0, 2,000 at
       Zc = 80, Ncb = 4,000
   * - R4
     - The installed SRAM model ORs a write into the old word, so +5 followed
       by a write of +8 reads +13.
     - serious
     - The project's own model with overwrite semantics, used in every
       simulation and named as the macro model for sign-off.
     - every run, test=random (seeds 1 and 2)
   * - R5
     - S = 13, L = 14, K = 16 spans 17 slots. With a TDD period of 5 slots, a
       16-row table indexed by slot modulo 16 gives relative slot 16 the wrong
       row.
     - serious
     - Programmable pattern period of 1 to 16 slots, row (start row + r) mod
       period. Periods above 16 slots are not served.
     - test=segment, with this case
   * - R6
     - Zc = 80, F = 700, Ncb = 600 passed the check and hung an engine. A
       malformed descriptor's beats were segmented as the next descriptor's.
     - serious
     - Full range checks and a start flag in the ingress tag. Each start flag
       takes the stream's next descriptor, and a malformed descriptor's beats
       are discarded up to the next start flag.
     - test=errors
   * - R7
     - A reset of one domain alone left the core's copy of the configuration
       different from the APB registers.
     - serious
     - The APB side resends every register after an APB reset. The core
       requests the same after a core reset and keeps desc_ready low until its
       mirror is complete.
     - test=core_reset, test=apb_reset (mid-traffic, non-reset configuration,
       descriptor in the first cycle after the reset)
   * - R8
     - L = 1 gave a code block of 4,000 zero LLRs. S = 13, L = 2, K = 1 drops
       both pieces and gave no output, flag or count.
     - serious
     - L = 1 is malformed. A descriptor whose pieces are all dropped is counted
       as empty and its sequence number skipped.
     - test=errors (L = 1), test=segment (all pieces dropped), each followed by
       a normal descriptor
   * - R9
     - With every third M6 track reserved, only minimum-width wires fit between
       reserved tracks, so no M6 strap or supply pin fits.
     - serious
     - The reserve is 28 contiguous tracks in every 84 (5.376 um). Straps and
       supply pins use the other 56.
     - floorplan check, global route of the partition flow
   * - R10
     - 6 or 7 engines cannot take one beat per cycle over all streams, and two
       rows of NUM_ENGINES/2 has no meaning for 7.
     - serious
     - The workload offers one beat per engine every eight cycles. Rows of 4
       and 3 for 7 engines, 3 and 3 for 6, with the north pins over the middle
       partition on M7 where the column count is odd.
     - test=workload at the chosen NUM_ENGINES, floorplan check
   * - R11
     - All 139 macro pins lie on a 42 um edge, so a shared channel brings 278
       nets out of a 42 um slot.
     - minor
     - Channels sized at 8 um from the M3 and M5 tracks.
     - floorplan check (pin edge faces its channel), global route of the
       partition flow
   * - R12
     - The top's units need 6,000 to 8,000 flops, more than the 5,000 first
       estimated.
     - minor
     - The first synthesis gave the count: 19,866 flops with six engines and
       24,964 with eight, far above the estimate, which led to C1. After C1
       the top holds 9,075 flops with six engines.
     - first synthesis of the top, synthesis after the slice moved, floorplan
       check of the spine
   * - S1
     - Two pattern copies cannot protect the code blocks in flight when a third
       pattern is committed, because the commit overwrites a bank that running
       descriptors still read.
     - serious
     - Each descriptor carries its bank bit. A commit waits until no descriptor
       uses the inactive bank, and CORE_STATUS[1] shows it waiting.
     - test=pattern_commit
   * - S2
     - One stream with small code blocks stalls its engine, fills its beat FIFO
       and holds the shared ingress, so every stream stalls.
     - serious
     - Credit flags re_stream_ready per stream. A source that follows them
       never blocks the ingress.
     - test=smallblocks
   * - S3
     - A mismatched beat discarded in the middle of an actual repetition leaves
       the engine waiting for REs that never come.
     - serious
     - The slice pads the repetition with zero REs, the segmenter sends an
       abort, the sequence number is skipped and the stream discards up to the
       next start flag.
     - test=errors
   * - S4
     - After a core reset, REs still in the source pair with descriptors sent
       after the reset.
     - serious
     - Start beats with no descriptor are discarded and counted as orphans, and
       the source drops its old REs after a core reset.
     - test=core_reset
   * - S5
     - A core reset shorter than a pclk period resets the core side of the
       crossing while the APB side waits, and the dropped acknowledge reads as
       a completion.
     - serious
     - Neither side raises a phase while the other's synchronized signal is
       unfinished. The APB side watches the core reset and ends a pending read
       with pslverr.
     - test=core_reset
   * - S6
     - An APB write completes before the core has the value, so a descriptor
       sent right after it uses the old one.
     - serious
     - pready only after the core acknowledges the write.
     - test=config_write
   * - C1
     - With the crossbar slices at the top, the top's own logic is 54,600 to
       71,500 cells at synthesis (six to eight engines) against 28,000 planned
       and 42,000 allowed. The placement with eight engines held it in the
       12 um channels only by spreading it over the whole die, with buffer
       chains of up to 600 ps and a placed WNS of -388 ps.
     - serious
     - The slice (beat FIFO, serializer, zero padding, job FIFO) moves into the
       partition at its input pins. The boundary carries beats, job fields and
       code block fields in and beat and job credits out, every input into a
       flop and every output from a flop. The descriptor queues are trimmed to
       what the segmenter reads. ``NUM_ENGINES`` is 6, the count nearest the
       planned size, and the planned size is corrected to the measured one.
       The beat FIFO holds three beats for the longer credit loop.
     - synthesis after the slice moved (top 24,930 cells with six engines,
       engine 41,900), top placement and routing with six engines (run t5),
       every testbench run (test=workload with 0 stall cycles and 8,550 beats)
   * - C1-1
     - The partition core of the first placement (165 x 110 um) holds the
       engine of 35,500 cells at 53%. The engine of 41,900 cells with the
       slice needs combinational cells of NAND2 size to fit it.
     - serious
     - The partition flow sizes the core from the synthesized netlist after
       the scan swap, so the outline grows with the engine. The
       specification gives the first figure as an estimate.
     - partition floorplan and its check (utilization against 53%)
   * - C1-2
     - A start beat taken fewer than 8 cycles after its descriptor finds an
       empty queue, is discarded as an orphan, and the descriptor takes the
       next start beat, so the stream runs one descriptor late.
     - minor
     - The 8-cycle spacing is an obligation of the source, stated in the
       interface document; after a core reset re_ready and desc_ready stay
       low until the mirror is complete, so no start beat can overtake a
       descriptor there. The rule has no slack in the RTL, which the
       specification lists as a weakness.
     - test=errors (orphan start), test=core_reset
   * - C1-3
     - With one re_ready for all streams, a stream without credit stalls the
       others.
     - already handled
     - re_stream_ready is a registered port per stream, and a source that
       follows it never sees re_ready low outside reset and reload.
     - test=smallblocks (five large streams at 0.997 RE per cycle beside a
       small one), test=workload
   * - C1-4
     - A core reset shorter than the skew between the ingress credit
       counters and the slices lets a slice still draining its FIFO return
       credits to counters that have already left reset; a counter reaches 6
       against a 3-beat FIFO and a later stall overruns it.
     - serious
     - The core reset is stretched to at least 16 cycles before it leaves
       the spine, longer than that skew.
     - test=core_reset (3-cycle resets in mid-traffic and while every slice
       still empties its beat FIFO, each followed by llr_ready held low)
   * - C1-5
     - The top's own logic may still not fit the spine at six engines, and no
       placement after the change shows the -388 ps gone.
     - held
     - Taken through placement and routing with six engines: the top's own
       logic fits the spine and channels with no global-route overflow, and
       setup is +16 ps at SS at sign-off after the ECO stage.
     - runs t5 and e2 (runs/)
   * - C1-6
     - If the abort travels on the job channel with a latency different from
       the beats, the next code block's start beat can be serialized into the
       aborted repetition.
     - minor
     - Job fields and beats travel on the same bus stages to the partition,
       and the slice pads only the repetition whose record it holds.
     - test=errors (mismatch and early start, next code block checked)
   * - C1-7
     - M4 is horizontal in the kit, so only M5 serves the spine-facing edge,
       and a column pitch off the 0.048 um grid puts pins off track.
     - minor
     - Partition signal pins are on M5; the top places partitions on track.
     - partition floorplan check, top floorplan check
   * - C1-8
     - The placed size of the top grows by port buffers, repeaters and hold
       buffers, and the planned total and macro count are not corrected.
     - minor
     - The specification corrects the planned size to the measured one
       (six engines, 36 macros).
     - stage report of every level
   * - C1-9
     - A valid flag behind a closed clock gate would keep its value through a
       synchronous core reset.
     - held
     - Only the data words of the descriptor and ingress slots are gated;
       valid flags and pointers run on the free clock.
     - test=core_reset
   * - C1-10
     - block_valid has no credit, so nothing bounds the code-block records
       a partition must hold.
     - minor
     - A code-block record goes with a start beat, which needs two job
       credits, so job credits bound the records in flight.
     - test=random (seeds 1 and 2), test=errors
   * - P1
     - Every top-level case was generated so that any order of adds into a
       position gives the same result, so no committed run, mutant or
       gate-level run would see a combiner that breaks the combine loop's
       order or takes a stale word instead of a forwarded one.
     - serious
     - The model applies each piece's words in the combiner's order. Four
       code blocks with E far above Ncb - F saturate with opposite signs, and
       every stream of a piece reads the same word inside the write-back
       window. The RTL needed no change.
     - test=segment at RTL and on the synthesized netlists of both levels;
       the cases made under the bit order or the stream order reversed fail it
   * - P2
     - After a core reset shorter than eight cycles a port can still be open
       when rst_n rises, and a transfer it accepts then is lost.
       test=core_reset offered its traffic ten cycles after such a reset.
     - serious
     - rst_n must stay low for at least eight clk cycles and presetn for one
       pclk period, a requirement on the chip's reset source. Closing the
       ports from the pin would put the asynchronous reset into the output
       paths of re_ready, desc_ready and llr_valid.
     - test=core_reset (8-cycle resets, idle and in mid-traffic, with a
       descriptor, its beats and an APB read in the first cycle after, the
       LLR output open), test=apb_reset (one-period APB reset in mid-traffic,
       APB accesses in the first cycle after)
   * - P3
     - The APB slave ignored penable and started a transfer in its setup
       phase, which the configuration allowed as an unread input.
     - minor
     - A transfer starts in its first access cycle, so every transfer has a
       wait state. The allowance for penable is gone.
     - every run (the testbench checks the phases, the wait state and the
       held request), test=config_write (back-to-back transfers)
   * - P4
     - The top's bench caught 26 of 30 drawn mutants, the least that passes.
       Three survivors could be seen by a better test: an estimate RAM's chip
       enable stuck on, the LLR arbiter's third grant and an inverted clock at
       a slice clock gate.
     - minor
     - The macro model reports a read of an estimate bank at a word never
       written, and the clock-gate model an enable that changes while CLK is
       low. The mutant runs simulate both models. The specification states
       the arbitration rule, and the arbiter asserts it. The fourth survivor,
       the CORE_STATUS default read data, reaches only answers that nothing
       reads.
     - mutants check: the top catches 28 of 30 and 20 of 20, the partition
       28 of 30 and 20 of 20. The third grant still survives (see the
       specification's known weaknesses)
   * - L1
     - The spine's horizontal demand left out its widest buses. Behind the
       north pins, the six descriptor queue heads (259 bits each) and the
       mirror's pattern rows (448 bits) feed the segmenter, and the top's
       placement had no plan for where they sit. A cut over the west column
       has about 580 horizontal tracks (est.), which the beat bus and one LLR
       stage fill before the descriptor side adds 259 to about 2,100 more.
     - serious
     - Every bus is counted across each cut from the placed top. The widest
       cut is the west channel's, with 1,063 logical nets in t11 and 1,339 in
       t14 and t16 (beat bus 721, mirror rows 244, descriptor pins and intake 130, LLR
       chain 150). That is more than the spine offers near it, and the rest
       cross over the bands and M7. Nets longer than 80 um are held to M6 and
       M7. No unit plan is used, because both that were tried failed. Regions
       for every unit's registers left 790 instances unplaced (t13a), and the
       descriptor side in the west channel overflowed its mouth at 528% of
       capacity (t13). The placer's own placement routes within the closed
       abstract.
     - demand tables of ``make top-demand`` for t11, t14 and t16, global
       routes of t12 to t16, detailed routing of t12d, t14 and t16 (run record
       "Layer plan")
   * - L2
     - The spine's and the bands' track supply was overstated. The via
       stacks from the spine's rails to the M7 straps break its M4 and M6
       tracks, the M6 cover between the bands is a wide shape that a band's
       edge tracks must keep 0.072 um from, and the band period is 5.376 um,
       not 5.4 um.
     - serious
     - Supply is counted after the stacks and the band edges. The spine keeps
       641 tracks free at a cut line and 421 within 5.4 um of it (420 at the
       channel cuts). A band offers 26 usable tracks beside the cover and
       band 0 offers 27, so a row offers 157 within 30 um of the spine and
       300 within 60 um. The M7 strap pitch stays at 10.8 um, since a wider
       one spends the top's IR share.
     - supply table of ``make top-demand`` (t11, t14, t16), with the 26 usable
       band tracks
   * - L3
     - No cell can sit over a partition, so a bus leg over one is a single
       unbuffered net. 118 um down on M7 and 179 um along M6 and back reach
       about 5.1 kOhm and 66 fF, near the slow library's 320 ps transition
       limit before coupling (est.).
     - serious
     - Nets longer than 80 um go on M6 and M7, the two layers with the
       least resistance, driven from the spine and the channels. No bus stage
       is added, so the credit loop and the descriptor rule are unchanged and
       the RTL is unchanged.
     - sign-off's slack and electrical checks on t14 (setup +25.0 ps at SS,
       slew passed) and on the release run t16 (setup +14.0 ps at SS, slew
       passed, SIGNOFF PASS)
   * - L4
     - The 244 north pins at x 277.3 to 295.9 um (t11) stand over the middle
       north partition and cross it on M5 and M7. A channel of 11.664 um
       holds about 212 of them at two-track spacing, and on M7 alone the
       window over the partition is 98% full before any band leg (est.).
     - serious
     - The pins are split over the two channels beside the die's centre, on
       M5 and M7 at two tracks. 114 (descriptor, ``clk``, ``rst_n``, scan
       bits 22 to 0) stand over the west channel at x 186.8 to 195.5 um, and
       130 (APB, ``scan_en``, scan bits 45 to 23) over the east one at
       x 377.1 to 387.1 um. The floorplan check holds north pins to the channels
       between columns.
     - floorplan check, global and detailed routing of t14 and t16
   * - L5
     - The count of top wires inside the partitions had to define its own
       region, exempt the M7 straps' landings on the partitions' M6 supply
       pins and allow each pin's own wire in the strip. Otherwise the
       abstract leaves the router a path that the check then fails, and the
       check gives neither release 1.0's figure nor zero.
     - serious
     - ``make layer-check`` counts every top signal segment, patch and via
       metal inside a partition's outline on M1 to M5 and on M6 outside the
       bands, apart from each pin's own wire in the strip, and every supply
       shape apart from the landings, and fails on any. The abstract closes
       exactly those layers, with minimum-width bars beside each pin's track
       in the strip, which the boundary check's pin strip item allows.
     - ``make layer-check``, which fails on t11 with 94,950 shapes of 4,228
       nets and passes with 0 on t14 and t16, and ``make layer-check-fails`` (an M4
       wire, an M6 wire off the bands, an M5 wire off the pin's track in the
       strip, an unreadable line)
   * - M1
     - The 12 slot clock gates clock 3,108 of the top's 8,490 ``clk``
       registers, and the port budgets, the port skew and the boundary check
       refer to the mean arrival of those registers. A slot branch pulled in
       by the 70 ps seen at FF moves the mean about 26 ps at FF (est.),
       against a port skew of 16.8 to 18.2 ps, the boundary check's 27.4 ps,
       hold at FF of +7.6 ps and the flow's input-hold reference, which was
       sized for a gap of 5.7 ps.
     - serious
     - A gate whose registers spread over 200 um gets a copy for each region
       of its registers, and the tree balances every copy with the other
       registers, so no branch is pulled early and the mean stays. The
       input-hold reference of the flow's constraints is 10 ps before the
       top's mean, from the measured gap of 7.4 ps at FF.
     - the top's and the flat mean at SS, TT and FF, the reference register,
       port skew, the boundary check and hold at FF in both modes before and
       after, on t16, t17c2, t17c3 (run record "Top repair cells by cause") and the
       release run t19 (run record "Release 1.2")
   * - M2
     - The integration notes leave the chip 0.965% (VDD) and 0.854% (VSS) of
       the 3%. A top that takes its whole 2.0% share still passes, but leaves
       the chip 0.413% on VSS. Fewer via stacks in the spine raise the rails'
       own drop with the square of the feed spacing.
     - serious
     - Each rail of the top stays at or below t16's 1.475% (VDD) and 1.560%
       (VSS). The stack pattern was chosen by the spine rails' own drop first
       (one, two and four feed rows, one and five cuts from M5 to M6), and
       four feed rows are the fewest that keep it at t16's.
     - the pattern table of run record "Spine grid" (the spine's own drop by
       pattern, sign-off's IR check on t16r, t17a and t17) and sign-off's IR
       check on the release run t19, with the block total and the chip's
       remainder in the integration notes
   * - M3
     - Nets over 80 um are held to M6 and M7, and M7 runs north to south, so
       a leg along the spine has M6 alone. Removing every stack frees at most
       145 M6 and 75 M4 tracks at a cut, against a block bus of 158 bits and
       721 beat-bus nets across the west channel's cut, and a leg passes a
       strap pair every 10.8 um, so it gets the fewest free tracks along its
       run.
     - serious
     - The stacks stand on four feed rows only, so whole M6 and M4 heights
       run clear, and ``make top-demand`` gives for each bus the tracks free
       along its whole run (140 M6 and 212 M4 on t18). The nets named from
       the 100 worst endpoints (the block bus to columns 0 and 1, the beat
       bus into the bus stage, the LLR chain) were given M4 as well or routed
       first, and neither gained at sign-off, so no net gets the freed tracks
       by name and the router shares them.
     - RUNS table of ``make top-demand`` (t16r, t17a, t17, t18), runs p7, p9
       and p10 (run record "Wide-bus stages and long legs")
   * - M4
     - The top's cells cover 5,656 um2 and the spine between the halos holds
       about 3,700 um2 at the placement density, so a plan that attracts every
       unit into the spine repeats t13 and t13a.
     - serious
     - ``make top-units`` gives each unit's area in the spine, the channels
       and the margins. Only the wide-bus stages were held, to boxes for
       global placement alone that keep no repair buffer out. Each box that
       shortened one bus took the spine from another, so no box is used and
       the slots stay where the placer puts them.
     - runs p1 to p8 with the spine's density after placement, the demand
       tables and the unit pictures (run record "Wide-bus stages and long
       legs")
   * - M5
     - A third off 11,240 repair cells leaves 7,493, while release 1.0 needed
       9,987 with every layer open, and the port hold cells follow from the
       zero minimum delays.
     - serious
     - An aim for each class at its traced cause: internal hold near none,
       scan hold at most 1,304, slew at most 1,272, setup cells at most
       5,645, port hold recorded, all below the setup aim. The scan order
       follows the clock tree, the slot gates are copied, and the placement
       repair no longer buffers against switching neighbours. t18 holds 108
       internal, 83 scan, 628 port and 111 partition hold cells, 1,465 slew
       cells and 5,627 setup cells, so only the slew aim is missed.
     - ``make top-buffer-classes`` on t16, t17c1 to t17c3 and t18a to t18
       (run records "Top repair cells by cause" and "Spine recovery, integrated")
   * - M6
     - Setup on global routes against sign-off's slack check moved 50 ps
       between t14 and t16 while sign-off moved 11 ps, inside the 36 ps gain
       sought.
     - serious
     - Global routing screens overflow alone. Every candidate is judged on
       detailed routes by sign-off's slack check, and both figures are
       recorded.
     - the tables of the run records "Wide-bus stages and long legs" and
       "Spine recovery, integrated"
   * - E1
     - b4 and b6 had one netlist and differed only in the pin strip, and setup
       at SS moved from +38.7 to +55.2 ps, hold at FF from +6.1 to +10.6 ps.
       The partition's flow repairs setup to 10 ps at the tree, 5 ps on
       global routes and 0 ps in its ECO, so a re-placement with spares can
       land near +39 ps and miss a bar of release 1.2 less 10 ps (+45.2 ps)
       for no fault of the spares.
     - serious
     - The bars are release 1.2's aims: setup at SS of +50 ps at the top and
       +40 ps flat, +40 ps in the partition, whose flow repairs to a margin
       aimed at its bar, and hold positive at FF in both modes at both levels
       and flat.
     - the release run's before-and-after table against b9 and t19 (run
       record "Release 1.3"): setup at SS +54.9 ps in the partition, +82.3 ps
       at the top and +55 ps flat; hold at FF +10.3, +10.5 and +10 ps in both
       modes. The partition's setup repair moved from the tree (now 0 ps) to
       its ECO (50 ps).
   * - E2
     - A spare ``SDFHx1`` on a running clock draws about 1 uW at TT (est.),
       and the top's drop scales with the partitions' current, so 20 to 60
       spare flops a partition take the top's VSS drop from 1.559% to 1.560%,
       over a bar set at run t19's figure.
     - serious
     - The spare flops sit behind their group's own clock gate, with its
       enable and its test enable on ``scan_en`` (a tie cell on the enable
       left the flops unclocked for the timer in shift too), so they draw no
       clock power in functional mode and still shift. The spares' power is
       computed before the build: a group draws 1.508 uW at TT gated against
       2.889 uW with its flops on a running clock, since the gate's own CLK
       pin stays on the tree. The bar is each level's share with the chip
       keeping 0.95% (VDD) and 0.84% (VSS) or more.
     - ``make spare-plan`` (top VSS 1.559% to 1.5606%, the chip keeping
       0.852%, est.); sign-off's IR check on the release run: partition
       0.442% / 0.443%, top 1.476% / 1.562% (VDD / VSS), the chip keeping
       1.082% and 0.995%; the integration notes' IR table renewed
   * - E3
     - Register names pair the netlist with the RTL in sign-off's equivalence
       check. If a spare flop takes over a register and the old flop keeps
       the name with its D tied, the RTL register is matched against a
       constant. If the names are swapped, the frozen check's base layers see
       two moved cells.
     - serious
     - A trial clones the register onto the spare flop (its D and part of its
       loads, clocked through the group's gate with the enable of the
       register's own gate), so no register is renamed or moved.
     - each trial's full sign-off run in its own folder (run record "ECO
       trials"): the partition trial x1 signs off (equivalence on every
       register, frozen check with no base-layer, pin or outline change and
       no cell added, removed, resized or moved); the top trial x2 passed
       equivalence and the frozen check but failed the rtl check's random
       runs, most likely from its clone's start state, since the cloned
       register has no reset; x3, a clone of a register that resets through
       its D logic, signs off (30 checks)
   * - E4
     - The router moves neighbours and clock trunks in an ECO, whatever their
       wire type, and a pin without access can force more nets to be
       rerouted. The top's west cut is where ``clk`` comes down from its pin
       and its trunk starts along the spine, and top hold is +9.7 ps at FF.
     - serious
     - The ECO stage holds every net outside the edit list as special wiring
       in a scratch session from the DEF, routes only the touched nets,
       splices their wiring back, never touches fill and reports the nets
       rerouted outside the list (aim none, no clock net). The trials stay
       clear of the trunks' entries, and the own checks run on each trial.
     - the trials' records: no net rerouted outside the edit list and no
       clock net touched in x1, x2 or x3; layers M2 to M6 and V1 to V5 in the
       partition, M2 to M7 and V1 to V6 at the top; x1's clock mean at SS
       170.46 to 170.47 ps and port skew 8.23 to 8.22 ps, x3's clock mean
       397.09 ps before and after; scan order and shift checks pass on each
       trial's netlist and chain file; the top's flat timing with x1's views
       unchanged (+55 ps setup at SS, +10 ps hold at FF). The boundary and
       layer plan checks were not run on the trials.
   * - E5
     - The top's clock gate copy loops over every ICG and reads its output
       net's loads, which a spare gate does not have, and the scan order's
       idle-buffer sweep removes any buffer with an open output, as every
       spare port buffer has.
     - minor
     - Every script that selects cells by master or name skips the
       ``spare_`` prefix.
     - the release build's spare maps: the same as at placement after the
       tree and in the final layout (partition, 234 spares) and after the
       tree, routing and the ECO (top, 876), and the stage reports' spares by kind and region at
       every stage after placement (``make spares``); the top's inverter
       walk in the scan order was also fixed (run record "Spare cells at both
       levels")
   * - E6
     - A status bit of an engine reported at the spine, a typical late
       change, needs a path across the partition boundary, and every
       partition pin is in use.
     - serious
     - Four spare inputs and four spare outputs a partition on the spine
       edge, tied low on the driving side and each met by a spare buffer at
       both levels. The RTL changes for the ports alone (commit 803682a) and
       no function changes. A mutant that flips a spare output's tie
       survives, since nothing reads it, and is listed among the
       specification's weaknesses.
     - the locked testbench passes unchanged on the RTL and the netlists of
       both levels (sign-off's bench and gatesim, b12 and t22); the
       partition's abstract and its three timing views differ from release
       1.2's in the eight spare pins alone
   * - E7
     - The channels hold ``clk`` registers (the mirror, 557 um2) and ``pclk``
       registers (the APB registers, 192 um2, and 180 um2 in the margins).
       A spare ``clk`` flop reclocked to ``pclk`` for an APB change stays in a
       ``clk`` chain, and at FF the ``pclk`` registers arrive at 51 to 64 ps
       against 212 to 281 ps for ``clk``, so that shift link misses hold by
       over 100 ps. The constraints false-path hold between the clocks and
       the scan shift check runs at zero delay, so neither sees it.
     - serious
     - A top group within reach of a ``pclk`` register also holds two spare
       flops behind a clock gate on ``pclk``, stitched into the ``pclk``
       chain. The ECO stage never reclocks a spare.
     - the spare map's clock and chain columns (the 8 ``pclk`` spare flops
       in bit 45, the ``pclk`` chain; the map refuses a ``pclk`` spare in a
       ``clk`` chain, ``make top-spare-map-fails``), and the scan shift check
       through all 46 chains, 72,773 flops, spare flops included (t22)
   * - E8
     - Both trees are built to 25 ps of skew, the top's ``clk`` registers
       spread over 68 ps at FF, and hold at FF is +9.7 ps at the top and
       +10.6 ps in the partition. A spare flop whose leaf arrives 10 ps away
       from the register that it stands in for misses hold at its inputs or
       its loads, and a metal-only change cannot place a delay cell.
     - serious
     - The ECO picks a spare flop by its clock arrival at FF as well as by
       its wire delay at SS, each group holds a hold delay cell
       (``HB1xp67``), and the stage times its result at SS and FF and repairs
       hold with spares only.
     - the trials' timing before and after at SS and FF: x1 +54.87 ps setup
       at SS and +10.26 ps hold at FF before and after; x3 +82.28 to
       +82.30 ps and +10.55 ps. In x2 the picks nearest by wire failed setup
       on the register's enable net (-252 and -59 ps), so the pick now
       counts that wire; no trial needed hold repair.
   * - F1
     - The locked cases keep ``llr_ready`` random and read 0x120 expecting 0
       under a full mask, and ``core_reset`` reads it after back-pressure, so
       the base bench would fail on the changed design in at least 3 of 12
       runs, and no case clears bit 5, so a clear-ignored mutant would
       survive. A change that patches the RTL alone runs no new test.
     - serious
     - One change set patches copies of ``rtl/``, ``tb/`` and
       ``tests/cases/`` (``eco/held``): a port monitor predicts bit 5 of every
       0x120 read from ``llr_valid``, ``llr_ready``, the APB clears and the
       resets, exactly where the stated latency and the crossing make it
       certain, and the directed case ``held`` covers the bit's rules. The
       change's design description runs it in sign-off's bench, gate
       simulation, coverage and mutants.
     - ``make eco-bench`` (12 of 12 runs pass on the patched RTL), ``make
       eco-bench-fails`` (the change's bench fails on release 1.3's RTL, in
       ``errors,held``, both random runs, ``core_reset`` and ``corners``),
       ``make eco-mutants`` (clear ignored, caught by ``held`` alone; flag
       stuck at 0 and event inverted caught), and the change's whole
       sign-off (run t23)
   * - F2
     - The answer register loads read data only when a command is accepted
       and then holds while ``x_ack`` is high. A term joined at its D pin
       would change a held answer two ``pclk`` flops before the APB side
       samples it.
     - serious
     - The read term joins the read data of bit 5 at the OR input of
       ``_27791_``, ahead of the load and hold logic, and the RTL patch sets
       ``read_data[5]`` in the read multiplexer.
     - sign-off's equiv and rtl checks of the change against the patched RTL,
       and the handshake assertion of ``nias_cfg_core`` in the bench (run
       t23)
   * - F3
     - ``llr_ready`` has a minimum input delay of 0 at the top's mean clock,
       and the flat check refers inputs to the flat mean, 11.1 ps earlier at
       FF. A new register fed from the pin could pass the stage and sign-off
       on hold and fail the flat check.
     - serious
     - The event is taken from the merge's own OR2 of the buffered
       ``llr_ready``, its flop's clock arrives 4.1 ps before the output
       valid register's at FF, the stage repairs hold at a 12 ps margin, and
       the flat check runs on the result. The first stage run left that path
       at +23.0 ps at the top and +3.7 ps flat, so a spare hold delay cell
       was added in front of the NOR2, which took it to +35.6 ps at the top.
     - the stage's timing of every touched path and used spare register at
       SS and FF, and the flat check on the change: hold at FF +11 ps
       (function) and +10 ps (shift), the worst of the whole design (runs
       t23, and the stage runs of run record "Held flag change")
   * - F4
     - The stage's scan move takes the spare buffer of the used flop's group
       and of the spare tail head's group. If the edit list has taken that
       buffer, the scan wire hangs on the functional net, as in trial x2.
     - serious
     - The event wire is repeated by the buffers of groups 51, 36, 33 and
       31. The buffers of groups 17 and 48 (used flops) and 52 (the flag's
       tail head) stay free, the stage refuses an edit list that takes a
       buffer that a scan move needs, and its log names each move's scan
       buffer.
     - the stage log (``spare_g17_ff0_scan_in`` on ``spare_g17_buf0``,
       ``spare_g48_ff0_scan_in`` on ``spare_g52_buf0``,
       ``spare_g48_ff0_scan_next`` on ``spare_g48_buf0``), the scan order
       check and the scan shift check through every chain of the changed
       top (run t23)
   * - G1
     - The reviewer's cycle walk of the planned back end stalls inside the
       stated bound: Zc 6, Ncb 145, F 15, RV 3, P 23 with 8 data symbols at
       64QAM, where both run ends are one-position words next to another word
       of bank 0, 17 to 34 stalls a piece; also Ncb 161, Zc 8, F 31 and Zc 80,
       Ncb 1,025, F 607 (P 29, 6 symbols).
     - serious
     - Not reproduced in the RTL. The back end's testbench runs these
       geometries (set ``review``) with no stall and no source cycle held.
       The bound rests on the counting argument and measurement, not on a
       proof, as the Throughput budget says.
     - ``make back-stress``, set ``review``: 4 blocks, 0 stall cycles
   * - G2
     - The burst figures have no margin and rest on slot timing that the plan
       did not state. With one more register stage between emit and issue,
       Zc 18, Ncb 472, F 144, RV 2, P 23 with 12 symbols stalls 10 cycles a
       piece.
     - moderate
     - The Back end section gives the timing: a word stands in its slot from
       the cycle after its emit and can issue in that cycle, and a slot taken
       in a cycle takes the next word in the same cycle.
     - ``make back-stress``, set ``review``, which holds that geometry
   * - G3
     - The partition's utilization already stood at the floorplan check's
       bound, so the added slots push it over in the frozen outline.
     - moderate
     - Open. The outline stays frozen by the die goal; the routed figure is
       57.0% on b14 against 53% +- 3 and stands in ``signoff/pending``.
     - the boundary check on b14 (fails on that item)
   * - G4
     - ``pready`` cannot be low at an edge that follows the fall by less than
       the output budget and the path delay, so a write completing then is
       seen complete and lost with the reset.
     - serious
     - The interface gives the 5.5 ns (1 ns inside, 4.5 ns budget) and the
       outcome of such an access; the constraints bound the pin-to-``pready``
       path to the core period plus the APB budget.
     - sign-off's slack and exceptions checks on t24; the testbench's
       ``apb_pulse`` (falls 7 ns after an edge)
   * - G5
     - A pulse of exactly one period whose fall and rise both lie in sampling
       windows can be missed by the synchronizer while the pin resets part of
       the slave.
     - moderate
     - The interface asks for a pulse that covers a ``pclk`` edge by the setup
       and hold time; the specification lists the weakness.
     - none; RTL simulation has no sampling window
   * - G6
     - Two outcome rows disagreed for a write that the master holds through
       the reset.
     - minor
     - The row of a write in progress at the fall now says that a write held
       through the reset is served after the resend.
     - the testbench's ``apb_pulse`` (held CONFIG write)
   * - G7
     - A short ``rst_n`` pulse during the last messages of an APB-reset resend
       could let the resend's end message open ``desc_ready`` with a partly
       cleared mirror.
     - moderate
     - Open: not checked against the RTL, and listed in the specification's
       Known weaknesses.
     - none
   * - H1
     - The plan gave 68 back-end gates, but its list of gated groups sums to
       60 (32 queue entries, 6 packing words, 12 bank slots, 2 hold
       registers, 8 bank stages).
     - minor
     - The 68 count the slice's and the front end's 8 gates too. The
       specification now tables the 60 back-end gates by group.
     - the gate count of run b15 (68 ``ICGx1`` outside the spare groups)
   * - H2
     - The stated margin of the routed utilization reads from 55.0%, while the
       layout with its spares stands at 55.2%.
     - minor
     - The boundary check counts spares apart, as fill, so its figure is
       55.0%; the Known weaknesses now give both figures and the 0.4 points
       that repairs move between builds.
     - the boundary check on b15
   * - H3
     - The plan said each ungated-reset register is read behind a valid flag
       or a mask that resets, but the slot, hold and stage masks lose their
       reset too.
     - minor
     - The specification now says that each such mask loads in the same
       cycle as its valid flag and is read only behind it; only the packing
       word's mask resets.
     - test=core_reset and the four-state run (``make sim4``)
   * - H4
     - The plan gave no enable for the gates. A slot enable without the stall
       term overwrites a full slot, and a packing enable that packs the LLR
       at the step that emits puts the next word's first LLR in the wrong
       lane.
     - minor
     - The specification tables each group's enable: a step (which the stall
       holds back) that emits into the slot's bank, and a step that does not
       emit, since an aligner emits ahead of the word's edge.
     - ``make back-stress`` (combined contents against the model on 312
       blocks) and the top's bench
   * - J1
     - The plan set no point at which the combiner is empty at a code block's
       end. An aborted block's last words, issuing up to 8 cycles after its
       last RE, would set the flags of the next block's buffer and write into
       it, and a drain that starts at once would read words before their last
       write.
     - serious (text)
     - The back end already acts on ``JOB_END``, ``JOB_ABORT`` and a first
       ``JOB_REP`` that finds a block open only when every slot, hold register
       and bank stage up to the write is empty. The specification now says so.
     - the back end's assertion that no bank reaches its macros without an
       active buffer, in every bench run (test=errors, test=random,
       test=core_reset abort and end blocks), and ``make back-stress``
       (431 blocks, combined contents)
   * - J2
     - Read as overriding the held-row rule, the priority pick could move a
       word into the hold register in the cycle it goes as the held word's
       second word, which adds it twice.
     - moderate (text)
     - The held-row rule applies to both picks, and the picked word is never
       the second word. The specification now says so.
     - the combiner's order assertions and ``make back-stress``
   * - J3
     - The text did not say that a second word stays out of the candidates
       until its add.
     - minor
     - Now stated: from its issue to its add it is not a waiting word.
     - ``make back-stress`` and test=small_buffer
   * - J4
     - "A word whose row is in flight needs no read" is wrong for a row in
       the write or post-write stage.
     - minor
     - Now "in the read or add stage".
     - none (text)
   * - J5
     - The Combine loop still gave three cycles from read to write-back and
       used "that window" without defining it.
     - minor
     - The window is now defined once: a read at t is written back at t+3, or
       at t+4 after a skipped write, against the limit of five.
     - the bank's write-back assertions in every bench run
   * - J6
     - The order rule and the aligner text used the index j in two meanings
       (the RE that cannot join a word, and the RE of its last LLR).
     - minor
     - The rule now orders by the RE of the word's last LLR; the order is
       unchanged.
     - test=segment (order-sensitive blocks) and ``make back-stress``
   * - K1
     - Ncb 4,000, beat 249 read at cycle c and ``llr_ready`` low from c+1 for
       30 cycles. If the drained buffer were freed at that read, the next code
       block would clear its flags and read row 0 at c+2 while the beat still
       waits on the macro outputs.
     - serious (text)
     - The drain frees the buffer only once its last beat has moved into the
       output register, and takes the written flags with each read. The
       specification now says so.
     - the bench runs with ``llr_ready`` low at random (test=random,
       test=core_reset, test=config_write, test=corners) and the drain's
       assertion that a waiting beat stays stable
   * - K2
     - The kit's behavioural model of the macro drives its read data unknown at
       every clock edge with the chip enable low, so a beat that waits a cycle
       would leave as unknown.
     - moderate
     - None. The drain relies on the macro holding its read data while its chip
       enable is low, which the specification states for the macro and the
       project's model does. A skid register costs about 50 um2, which the
       frozen outline does not hold. The integration notes name the
       requirement for any macro that replaces it.
     - the same bench runs, on the project's model only
   * - K3
     - Zc 9, Ncb 88, F 3 (fs 69): words 8 and 9 share row 4. The text said the
       filler always takes whole words and that the larger emptying time
       wins, which leaves a tie open; sharing at the filler would put word 9
       into bank 0 beside word 8.
     - moderate (text)
     - The swap shares at the filler only where its figure is strictly larger,
       and with r0f = 8 it never is, so such a row alternates. The
       specification now gives the rule per word and the argument.
     - the argument in the specification, a scratch sweep of the swap rule
       over all 13.1 million legal (Zc, Ncb, F), kept outside the repository,
       with no collision, and ``make back-stress`` (combined contents on 453
       code blocks)
   * - K4
     - Zc 9, Ncb 73, F 8: the text said "positions from 8 Zc on" for the
       combiner and "such a row" for the drain.
     - minor
     - One rule per word (w >= Zc) for the combiner, and 2r + 1 >= Zc for the
       drain's rows. The RTL already followed it.
     - ``make back-stress``
   * - K5
     - Zc 8, F 64, Ncb 129 (fs 0, T 5): the section Stream merge did not
       exclude fs = 0 where Combine did, so streams 0 and 5 would merge by one
       text and not by the other.
     - minor
     - The rule is stated once, under Combine, and fs = 0 never merges above 64
       positions. The RTL already followed it.
     - the back end testbench's reference, which follows the rule
   * - K6
     - The Known weaknesses still gave release 1.7's stalls on buffers of one
       to six positions, and the burst bullet said the sixth word follows the
       first write.
     - minor
     - Both now give release 1.8's figures; the sixth word leaves after the
       third write.
     - none (text)

