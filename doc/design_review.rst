=====================================================
ddsfw: DDS Discovery Pinhole Filter, Design Review
=====================================================

1. Results
==========

The architecture plan was reviewed before design work started, by working
concrete cases through it. Rows 1 to 12 come from the review of the plan,
rows 13 to 17 from a second review of the revised plan, and rows 18 and 19
from the change of release 1.1, worked through in the same way. Rows 20 to
25 come from the review of the plan of the 133 MHz grade, rows 26 to 31
from a review of release 1.1 as released, and row 32 from the grade's first
trials. Rows 33 to 38 come from the review of the plan of release 2.1, the
metal-only change, and rows 39 to 42 from a review of release 2.0 as
released. Rows 43 to 47 come from the review of the plan of release 3.0,
the compact derivative, rows 48 to 51 from a review of release 2.1 as
released, and rows 52 to 55 from the floorplan and repair trials of
release 3.0. Rows 56 to 60 come from the review of the plan of release
3.1, the low-power derivative, rows 61 to 64 from a review of release 3.0
as released, and rows 65 to 68 from the trials of release 3.1. Rows 69 to
73 come from the review of the plan of release 4.0, the large-table
derivative, rows 74 to 76 from a review of release 3.1 as released, and
rows 77 to 80, with the correction of row 14, from a review of release 4.0
as released.
Every fix
is part of the specification in plan.rst and interface.rst, which now
hold the change of release 1.1.

Bench runs are named by their test argument. All twelve bench runs pass on the
RTL of the current commit: discovery, parse, burst, collide, warm, cut,
backpressure, config, lease, scrub, workload and grace. The parse and lease runs
cover the parsing rules and lease expiry, which no row below names. The
layout checks were run in the closing whole sign-off run, signoff-5
(runs/signoff_closing.rst).

The table below gives each failing case, its severity, the fix and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A new participant's SPDP DATA drops before the participant is
       learned, so discovery never completes.
     - serious
     - The check depends on the writer entity ID, and the SPDP writer
       passes without a lookup.
     - test=discovery, passed.
   * - 2
     - The port of a multi-locator participant's traffic fails the compare.
     - serious
     - The stored locator is the default unicast locator whose address
       equals the SPDP source, and only user writers compare the port.
     - test=discovery, passed.
   * - 3
     - Repeated SEDP fills a permit set or the endpoint table.
     - serious
     - An install that finds its own key writes nothing, and the scan updates
       an equal GUID in place.
     - test=discovery, passed.
   * - 4
     - A full match queue lowers ``tready`` and starves the ingress.
     - serious
     - The queue never lowers ``tready``, and a full queue refuses the
       announcement and drops its frame.
     - test=burst, 40 SEDP at line rate with ``tready`` high throughout. At
       depth 4, 8 are accepted and 32 refused, counted and dropped. Passed.
   * - 5
     - With one slot per hash, colliding participants are refused.
     - serious
     - Three candidate slots per prefix, and static permits for a refused
       participant.
     - test=collide, passed.
   * - 6
     - A core reset clears the tables, and reliable SEDP is not sent again.
     - serious
     - A signature tells power-up contents from a warm reset, and a warm reset
       keeps the tables.
     - test=warm, random warm resets during traffic keep the tables. Passed.
   * - 7
     - The rest of a frame cut by a core reset passes as a new frame.
     - serious
     - The first frame after a core reset is discarded and dropped.
     - test=cut, passed.
   * - 8
     - Records in flight are lost when the verdict output is back-pressured.
     - serious
     - A verdict FIFO, and ``tready`` driven by credit.
     - test=backpressure, passed.
   * - 9
     - Replies are lost when configuration frames arrive back to back.
     - serious
     - At most 16 commands a frame, a one-frame reply buffer, and refusal of
       a frame that arrives while an earlier one is busy.
     - test=config, passed.
   * - 10
     - A starved scrub lets a stale entry outlive its generation.
     - serious
     - The scrub keeps one cycle in 16 on each table port, and a pass ends
       within 45,000 cycles.
     - test=scrub, three 46,000-cycle ticks under saturated load with
       counter 28 staying at 0. Passed.
   * - 11
     - SRAM input hold at the slow corner needs too many delay cells.
     - minor
     - Every SRAM clock is scheduled about 0.8 ns ahead of its registers.
     - The clock-tree stage's report of SRAM clock arrivals: the SRAM clocks
       lead the register mean by 0.75 to 0.91 ns at the slow corner. Hold
       passes at both corners in the closing run, signoff-5
       (runs/signoff_closing.rst, +0.124 ns slow, +0.053 ns fast).
   * - 12
     - The unit estimates did not reach the planned 32,000 cells.
     - minor
     - The first synthesis sets the depth, and the size is corrected to the
       measured figure.
     - runs/synth_depth.rst, depth 4 at 42,838 cells. Done.
   * - 13
     - Two endpoints queued together choose the same free word, and one
       overwrites the other.
     - serious
     - A queued endpoint claims its free word, and every endpoint write is
       compared with every queued endpoint as if scanned.
     - test=discovery, with a writer and its only reader queued together.
       Passed.
   * - 14
     - A core reset inside the SRAM hold window sends a write to a wrong row.
     - serious
     - The core logic takes a clocked copy of the core reset, asserted two
       edges after ``rst_core_n`` falls. Registers that drive SRAM pins have
       no reset or take that copy on the clock edge, as does every register
       whose output reaches their data inputs, so no SRAM input changes
       between edges and every path from the reset to an SRAM input is
       timed (row 80). The ports take copies that the asynchronous reset
       clears, and go quiet at once (plan.rst, section 7.2).
     - Unit bench pins (scrub clear, install, SPDP write) at both sizes:
       no SRAM-pin register input changes between edges while a core reset
       falls between them. test=warm. ``make reset-timing`` on the final
       layout at both corners, and ``make reset-timing-synth`` on the
       synthesized netlist of both sizes.
   * - 15
     - A static permit cannot admit a writer of a refused participant.
     - serious
     - A matching static permit passes any writer, built-in writers
       included, without a participant hit.
     - test=collide, passed.
   * - 16
     - A DATA submessage in a later IPv4 fragment has no defined verdict. If
       it passes, the receiver reassembles and accepts unchecked DATA. If
       every fragment drops, fragmented non-DDS UDP no longer crosses the
       gateway.
     - serious
     - A fragment at offset 1 is dropped, and so is a first fragment to the
       configuration port, one whose UDP payload begins with 'RTPS' and one
       that ends before the payload's first four bytes. Every other fragment
       passes, because it cannot complete an RTPS message once the first
       fragment is dropped. This changed the parser after the RTL freeze.
     - test=parse, passed. It sends every class of fragment and states each
       final record and the counter changes (verification.rst, section 2).
   * - 17
     - A signature of two spare bits matches one power-up in four, so random
       SRAM contents are kept as tables.
     - serious
     - None needed. The signature has 48 bits in the spare fields of
       participant slots 0 to 7, and any difference clears every table.
     - tests/units, signature bench: with one slot's six bits wrong, chosen
       at random for each of four seeds, every word of all nine SRAMs
       reads zero apart from the rewritten signature. Passed. The
       four-state checks start the arrays from random values as well.
   * - 18
     - Release 1.1. An SEDP announcement whose parameter runs past its DATA,
       in a frame with a bad ``tkeep``, is counted twice in counter 10: the
       extractor counts the runaway parameter and the parser counts the frame
       at its end. The extractor's count lands from 6 cycles before to 8
       cycles after the frame end, and the next frame can start at once, so
       no combinational gate can suppress one count.
     - minor
     - The parser counts an announcement frame at its first malformed event
       and ignores later ones with a sticky bit, cleared one cycle after the
       next announcement starts. That clear comes 10 or more cycles after the
       frame end, after every late count of the frame. An event of the new
       frame in the clear cycle counts whatever the bit holds and sets it.
       Two flip-flops are added.
     - test=parse of release 1.1: PAD lengths 0, 40, 64 and 96 bytes, bad
       ``tkeep`` in the DATA and on a ragged last beat, each frame followed
       at once by another runaway announcement and a frame cut behind its
       writer ID. Passed on 1.1, fails on the 1.0 RTL (make eco-bench-old).
   * - 19
     - Release 1.1. A wildcard static permit (writer entity ID 0) for a
       participant that also announces normally could rank below its
       built-in writers, so that SEDP from an address other than the stored
       one is dropped while user DATA passes.
     - minor
     - A wildcard permit ranks where an exact one ranks, second after the
       SPDP writer, for every writer of its prefix, built-in writers
       included, and an SEDP announcement it covers is taken as from a known
       participant (interface.rst of release 1.1, section 5.3).
     - test=config of release 1.1: built-in and user writers of a known and
       of an unknown participant, the SPDP writer, wrong address, port and
       prefix, a rewrite to an exact permit and back. Passed on 1.1, fails
       on the 1.0 RTL.

   * - 20
     - Grade. Folding the 1.1 patch into the sources stops the ECO flow of
       1.1 (the patch no longer applies) and takes away the 1.0 sources,
       constraints and flow, and a build of the release commit beside the
       grade's lock fails its lock check.
     - serious
     - Both releases are built from a worktree of commit af744d9 in build
       folders of their own and signed off from the project's root with
       configurations that point into the worktree (``flow/releases.mk``).
     - rebuild-2, signoff-rel-1 and signoff-rel-2: final DEF and GDS of
       both releases equal the released sha256, SIGNOFF PASS, every own
       check passed (runs/release_rebuild_2.rst).
   * - 21
     - Grade. One design file cannot serve both periods: at 8.333 ns the
       grade's ingress figure is 7.68 Gb/s and its power period check fails,
       and at 7.5 ns the releases' recorded figures fail.
     - serious
     - The grade's design.json holds 7.5 ns, each release its own copy from
       its commit, and release rebuilds run without ``--record``.
     - signoff-rel-1 and signoff-rel-2 pass the record check against the
       committed rows of 1.0 and 1.1.
   * - 22
     - Grade. At a release run mutants count the design's own bench alone,
       with one mutant of margin in 1.1 (27 of 30 against 26).
     - minor
     - The own-bench figure is read from the first trial RTL on, and a
       survivor that only the locked bench could catch is listed for the
       lock to be renewed.
     - The grade's RTL is 1.1's, so the draw and the figure are 1.1's:
       27 of 30 and 17 of 20 in signoff-7. The rejected hash rewrite fell
       to 26 of 30 (runs/speed_grade_trials.rst).
   * - 23
     - Grade. Sign-off's cell Liberty lacks the input capacitance ranges of
       the kit's release, 0.35 ns on the worst 1.0 path and 4.6% of 7.5 ns,
       so the grade could pass sign-off and miss on the kit's own view. The
       5% trial criterion named no library.
     - serious
     - The grade meets setup on both. ``make kit-timing`` times the final
       layout on sign-off's parasitics with only the cell Liberty changed,
       and the trial criterion is read on the kit's view (plan.rst,
       section 14.3).
     - kit-timing on the final layout of signoff-7: +0.258 ns, passed; its
       bad cases (period cut, sign-off figure moved by 30 ps) failed.
   * - 24
     - Grade. Spare flops with a scan input fail the scan-target check, and a
       ``dont_touch`` flop stops the tree builder.
     - minor
     - Spare flops are plain flops without ``dont_touch``, and the check
       tells spares apart by name.
     - check-floorplan on the grade's placement (signoff-7: 40 plain spare
       flops, none in a chain) and its bad case ``tests/cases/spares_bad.def``,
       which fails on a spare flop in a chain and a plain flop that is no
       spare.
   * - 25
     - Grade. The 1.0 tree parted ``hash_high`` from the hash registers at
       the root, and the path lost 0.36 ns to skew and derates on 2.0 ns of
       unshared clock, which the grade's period cannot spare.
     - serious
     - The family hangs below one buffer of its own before the tree is
       built, and the builder may not copy that buffer.
     - clock_report.rpt of signoff-7: 0.192 ns of reconvergence credit and
       0.03 to 0.06 ns of cost on the ten worst pairs.
   * - 26
     - Release 1.1 review. runs/ named the 1.1 final DEF and GDS by eight
       digits only, so a rebuild could not be checked against them.
     - minor
     - The full sha256 of both stand in runs/release_rebuild_2.rst and in
       ``flow/releases.mk``, which checks every rebuild against them.
     - rebuild-2.
   * - 27
     - Release 1.1 review. The flow's own final timing step read the kit's
       Liberty on the router's extraction and stood 0.42 ns from sign-off,
       and the stage margins were judged by it.
     - serious
     - The final timing step extracts as sign-off does and times one corner
       a session with the parasitics first. The margins are read with
       sign-off's Liberty swapped in.
     - timer-compare on the layout of signoff-7 (3.8 ps setup, 0.4 ps hold)
       and margin-check (place 0.433, tree 0.071, global route 0.196 net
       against 0.560 ns), passed.
   * - 28
     - Release 1.1 review. A grade that passes sign-off by less than the
       Liberty difference could miss on the kit's current view.
     - serious
     - As row 23. The README gives 1.0 and 1.1 at the kit's view as well.
     - kit-timing on 1.0 (+0.312 ns, kit-rel-1), 1.1 (+0.307 ns, kit-rel-2)
       and the grade (+0.258 ns, signoff-7).
   * - 29
     - Release 1.1 review. The kit's extra DRC rules never ran on the 1.1
       GDS.
     - minor
     - ``make drc-extra-1.1``.
     - drc-extra-3: no marker in 3,318 s.
   * - 30
     - Release 1.1 review. Three cases where the locked model and the design
       part were never simulated.
     - minor
     - Each is listed in verification.rst, section 5.3, with a unit bench
       case that shows what the design does.
     - tests/units, announce bench (runaway, cut, inline) and its bad runs.
   * - 31
     - Release 1.1 review. The flow's timing ECO stage has never run on a
       violation.
     - minor
     - The stage now times as sign-off does, setup and hold in sessions of
       their own, and was run on a layout with the clock cut to 7.2 ns. It
       then aimed setup 0.02 ns past zero, priced area lower, repaired hold
       on a miss alone and repeated while a violation remained.
     - eco-trial-1: setup -0.042 to -0.014 ns in one round, not closed.
       eco-trial-3: closed to +0.009 ns in one round. eco-trial-4 (7.1 ns):
       -0.078 ns after three rounds, limited by the clock tree
       (runs/eco_stage_trial.rst); listed in the README.
   * - 32
     - Grade trials. The planned RTL fix of the hash update (byte counts
       side by side) raised global-route overflow at placement from 54 to
       3,523 tracks and stopped the global-route stage at -2.04 ns.
     - minor
     - Not taken. The RTL stays 1.1's and row 25 closes the path.
     - rtl-hash-1 (runs/speed_grade_trials.rst, section 3).
   * - 33
     - Release 2.1 plan. Dropping the parser's own fault from the counter 11
       term counts a whole frame with a rejected IPv4 header in counter 11,
       because ``ipv4 & ~ip_header`` holds for it too.
     - serious
     - Truncation is judged against the total length as read:
       ``ip_header`` is set by every IPv4 first word that is read, and a
       frame stopped before its total length is read counts as cut
       (interface.rst, section 4.3).
     - parse run of the 2.1 bench, cases IHL 4 whole (counter 11
       unchanged), IHL 4 cut and bad tkeep on the EtherType beat (both);
       bench21-1.
   * - 34
     - Release 2.1 plan. A spare flop adds a clock tree sink, which the
       frozen clock tree fails, and stands outside the scan chains.
     - serious
     - No spare flop. The 2.1 RTL keeps its state in the registers of 2.0,
       checked on the reference netlist before any layout work.
     - ``make eco21-registers``: 10,050 registers, exactly those of 2.0;
       the renamed register of ``eco21-registers-bad`` fails
       (eco21-checks-1). Frozen ``clock_tree`` passed (signoff-9,
       signoff-11, release-4).
   * - 35
     - Release 2.1 plan. Cases of the model repairs cannot fail on the 2.0
       RTL, and the listed cases missed the parser fault with a cut.
     - minor
     - Counter cases fail on the 2.0 RTL, repair cases with the 2.0 model,
       each run on its own message. The parser faults with a cut are cases
       of their own.
     - ``make eco21-bench-old``: the parse run fails on the 2.0 RTL with 14
       counter 11 messages, discovery and parse fail with the 2.0 model
       (bench21-1). Cases of types i and v give 2.0's outcome and guard the
       rule.
   * - 36
     - Release 2.1 plan. With 2.1 at the root, the sign-off of 2.0 judges
       its netlist against the 2.1 RTL and runs cases that fail on it.
     - serious
     - 2.0 stays at the root. The 2.1 RTL, model and bench are a patch in
       ``eco/`` applied to a copy, and the ECO is a script on the 2.0
       database.
     - signoff-10: 2.0 rebuilt to its released final DEF and GDS and
       signed off without the record changing.
   * - 37
     - Release 2.1 plan. A branch up to 259 um long on a net of the
       frame-end length compare adds about 45 fF that a metal-only change
       cannot buffer at the tap, against +0.258 ns on the kit's Liberty.
     - serious
     - Taps chosen by slack on both Liberties against the branch cost
       before routing, long branches on Metal4 and Metal5, the kit's
       Liberty in the check after routing.
     - Tap report of eco21-1: the length term loses 0.652 ns of 1.503 ns on
       sign-off's Liberty and 0.657 ns of 1.347 ns on the kit's. Setup after
       the change +0.560 ns (signoff-9) and +0.258 ns on the kit's Liberty
       (``make kit-timing``).
   * - 38
     - Release 2.1 plan (product risk). Strict parameter lengths would drop
       the discovery of DDS implementations of 2019 and earlier.
     - serious
     - The rounding stays and is the specified rule for inline and
       discovery lists (interface.rst, section 4.2). The model rounds too.
     - discovery run, unpadded lengths in SPDP, SEDP and inline QoS lists
       in both byte orders, and the random frames of the parse run
       (bench21-1).
   * - 39
     - Release 2.0 review. Nothing says what the chip's metal fill costs
       the block's timing.
     - minor
     - Density of each metal layer measured on the 2.1 GDS, and the slack
       taken by two fills estimated by extraction (integration.rst,
       section 4.4).
     - density-1; fill-1 to fill-4: worst setup +0.561 to +0.454 ns on
       sign-off's Liberty and +0.258 to +0.243 ns on the kit's.
   * - 40
     - Release 2.0 review. The checks know the spares by their prefix
       alone, so a used spare fails them and a stray one passes.
     - minor
     - The floorplan check and the hand-off read-back take the list of used
       spares, hold every other spare free on its own cluster's tie, and
       have a bad case each. runs/eco_release_2_1.rst lists the spares used.
     - ``make check-floorplan-eco``, ``handoff-check-eco`` and their bad
       cases (eco21-checks-1, signoff-11).
   * - 41
     - Release 2.0 review. The flow's timing ECO stage sizes cells, which a
       metal-only change cannot do.
     - minor
     - The flow notes give the stage for each kind of change (flow notes,
       section 14.2), and the README names them.
     - Reading; the metal-only stage compares every cell before and after
       and fails on any change (eco21-1).
   * - 42
     - Release 2.0 review. The clock tree is not balanced on extracted
       arrivals.
     - minor
     - None in 2.1, because a metal-only change keeps the tree. It stays
       open in the README for the next layout, with the 2.1 figures.
     - clock report of eco21-1: routed arrivals spread 0.361 ns, equal to
       2.0.
   * - 43
     - Release 3.0 review. The logic band loses 18.5 % of its area where
       the die loses 9.4 %, and would start at about 84 % if the units of
       the band kept their share of the cells.
     - serious
     - The floorplan is judged by each region's starting density at
       global placement, and the band must start at 65 % or less. The
       2.1 placement, measured by unit and region, holds 58 % of the cell
       area in the band, not three quarters (runs/compact_floorplan.rst).
     - ``make check-floorplan`` and its bad case (band 62.4 %, channels
       57.8 %, spine 57.2 %; fp-compact-6).
   * - 44
     - Release 3.0 review. A sign-off inside a worktree of the commit
       before the fold fails the new lock on its testbench and model.
     - serious
     - Every release is signed off from the root, with configurations that
       take design, bench and constraints from its worktree. The README
       says that older releases need a full clone.
     - signoff-14 (2.0) and signoff-15 (2.1) from the root after the fold,
       with the released final DEF and GDS, and the same in the release
       run of ``make signoff``.
   * - 45
     - Release 3.0 review. Area and aspect alone pass a die outside the slot
       (1,962 x 1,498 um).
     - minor
     - The locked limits bound the die's width and height.
     - Goals ``die_width_um`` and ``die_height_um`` in every sign-off run
       of 3.0 (signoff-16).
   * - 46
     - Release 3.0 review. A starting utilization of 52 % cannot be met in
       the new outline, so the floorplan check fails on every landing or
       its bar is quietly lowered.
     - minor
     - Each level's settings name its level and its own starting
       utilization, 62 % for 3.0, and the release worktree keeps 52 % for
       2.0. The floorplan check reads the level's limits and targets and
       has a bad case that misses them.
     - ``make check-floorplan-bad``: a floorplan with a fifth of its cells
       twice fails at 74.6 %, and the check passes at 62.14 % (CI).
   * - 47
     - Release 3.0 review. ``cells = 64000`` is the planned size, so
       sign-off bars only past 96,000 cells.
     - minor
     - The limits of 3.0 plan 43,000 cells (bar 64,500). The README gives
       each level's bar as sign-off reads it.
     - Check ``size`` of every 3.0 run (42,900 synthesized cells).
   * - 48
     - Release 2.1 review. The chip may not be able to fill the block to the
       density windows, since the kit takes no waiver.
     - serious
     - The short windows lie in the south row over the band and spine,
       because the fills tried placed whole shapes on a coarse grid with
       1 to 2 um spacing in the narrow room between routes; the SRAMs' own
       metal is dense. A fill of 1 to 5 um shapes at 0.5 um from metal,
       kept off the SRAMs, pins and clock nets, brings every window of a
       copy of 3.0 to 28.0 % or more for 161 ps of setup, most of it on
       one clock-gate enable with a 0.69 mm input net. The signed-off
       block holds no fill (integration.rst, section 17.4).
     - ``make metal-fill-windows`` and ``metal-fill-timing`` on 3.0
       (signoff-21); ``make density-windows-bad``.
   * - 49
     - Release 2.1 review. The README's size rows say "64,000 at most",
       which is not sign-off's bar.
     - minor
     - The README gives each level's planned size and its bar of 1.5
       times that.
     - Reading.
   * - 50
     - Release 2.1 review. The 60.0 mW of 2.x is an estimate without cell
       delays, and 3.0 must be given by the same method.
     - minor
     - The README gives 3.0's power beside 2.1's, from sign-off's power
       check on the same workload, and says what the method leaves out.
     - signoff-21: 59.28 mW (3.0) against 59.98 mW (2.1).
   * - 51
     - Release 2.1 review. The clock tree of 2.x is not balanced on
       extracted arrivals.
     - minor
     - Open for 2.0 and 2.1, whose trees do not change. Release 3.0
       balances its routed tree in a stage of its own (plan.rst, section
       16.5).
     - ``make clock-spread`` on 3.0: 0.174 ns (signoff-21), and its
       bad case on the 0.361 ns report of 2.0.
   * - 52
     - Release 3.0 floorplan trials. Fences that hold the table units in
       the channels push the units they leave out into the band, and the
       nets between band and spine then overrun the 1,266 tracks that
       cross the band's top.
     - serious
     - No unit has a fence; the placer keeps the table units beside their
       macros. The region report counts the crossing nets.
     - fp-compact-1 to fp-compact-7 (runs/compact_floorplan.rst).
   * - 53
     - Release 3.0 area account. Hold repair padded every
       end under 0.10 ns at the tree and global-route stages, and the
       router's repair also padded ends above the margin: 1,906 cells,
       where sign-off's fast hold ended at +0.085 ns.
     - minor
     - The tree stage mends only misses, and the global-route stage pads
       the ends under 0.05 ns to 0.05 ns, the measured loss of 0.045 ns
       at SRAM data inputs from that estimate to sign-off. 882 hold cells,
       fast hold +0.033 ns (runs/signoff_3_0.rst, section 4).
     - signoff-21 and ``make area-account``; trials hold-2 to hold-10.
   * - 54
     - Release 3.0 repair trials. Setup repair of the failing paths alone
       at the tree or the global-route stage leaves long nets on weak
       drivers, whose estimate reads up to twice their extracted
       capacitance, and requirement 11 fails at 7.9 % to 10.6 %.
     - serious
     - The default repair, which also sizes met paths, stays at the tree
       and global-route stages, and the README lists it as open.
       Requirement 11 is met at 4.80 %.
     - hold-6, hold-7 and hold-10 fail ``make rc-correlate``; signoff-21
       passes it.
   * - 55
     - Release 3.0 repair trials. The router's timer and sign-off pick
       different reference registers for the port budgets among hundreds
       within 1 ps of the mean arrival, and the timer comparison failed by
       69.8 ps on 5 output ports while every register agreed within
       0.3 ps.
     - minor
     - The comparison times the ports against sign-off's reference
       registers, read from its constraints of the same corner, and
       reports the flow's own pick. The flow's stages keep their own pick
       (outputs 70 ps pessimistic in hold), listed in the README.
     - ``make timer-compare`` on signoff-21, and its third bad case,
       sign-off's constraints without reference registers.

   * - 56
     - Release 3.1 plan review. The first SRAM lever aimed at the
       participant table, whose 192-bit slot spans three macros under one
       parity bit: its reads are at most 2.5 mW, and a scrub that read one
       macro would check parity against stale data and clear live entries.
     - serious
     - The participant table keeps its whole-slot reads. The levers aim at
       the permit probes and the endpoint scan, which the power map of 3.0
       shows at 7.8 and 5.8 mW (plan.rst, section 17.2).
     - sram-access-1 and power-map-1 (runs/power_map_3_0.rst); the scrub
       and walk unit benches with their parity cases.
   * - 57
     - Release 3.1 plan review. Sign-off builds an SRAM's charge from the
       pins' duties as if independent, so gating a macro's clock or driving
       ``A_REN`` from the enable would read the permit ways' 9.2 mW as
       2.3 mW with the same reads.
     - serious
     - The SRAM pins keep 3.0's drive: ``A_CLK`` runs free and ``A_REN`` is
       the inverse of the write. Every saving comes from fewer enables, and
       the access count by requester is checked against the pins.
     - ``make sram-access`` on 3.0 and 3.1: the accesses give each macro's
       sign-off figure within 1.6 %.
   * - 58
     - Release 3.1 plan review. Limits that left the window, the run's
       length and the SRAMs' Liberty open let a longer run at 25 mW read
       57.1 mW for the same work.
     - serious
     - The locked limits fix the whole run from 0 ns and hold its length to
       219,000 to 221,200 ns. The configuration adds no power key and takes
       the kit's SRAM Liberty.
     - signoff-26: 220,072.5 ns, the same run as 3.0.
   * - 59
     - Release 3.1 plan review. A rebuild of 3.0 at the root would break on
       the first change of the flow, settings or hooks.
     - serious
     - The first commit of the job moves 3.0 to a worktree of cbae719,
       built in its own folder and signed off from the root.
     - rebuild-3 and signoff-25 (runs/release_rebuild_3.rst).
   * - 60
     - Release 3.1 plan review. The discovery and lease comparison had no
       3.0 figure and no common method.
     - minor
     - One side configuration, ``signoff/ddsfw_power_runs.toml``, measures
       both releases on both runs and differs between them only in the
       build folder.
     - power-runs-1, power-runs-2 (3.0) and power-runs-4, power-runs-5
       (3.1).
   * - 61
     - Release 3.0 review. The worst setup end of 3.0 is the enable of
       counter 27's clock gate, on a 0.69 mm net from a ``nand2b_2``.
     - minor
     - The stale clear was decided on the participant read data and
       crossed to the counter bank in the same cycle. The lease sweeper now
       registers the event, and counter 27 counts one cycle later
       (interface.rst, section 10).
     - signoff-26: the gate's enable at +4.88 ns (3.0: +0.457 ns, the
       worst end); the scrub unit bench counts counter 27.
   * - 62
     - Release 3.0 review. The global-route stage's setup sizing of 1,262
       cells stayed only for requirement 11, because the estimate of long
       nets read up to twice their extraction.
     - minor
     - Net by net, most of the error came from the comparison routing the
       stage again. It now estimates on the saved routes, and the stage
       mends the failing paths alone: 30 cells resized on 3.1 instead of
       2,666, 0.11 mW and 190 cells less. The detailed router's layer
       choice for critical nets remains, about 10 % on their capacitance.
     - ``make rc-correlate`` on signoff-26 (4.35 %); trial few-cells-1;
       rc-trial-1 to rc-trial-4 on 3.0.
   * - 63
     - Release 3.0 review. The flow's stages read the output ports 70 ps
       pessimistic in hold against their own reference register.
     - minor
     - The 70 ps is the router's reading of ``-reference_pin`` (the late
       arrival less the common path's credit) against sign-off's (the early
       arrival), not the pick. On 3.0 no output path got a hold cell, and
       29 of the 54 input-path hold cells of the global-route stage came
       from its pick, made before any wire was estimated, 26 ps off the
       mean. Re-reading the reference on the estimated wires, with and
       without moving the output budgets to sign-off's reading, cut port
       hold cells from 58 to 15 on 3.0 but raised the hold cells of 3.1
       from 670 to 942, so neither was taken. Listed open.
     - ref-trial-1 on 3.0; ref-trial-2 and ref-trial-3 on 3.1
       (runs/power_3_1.rst).
   * - 64
     - Release 3.0 review. The filled copy was never through the kit's DRC
       deck, its hold and shift were not timed, and its density windows
       were judged only by the project's own script.
     - minor
     - ``make fill-drc`` runs sign-off's drc with the
       density rules on the filled copy, through a copy of the
       configuration with its own out folder. The main deck finds no
       marker and every window rule is met. The global minimums of Activ,
       Metal1 to Metal3 and the top metals fail over the block alone and
       are left to the chip's fill (integration.rst, section 18.3). ``make
       metal-fill-timing`` times the copy in both modes, setup and hold,
       at both corners on both Liberty files. The window script stays a
       report of figures.
     - fill-drc-1 (fails on the six global minimums
       alone); signoff-26's fill timing: every slack positive, at most
       67 ps of setup and 16 ps of hold lost.
   * - 65
     - Release 3.1 trials. Per-set way codes (1,024 flops) raised the cells
       at the floorplan to 71.4 % and the band to 72.9 %.
     - serious
     - Codes per group of eight sets (128 flops): 63.9 % and 64.8 %, with
       the same probe reads on the workload.
     - ``make check-floorplan`` on each; the probe unit bench.
   * - 66
     - Release 3.1 trials. A scan that restarted nowhere in particular
       wrote new endpoints across the table, so the top of the written
       entries rose fast and the scan still read half of its words.
     - minor
     - An idle scan goes back to entry 0, so new entries are written low.
       Scan reads fall from 0.63 to 0.10 a cycle.
     - sram-access on the trial RTL; the scan unit bench.
   * - 67
     - Release 3.1 trials. The clock balance stage stopped on a hold miss
       of 1 to 19 ps that routing had left, although it made nothing
       worse.
     - minor
     - The stage fails only where it makes hold worse; the timing ECO
       stage mends a miss after extraction.
     - signoff-26; ``make clock-spread`` (0.179 ns).
   * - 68
     - Release 3.1 trials. The survivor of sign-off's mutants that
       removes the scan's skipped reads adds only reads, which no run of
       the testbench can see.
     - minor
     - The scan unit bench counts the endpoint macros' reads and fails on
       it, and on the other two mutants of the change.
     - ``make units`` (scan, with bad cases no_skip and top_zero).

   * - 69
     - Release 4.0 review. The testbench was to change its sizes with no
       rule on who writes it, while the new limits judge capacity figures
       that only the testbench prints.
     - serious
     - The specification's section on 4.0 (plan.rst, section 18) comes
       first. The testbench, the model and the large run list are then
       written from it by an engineer who writes no RTL, committed before
       the RTL changes, and seen to fail on the unchanged RTL. Later
       testbench changes are listed with their reason in
       verification.rst.
     - The large runs on the 3.1 RTL, then on the 4.0 RTL
       (runs/large_bench.rst).
   * - 70
     - Release 4.0 review. The testbench's waits (the lease walk wait, the
       install delay that aims a reset at an install, the tight tick and
       the last permit set) were fixed to the base sizes, so at double size
       two runs would pass without testing their cases, and the runs took
       32.6 of 40 seconds.
     - serious
     - Every wait and bound comes from the package, each run has a cycle
       budget in verification.rst, and one endpoint fill carries the
       capacity, refusal, write-back and last-index cases.
     - Both design files' runs, each set under 40 seconds
       (runs/large_bench.rst).
   * - 71
     - Release 4.0 review. The band under the columns is about 150 um,
       not 300 um, and could not hold the parser and extractor.
     - serious
     - The spine is the main logic region and the band keeps only the
       ingress slice and the verdict and reply port logic; the regions
       are sized from 3.1's area by unit (plan.rst, section 18.6).
     - ``make check-floorplan`` and the region report at global placement
       of ``ddsfw_large`` (runs/large_floorplan.rst).
   * - 72
     - Release 4.0 review. The scrub's worst pass (about 95,000 to 110,000
       of 120,000 cycles) is loaded by no run of the testbench, and a larger
       share would break the participant arbiter's rule.
     - serious
     - A unit bench preloads the tables full (512, 1,024 and 4,096 live
       entries), runs lookups back to back and the lease walk, measures
       the pass and asserts it under one tick. The share stays one cycle in
       16 (plan.rst, section 18.3).
     - ``make units`` at the large size (scrub_full).
   * - 73
     - Release 4.0 review. At depth 4 the endpoint service rate halves
       while the endpoints double.
     - serious
     - The large level's queue is 8 deep, which keeps the base table's
       rate at 120 MHz, 0.94 records per microsecond on idle ports and about
       0.70 while a scrub pass reads the endpoint table (plan.rst, section
       18.4).
     - The burst run of ``design_large.json`` and its refusals.
   * - 74
     - Release 3.1 review. The setup slack on the kit's cell Liberty fell
       from +0.241 ns to +0.073 ns while sign-off's fell only from +0.457 to
       +0.395 ns, and no record named the worst paths.
     - minor
     - The worst paths of 3.1 on both Liberty files are named in
       runs/large_timing.rst, and the way-code select of the probe is kept
       off the path from the set hash to the SRAM address and enable in
       4.0, where it grows to 128 groups.
     - ``make kit-timing`` on 3.1 and on 4.0, with worst-path excerpts.
   * - 75
     - Release 3.1 review. The scan unit bench queued one endpoint at a
       time, while the top of the written entries and the scan's idle
       return to entry 0 meet queued records mid-wrap.
     - minor
     - Scan unit cases with a full queue and with entries written above
       the top by an earlier wrap, at both sizes.
     - ``make units`` at both sizes (scan).
   * - 76
     - Release 3.1 review. Requirement 11 held at 4.35 % with the
       global-route estimate about 10 % high on critical nets that the
       detailed router moves to Metal4 and Metal5, and the 4.0 die has nets
       up to about 2 mm.
     - minor
     - Compared net by net on the first 4.0 layout, the one path outside
       5 % (5.67 %) had a 300 um net on an ``xnor2_1`` that the global route
       put on Metal5 and the router on Metal3 in a channel (86 fF against
       62 fF). The estimate was not given the router's layers; the
       placement margin rose to 0.50 ns, whose repair buffers such nets, and
       all 200 paths then lie within 5 % (worst 3.83 %).
     - ``make rc-correlate`` on signoff-33 and signoff-35
       (runs/large_signoff.rst).
   * - 77
     - Release 4.0 review. A beat with a bad ``tkeep`` stopped the header
       checks and the submessage walk but not the payload to the extractor
       and the configuration unit, so an SPDP or SEDP list cut by it was
       learned and a command behind it ran.
     - serious
     - The payload window ends in the view of the beat with the bad
       ``tkeep``, as at the end of the frame.
     - test=parse and test=config, each ``tkeep`` of ``8'h00``, ``8'h0F``,
       ``8'hFE`` and ``8'h7F``.
   * - 78
     - Release 4.0 review. A core reset inside the power-up clear left the
       signature, written in the clear's first eight cycles, over tables
       not yet cleared, and the next start-up kept random words.
     - serious
     - The signature is written in the clear's last eight cycles.
     - test=cut, a 3-cycle core reset 100 cycles into the clear.
   * - 79
     - Release 4.0 review. A frame cut before its IPv4 total length passed
       uncounted when it was not UDP or not RTPS.
     - serious
     - Truncation is judged from the total length whatever the protocol,
       in the RTL and the model.
     - test=parse, a TCP frame and a UDP frame without RTPS, cut.
   * - 80
     - Release 4.0 review. The registers behind the SRAM inputs took the
       clocked reset on their clear pins. After the buffer tree of the
       reset, their outputs reached the SRAM-pin registers up to 2.26 ns
       after the next edge at the slow corner, so that edge could take a
       write enable with a partly reset address. Static timing leaves the
       arcs from clear pins out, so no check saw it.
     - serious
     - The 21 groups of registers that hold every register whose output
       reaches an SRAM-pin register or a macro input take the clocked reset
       on the clock edge: 890 of the 2,555 flops that it cleared on their
       clear pins.
     - ``make reset-timing``, which failed on the layout before the change
       (setup -2.264 ns at 405 SRAM inputs) and passes after it; ``make
       reset-timing-synth`` at both sizes (runs/reset_timing_large.rst).

The throughput targets are covered by test=workload, which passes at
7.68 Gb/s on the ingress and 3.23 cycles per check.
