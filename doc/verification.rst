=====================================================
ddsfw: DDS Discovery Pinhole Filter, Verification
=====================================================

1. Testbench
============

1.1 Structure
-------------

The top-level testbench ``ddsfw_tb`` (``tb/ddsfw_tb.sv``) drives
``ddsfw_top`` at its ports alone and checks every output against a
transaction-level reference model. It is written from interface.rst and
reaches nothing inside the design. The frame builders and the test traffic
(Ethernet, IPv4, UDP, RTPS, SPDP and SEDP payloads, configuration commands)
are in ``tb/ddsfw_frames.sv``, and the model is ``model/ddsfw_model.sv``.

Every run starts with a power-up, sends the frame that the first core reset
discards, runs one test and ends by reading all 32 counters through the
configuration channel. A run passes when its last line is ``BENCH PASS``,
and a watchdog of 1,500,000 core cycles ends a run that hangs.

The bench has the following parts:

* An ingress driver that sends queued frames with optional idle beats and
  spoilt ``tkeep``, one packet tag per frame, and records the cycle of every
  accepted beat.
* Monitors of the verdict and reply streams, which hold ``tready`` low at a
  set rate and check that an offered record or word stays unchanged until it
  is taken.
* A pass-through checker that predicts ``pt_out_data`` from random input
  words on ``clk_pt``, across resets of either domain.
* A tick driver that toggles ``tick_1ms`` at a set spacing, or a given number
  of times 2 cycles apart, and advances the model's time with each toggle.

1.2 Reference Model
-------------------

The model holds the participant, endpoint and permit tables, the static
permits and the 32 counters. It computes the records, replies and counter
values of each frame when the driver sends the frame. The match queue is
resolved at settle points, after the bench has given the match engine time
to finish a wrap of every queued record, and the lease walk and the scrub are
applied on every tick.

Where interface.rst leaves an order free (section 10), the model gives a
record with an alternative, an optional record, or a counter that is
compared as a sum with its partner (21 with 23, 19 with 22). Counter 25
may also read one above the model for each refused install of a writer and
reader resolved in one settle, because such a pair can compare twice
(interface.rst, section 7.4). The model then takes over the form or count
that the block showed. A test that drives the block into such
a case, for example a burst of announcements against a full match queue,
runs the model in a tolerant mode.

1.3 Checks
----------

The checks made in every run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Records
     - Every record of ``m_axis_verdict`` equals the model's in order, tag,
       pass bit, reason and ``tlast``, and no record is missing or extra.
   * - Replies
     - Every reply word of ``m_axis_reply`` equals the model's, counter
       values included.
   * - Counters
     - All 32 counters read at the end of the run equal the model's.
   * - Latency
     - A check record with no contention leaves within 11 cycles of the beat
       that completes its writer entity ID.
   * - Streams
     - A record or reply word offered without ``tready`` holds until taken.
   * - Resets
     - ``tready`` and both ``tvalid`` are low during a core reset and known
       after it.
   * - Pass-through
     - ``pt_out_data`` follows ``pt_in_data`` by two ``clk_pt`` edges and is
       zero through a pass-through reset.

A test can also state the final record of a frame, that a frame gives no
check record, or the change of some counters over a stretch of traffic.
These statements are taken from interface.rst and checked beside the model's
expectation, so a fault that the model shares with the design still fails
the run.

1.4 Running
-----------

``make bench`` runs every entry of the "plusargs" list in ``design.json`` in
the simulator with seed 1, and ``make bench BENCH_ARGS=+test=NAME`` runs one.
The sign-off command runs the same twelve entries in Verilator, and its
coverage and mutant checks repeat them. The "seconds" entry of
``design.json`` is the budget of 40 s for all runs together in Verilator.

2. Runs
=======

The runs are listed below in the order of ``design.json``. The cycle counts
come from ``make bench`` (simulator, seed 1) on the bench of this document,
and the times from the Verilator runs of the sign-off run of section 5.

.. list-table::
   :header-rows: 1
   :widths: 12 42 30 8 8

   * - Run
     - Covers
     - Main checks
     - Cycles
     - Seconds
   * - discovery
     - SPDP and SEDP from empty tables, locator choice, lease parameters,
       inline QoS ahead of discovery payloads, names from 0 to 140
       characters, empty topic and type names, ignored announcements,
       repeats, a full permit set, the request and offer rules, a writer and
       reader queued together
     - records and counters, one way and one entry for a repeated writer
     - 41,706
     - 1.6
   * - parse
     - VLAN and S-tags, IPv4 options, every reason code, skipped
       submessages, octetsToInlineQos, malformed and truncated frames, an
       announcement cut before its payload, ``tkeep`` faults, malformed frames
       that also carry a bad ``tkeep`` (counted once), every class of
       UDP fragment, configuration from a foreign host, all with idle beats
       and verdict back-pressure
     - fragments give no check record and their stated final record,
       counters 0, 8, 10, 11, 12, 14 and 30 over the fragments, no table
       write from a dropped first fragment
     - 6,634
     - 0.2
   * - burst
     - 40 announcements at line rate, announcements right behind a waiting
       one, the endpoint table filled to 512 entries, write-backs during a
       scrub pass over the full table, refusals for want of an entry, an
       update in place in a full table
     - ingress ready through the burst, counters 18, 19, 20, 24, 26 and 27,
       permit of a refused writer, no permit between two refused endpoints
     - 145,483
     - 4.6
   * - collide
     - prefixes sharing one, two and three candidate slots, a refused
       participant admitted by static permits
     - records at the earliest writer beat, static permits for built-in
       writers
     - 5,941
     - 0.4
   * - warm
     - warm core resets in mid-traffic, discovery straight after start-up,
       ten core resets placed on a permit install
     - tables kept, each cut install whole or absent, the other permit of
       its set intact
     - 55,338
     - 1.7
   * - cut
     - a core reset inside a frame, between frames, with records and replies
       held back and while ``tick_1ms`` is high, pass-through resets alone
     - discarded first frame, records lost in the reset, ``pt_out_data``
       through resets
     - 15,576
     - 0.7
   * - backpressure
     - verdict ``tready`` held low and random during back-to-back checks
     - ingress stops within the FIFO window, no record lost or changed
     - 6,496
     - 0.4
   * - config
     - eight static permits, counter reads, bad and cut commands, the
       command limit, headers with tags and options, reply back-pressure,
       refused frames
     - replies, static permit verdicts, counters 29 to 31
     - 3,957
     - 0.2
   * - lease
     - leases of 0 and 1 ms, clamped leases, a participant in its third
       candidate slot, retire and new generation, stale entries and ways, a
       retire during a flood of INFO_SRC
     - deadline kept on its tick and retired on the next, stale permits
       dropped, counters 17 and 27
     - 194,148
     - 6.1
   * - scrub
     - three ticks 46,000 cycles apart under saturated discovery
     - counter 28 stays at 0, permits intact
     - 108,221
     - 5.3
   * - workload
     - one beat per cycle with a new writer and reader pair every eighth
       frame and a scrub pass beside the installs
     - 7.68 Gb/s at the ingress, 3.23 cycles per check
     - 29,343
     - 1.7
   * - grace
     - a warm core reset with two kept participants, a participant learned
       without a lease parameter, 100,001 ticks 2 cycles apart, two permits
       in the last permit set
     - participants kept at 60,000 and 100,000 ms and retired one tick
       later, counter 17, counter 28 above 0
     - 223,027
     - 9.7

The grace run moves ``now_ms`` in quiet steps. Ticks run 2 cycles apart with
no traffic and stop on a deadline or one tick past it. The check frames
follow 4,000 cycles later, which is time for a walk started behind the
running one to end. A walk of the 256 slots takes about 1,300 cycles on a
quiet port.

The warm run places its resets with the design's timing. A writer and its
reader queued together install the writer's permit when the first of them
is written back, one wrap of the scan after it was queued. The resets follow
the two announcements by 509 to 518 cycles, one cycle later in each round. A
simulation of the warm run (seed 1) with a monitor on the permit table's
install state found three resets before the install, one on the set read,
three in the wait for the read data, one on the way write before its grant
and two just after the write. Two of the ten permits were found written.

3. Own Simulations
==================

The simulations outside the bench are listed below. They run in the
simulator with the kit's cell and SRAM models, from make targets of their
own, and are not part of the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Bench
     - Covers
     - Target
   * - ``tests/scan``
     - Scan shift through the eight chains of a placed or routed netlist
       with zeros, ones and random patterns, chain lengths and no unknown
       scan flop, and a broken copy that must fail on chains 3 and 7 alone.
     - ``make scan-sim``, ``make scan-sim-bad``
   * - ``tests/xcheck``
     - Four-state outputs through reset and start-up on the RTL and the
       synthesized netlist from random SRAM contents, and a run without a
       core reset that must find the outputs unknown.
     - ``make xcheck``, ``make xcheck-bad``
   * - ``tests/units``
     - Unit benches of the table signature and of parity errors, which
       place words in the SRAM arrays directly, of the three cases of
       section 5.3 where the model and the design part, and of the permit
       probes' and endpoint scan's reads (section 9).
     - ``make units``, ``make units-bad``
   * - ``tests/power``
     - The workload run with a monitor that counts each SRAM access by
       requester and checks the counts against the macro pins on every
       edge, and with a dump of every register's and SRAM pin's activity
       for the flow's power estimate. Each has a bad input that must stop
       it.
     - ``make sram-access``, ``make power-estimate-synth``, and their
       ``-bad`` targets

4. Not Reached
==============

The behaviour that no run of the bench reaches is listed below with the
reason. The lines and branches come from ``coverage/uncovered.txt`` of the
sign-off run of section 5.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Behaviour
     - Reason
   * - SEDP announcement refused while the previous one waits for its check
       (counter 23, ``ddsfw_extractor.sv`` overflow and discard)
     - The design cannot reach it. An announcement waits for its check only
       when its DATA carries a very short serialized payload or none, and
       then for one or two cycles, because the check issues as soon as the
       lookup of its message answers. The next announcement needs a DATA of
       at least 24 octets, three beats. The burst run sends announcements
       as close as the format allows, and none is refused.
   * - Words with bad parity (``ddsfw_lease_sweeper.sv``, the scrub's clear
       of a bad entry or way)
     - No port can write one. ``tests/units`` places them in the SRAM
       arrays.
   * - Durability values 4 to 6, taken as 3 (``ddsfw_extractor.sv``)
     - The model keeps the two low bits of the value, so a case would fail
       on the model. The case waits for the model to take such values as 3.
   * - The scrub or an install kept waiting for its table port
       (``ddsfw_lease_sweeper.sv``, ``ddsfw_permit_table.sv``)
     - The scrub is never refused its port, and no run made a probe or the
       scrub take the permit port in the cycle of an install write.
   * - A stale endpoint in the last entry (``ddsfw_lease_sweeper.sv``)
     - No run places a stale endpoint in entry 511.
   * - An inline QoS list without PID_SENTINEL (``ddsfw_qos_skip.sv``)
     - The outcome is not specified.
   * - Frames longer than 16,383 beats, a frame that ends inside its second
       VLAN tag, a window that ends in the view where it starts before its
       start offset (``ddsfw_parser.sv``, ``ddsfw_realign.sv``)
     - No run sends such a frame.
   * - ``MATCH_QUEUE_DEPTH`` other than 4
     - The bench may not override a parameter. Every run keeps at most four
       endpoints queued between settle points, so that its expectations
       hold at every depth.
   * - ``scan_mode`` and ``scan_en`` high
     - Function mode only. ``tests/scan`` shifts the netlist.
   * - ``tick_1ms`` toggles less than 2 cycles apart
     - ``now_ms`` is not specified for them.

5. Sign-off
===========

5.1 Figures
-----------

The figures below come from run bench-1, ``signoff run signoff/ddsfw.toml
--only lock,design,bench,coverage,mutants`` on commit cdf01d6, which holds
the bench of this document and the RTL of the fragment change. The four
checks passed in 285 s together. The whole sign-off runs the same checks
again, and its figures are in the run records named in the README.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Bar
   * - Bench runs passed
     - 12 of 12
     - every run
   * - Verilator run time, all runs
     - 32.6 s
     - 40 s
   * - Line coverage
     - 98.6%
     - 90%
   * - Branch coverage
     - 98.1%
     - 90%
   * - Mutants caught, whole draw
     - 27 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 14 of 20
   * - Verdict latency, worst uncontended
     - 11 cycles
     - 11 cycles
   * - Ingress rate, workload run
     - 7.68 Gb/s
     - 7.68 Gb/s, one beat per cycle
   * - Cycles per check, workload run
     - 3.23
     - 4

The run times were taken while a whole sign-off run shared the machine.

5.2 Mutant Survivors
--------------------

The mutants that no run catches are listed below with the reason, with the
lines that signoff-39 names. None of
them can be shown at a port, and the design and the draw are left as they
are.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Place and change
     - Reason
   * - ``ddsfw_extractor.sv:774``, ``discard`` stuck at 0
     - The discard drops the check result of an announcement refused by an
       overflow. The overflow cannot occur (section 4), so ``discard_count``
       never leaves 0 and the discard never acts. The burst run drives the
       extractor's wait with announcements as close as the format allows.
   * - ``ddsfw_endpoint_table.sv:102``, ``me_gnt`` stuck at 1 in the enable
       of the endpoint macros
     - The write enable is built apart and is unchanged, so the mutant adds
       reads at the match engine's address in cycles that no user was
       granted. A read leaves the array unchanged. The scrub and the match
       engine take the read register three cycles after their own grant,
       one edge before a later read reaches it. The burst run makes
       write-backs meet the scrub's requests during a pass over the full
       table, and every entry survives.
   * - ``ddsfw_realign.sv:145``, constant inverted, ``load_start`` in the
       flush cycle
     - The offset and attribute loaded in a flush cycle are used only while
       a window is open, and every window opens with a start cycle that
       loads both again. The beat emitted in the flush cycle uses the old
       values.
   * - ``ddsfw_sync.sv:17``, ``u_tick_sync.stage2`` not reset
     - The first clock edge after the release loads ``stage2`` from the
       reset ``stage1``, and the sweeper ignores the tick input for the
       first three cycles after the release.
   * - ``ddsfw_realign.sv:212``, ``armed_next`` condition inverted
     - ``armed`` then stays set. It is read only when an abort arrives with
       no window open or starting, and the parser raises an abort only while
       its own window is pending, starting or being armed. The realign stage
       then takes the same branch with the real ``armed``.
   * - ``ddsfw_parser.sv:415``, ``v_walk_on`` stuck at 1 after the RTPS
       version check
     - The failing branch also sets ``stop``, which holds to the end of the
       frame. ``walk_on`` acts only together with a clear ``stop``, and both
       are cleared at the next frame start.

5.3 Model Weaknesses
--------------------

This section describes the model of release 2.0, which stays at the root.
The model of release 2.1 agrees with the design in every case below
(section 7.2).

The model gives another outcome than the design in three cases, so the bench
sends none of them. Each is shown by a variant of the unit bench
``tests/units/ddsfw_announce_tb.sv``, which states the design's records and
counter changes as the expected outcome and notes what the model gives for
the same frame. The figures below come from ``make units`` with seeds 1 to 4,
where all three variants pass. In ``make units-bad`` each variant fails its
own checks and no other on a spoilt input: lists that end within their DATA
(runaway), frames sent whole (cut), and the last inline parameter left
unpadded with its sentinel right behind the value (inline).

The three cases are listed below with the design's outcome, the model's and
the reason for the difference.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - Case (variant)
     - Design
     - Model
     - Reason
   * - An SEDP or SPDP parameter, or an inline QoS list, that runs past its
       DATA, with more DATA behind it in the frame (runaway)
     - The walk goes on. A runaway SEDP or SPDP announcement or inline QoS
       list followed by a built-in writer and a user writer without a permit
       gives three check records (the announcement's, pass with reason 2,
       drop with reason 6) and a final drop with reason 7. Counter 10 rises
       by 1, and counters 2 and 6 count the later records. An SPDP
       announcement behind the runaway list is learned (counter 14 + 1), and
       its participant then passes with reason 2.
     - One check record for the announcement and the final record. The
       later records and their counts are missing, and the SPDP
       announcement behind the list is not applied, so its participant
       drops with reason 5.
     - The model leaves its submessage loop once an extraction fault sets
       the frame drop. The specification leaves open how many check records
       a malformed frame gives, so the design's outcome is allowed.
   * - A runaway list in a whole DATA, then a frame that ends before its
       IPv4 total length (cut)
     - Counters 10 and 11 both rise by 1, with the cut at the end of the
       runaway DATA or behind the writer ID of a later DATA, and with a
       runaway SEDP parameter or inline QoS list. A cut inside the runaway
       DATA makes the announcement ignored, and counter 11 alone rises.
     - Counter 10 alone rises where the design counts both, and the record
       of the later DATA is missing as in the first case. The frame cut
       inside the runaway DATA agrees with the design.
     - The model counts a truncation only in a frame without another drop.
       The parser counts the cut at the frame end unless it found a fault
       itself (``tkeep`` or the submessage walk), while the runaway list is
       found later by the extractor or the inline QoS skip, which count in
       counter 10 apart. The specification gives counter 10 to a malformed
       frame and counter 11 to a truncated one, with no rule for a frame
       that is both.
   * - An inline QoS parameter whose length is not a multiple of 4 (inline)
     - Each length is rounded up to 4 octets, counted from the start of the
       list. An SPDP announcement behind a little-endian list with length 5
       at octetsToInlineQos 16, and behind a big-endian list with lengths 1,
       2, 3 and 6 at octetsToInlineQos 17, is learned (counter 14 + 1) and
       passes with reason 1, and its participant then passes with reason 2.
     - The skip steps by the bare length and reads the padding as a
       header, runs past the DATA and drops the frame as malformed (reason
       7, counter 10 + 1). The participant stays unknown.
     - ``skip_inline_qos`` adds 4 and the length without rounding, while
       the model's walk of the announcement's own list rounds. The
       specification states the 4-octet alignment for the announcement's
       list alone.


The same bench work found three more differences, which no bench sends and
no unit case shows yet. They are listed below for the change that mends the
model.

* The model applies no announcement of a frame that it drops, while the
  specification (interface.rst, section 4.3) keeps announcements earlier in
  a malformed or truncated frame, and the design learns them. A probe with
  an SPDP announcement ahead of a runaway SEDP announcement showed the
  participant learned by the design and not by the model.
* An ``octetsToInlineQos`` below 16 is malformed by the specification
  (section 4.2). The design drops the frame with reason 7 and counts it in
  counter 10. The model gave three drop records with reason 6 and a final
  drop with reason 6.
* The design counts a truncated frame in counter 11 only when the parser
  found no fault of its own (``end_truncated`` in ``ddsfw_parser.sv``),
  while a runaway list found by the extractor or the inline QoS skip counts
  in counter 10 apart. A frame with a parser fault and a cut counts in
  counter 10 alone, and one with a runaway list and a cut in both. The
  specification has no rule for a frame that is both, so neither is wrong,
  but the two paths differ. The design was not changed, since the grade
  keeps the function of release 1.1.

6. Release 1.1
==============

The testbench of release 1.1 is the bench above with the changes of
``eco/release_1_1.patch``, and it keeps twelve runs. The new cases are
listed below. Each states its records and counter changes and is checked
against the changed model as well.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - New cases
     - Result on the 1.0 RTL
   * - config
     - A wildcard static permit (writer entity ID 0): two user writers of an
       unknown participant in one message, a DATA_FRAG and a DATA with writer
       ID 0 pass with reason 4; SEDP and kind ``0xC3`` writers pass with
       reason 4; the SPDP writer keeps reason 1; wrong port, address or prefix
       drop with reason 5; a rewrite to a nonzero ID admits that writer alone,
       and a rewrite to 0 restores the wildcard; valid 0 matches nothing; an
       SEDP announcement covered by the permit is taken and its writer later
       passes with reason 3; for a known participant SEDP and a writer
       without a permit pass with reason 4; counter 4 read before and after
     - fails at the first wildcard case (frame 45)
   * - parse
     - SEDP parameter and inline QoS list past their DATA with a bad
       ``tkeep`` inside the DATA and on a ragged last beat behind a PAD;
       PAD lengths 0, 40, 64 and 96 bytes with a second runaway announcement
       and a DATA straight behind; a frame cut behind its first
       announcement's writer ID with a bad ``tkeep``, straight after a counted
       frame; counter 10 stated for each group
     - fails at the first counter 10 case
   * - all others
     - unchanged
     - pass

``make eco-bench`` runs the changed bench on the changed RTL in the
simulator, and ``make eco-bench-old`` runs the config and parse runs of the
changed bench on the released RTL and requires each to fail on its own
message. Both pass, and their lines are in runs/eco_release_1_1.rst. The
figures of the sign-off run of release 1.1 are given there as well.


7. Release 2.1
==============

7.1 Counter Rule
----------------

Release 2.1 changes counter 11 only. Counter 10 counts a malformed frame once
and counter 11 a frame that ends before its IPv4 total length once, whichever
unit finds the fault, so a frame that is both counts in both. Truncation is
judged against the total length as read, also when the IPv4 header is then
rejected. A frame whose EtherType showed IPv4 and that ends, or is stopped by
a fault, before the IPv4 first word counts as truncated. A frame stopped
before its EtherType is not. Verdicts, records, reason codes and counter 12
are unchanged.

The testbench of release 2.1 keeps the twelve runs and the "plusargs" list of
``design.json``. The discovery and parse runs gain the cases below, and every
other run is unchanged.

7.2 Reference Model
-------------------

The model follows the rule of section 7.1 and now agrees with the design in
the three cases of section 5.3 and the three differences listed after it.
The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Model of release 2.1
   * - Counters 10, 11 and 12
     - Counted apart from flags of the frame. Counter 12 counts a dropped
       fragment that is neither malformed nor truncated.
   * - ``tkeep`` fault
     - The parse stops behind the faulty beat, and every word that ends in
       that beat is read. Truncation is judged again from the EtherType and
       the IPv4 first word read up to that beat. An announcement that runs
       on past the faulty beat is ignored, and one applied by the frame must
       end before it. The commands of a configuration frame end with the
       faulty beat.
   * - Runaway list
     - The walk goes on. Later DATA are checked and counted, and later
       announcements are applied.
   * - Dropped frame
     - Announcements that arrived whole ahead of the fault or the cut are
       applied.
   * - ``octetsToInlineQos`` below 16
     - Malformed, in DATA and DATA_FRAG, as soon as the field has arrived.
       The DATA gives no check record.
   * - Inline QoS lengths
     - Rounded up to 4 octets from the start of the list.
   * - INFO_SRC shorter than 20 octets
     - Malformed.
   * - List that ends with its DATA without PID_SENTINEL
     - Ignored, and the frame is not malformed. The end is counted in whole
       words of the serialized payload.
   * - Frame cut inside its headers
     - A field is used only when it has arrived. A frame cut after the RTPS
       magic and before the version word is malformed unless truncated.

7.3 Testbench
-------------

The testbench reports every difference once and then finds the block's
records and counters again, so that each named case of a run is reported
apart. The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - Records
     - After a difference, a record of a later frame ends the expectations
       of the current one, and a final record drops the rest of its frame.
   * - Counter replies
     - A counter that differs from the model is reported once and then taken
       from the block. The changes that a test states are checked against
       the block's values even in a reply that differs.
   * - Ragged last beat
     - Keeps as many lanes as the beat carries octets, with one octet of
       padding added to a frame that fills its last beat, so that the frame
       length stays the octets sent.
   * - Error limit
     - 60 errors.
   * - Frame builders
     - Inline QoS lists of odd lengths, parameter lists with unpadded
       lengths, and lists that run past their DATA.

7.4 New Cases
-------------

The new cases are listed below by run. Each frame is named in its failure
messages, and each states its final record.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - New cases
     - Main checks
   * - discovery
     - A runaway SEDP, SPDP and inline QoS list followed by a built-in
       writer, a writer without a permit, a permitted writer and an SPDP
       announcement. SPDP and SEDP announcements ahead of a runaway list, a
       cut, a submessage past the message, a bad ``tkeep`` two beats behind
       and an ``octetsToInlineQos`` of 8. SPDP and SEDP announcements behind
       inline QoS lists of lengths 5, 1 to 3 and 6, 7 and 2, and 3, and with
       unpadded lengths in their own lists, in both byte orders. SPDP lists
       without a sentinel at ``octetsToInlineQos`` 16 to 19, and inline QoS
       lists that leave 0 or 4 octets of payload.
     - walk on past a runaway list, counters 1, 2, 6, 10, 11 and 14 stated,
       participants and writers known afterwards
   * - parse
     - ``octetsToInlineQos`` of 0, 4, 12 and 15. The counter cases of
       section 7.5. 200 random frames of one to four submessages from a
       known participant: user and built-in DATA, announcements with unpadded
       lengths and odd inline QoS lists, runaway lists, short
       ``octetsToInlineQos``, submessages past the message and skipped ones,
       with cuts and ``tkeep`` faults behind the last announcement, and a
       probe of every participant announced.
     - counter 10 over the short ``octetsToInlineQos``, counters 10, 11 and
       12 of each counter case

7.5 Counter Cases
-----------------

Each counter case of the parse run is one frame with a final drop with
reason 7. The changes of counters 10 and 11 are stated below, and counter 12
stays unchanged in every case. The last column gives the outcome on the RTL
of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 50 10 10 30

   * - Frame
     - 10
     - 11
     - Release 2.0
   * - IHL 4, and IPv4 version 6, whole
     - +1
     - 0
     - pass
   * - IHL 4 and IPv4 version 6 cut, IHL 4 with the total length past the
       frame
     - +1
     - +1
     - counter 11 moved by 0
   * - bad ``tkeep`` on the EtherType beat, without tags and behind two tags
     - +1
     - +1
     - counter 11 moved by 0
   * - bad ``tkeep`` before the EtherType, on a tag beat before it, on the
       IPv4 first word (without tags, behind one and two tags), on an ARP
       EtherType
     - +1
     - 0
     - pass
   * - cut frame with a bad ``tkeep``, a ragged last beat, a submessage past
       the message, an ``octetsToInlineQos`` of 8, a DATA of 16 octets, an
       INFO_SRC of 16 octets, a UDP length past the IPv4 payload, RTPS
       version 1, and a fragment at offset 1 with a bad ``tkeep``
     - +1
     - +1
     - counter 11 moved by 0
   * - runaway SEDP and inline QoS list, cut behind a later writer ID
     - +1
     - +1
     - pass
   * - runaway SEDP list, cut inside its DATA
     - 0
     - +1
     - pass

7.6 Unit Benches
----------------

The announce variants of ``tests/units`` state the rule of section 7.1 and
check the model against the same statements. The cut variant adds a
submessage past the message, an ``octetsToInlineQos`` of 8 and an IPv4 header
with IHL 4, each in a cut frame that counts in counters 10 and 11. In
``make units-bad`` each variant fails the records, counter and model checks
of the frames that its spoilt input changes and no other.

7.7 Figures
-----------

The figures below come from ``make eco21-bench eco21-units`` (run
bench21-1) and from the whole sign-off of release 2.1, signoff-9 (coverage,
mutants and the Verilator run time).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Bar
   * - Bench runs passed
     - 12 of 12
     - every run
   * - Verilator run time, all runs
     - 17.3 s
     - 40 s
   * - Line coverage
     - 99.47%
     - 90%
   * - Branch coverage
     - 98.53%
     - 90%
   * - Mutants caught, whole draw
     - 27 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 14 of 20
   * - Unit runs, good and bad
     - 32 and 7 as expected
     - every run

The six surviving mutants are those of section 5.2, and the reasons given
there still hold. On the RTL of release 2.0 the parse run fails on the
fourteen cases of section 7.5 whose last column reads "counter 11 moved by
0", and every other run passes. With the model of release 2.0, the
discovery and parse runs fail on the walks past runaway lists, the announcements ahead of a runaway list, a
cut and a submessage fault, the short ``octetsToInlineQos`` frames, the odd
inline QoS lengths and the lists without a sentinel.

``make eco21-bench-old`` runs the parse run on the 2.0 RTL and the
discovery and parse runs with the 2.0 model, and requires each to fail on
its own message.

7.8 Not Covered
---------------

The points below were found while the bench was written and are neither
sent by the bench nor settled by the specification.

* A ``tkeep`` fault in the beat where an announcement ends. The model
  stops with an error when an announcement that it applied reaches the
  faulty beat, so the bench keeps every fault two beats behind the last
  announcement.
* The design treats an ``octetsToInlineQos`` below 16 in a DATA_FRAG as
  malformed, as in a DATA. The model does the same, and the bench sends the
  DATA form alone.
* Zero-length and overlong topic and type name strings are not checked by
  the model.
* A cut configuration frame from a foreign host counts in counter 30, and by
  reading of the RTL in counter 11 as well. No run sends it.
* The unit harness cannot send a bad ``tkeep``, so the unit benches cover
  the counter rule for cuts and parser faults other than ``tkeep`` alone.


8. Release 3.0
==============

Release 3.0 has the function of release 2.1, and the testbench, model and
unit benches of section 7 are now the sources at the root, equal to the
locked testbench and model. CI runs the sign-off command's bench, coverage
and mutant checks on them and the unit benches with their bad cases (make
ci). The figures below come from the whole sign-off of the released 3.0
layout, signoff-21, and are the same as on the first layout (signoff-17).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Bar
   * - Bench runs passed, RTL and netlists
     - 12 of 12
     - every run
   * - Line coverage
     - 99.47%
     - 90%
   * - Branch coverage
     - 98.53%
     - 90%
   * - Mutants caught, whole draw
     - 27 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 14 of 20
   * - Ingress rate, checks, verdict latency
     - 8.53 Gb/s, 1 per 3.23 cycles, 11 cycles
     - 8.53 Gb/s, 1 per 4, 11

The scan shift through all eight chains and the four-state check ran on the
3.0 netlist, and the final netlist was proved equal to the RTL
(signoff-21, and equiv-final-1 on the first layout). The points of sections 5.3 and 7.8 still hold.

9. Release 3.1
==============

Release 3.1 keeps the locked testbench and model of 3.0 and changes the RTL
of the permit table, the endpoint table, the match engine and the lease
sweeper (plan.rst, section 17.3). All twelve bench runs pass on the RTL and
on the synthesized and final netlists. Two unit benches cover the changes
that the testbench cannot see, since they change only which SRAM ways and
words are read. Each counts the reads at the SRAM wrappers' enable pins by
requester. Their runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Bench
     - Covers
     - Bad cases
   * - ``ddsfw_probe_tb.sv``
     - An empty group reads no way; an empty set beside a permit reads
       way 0; one, two and three permits in one set read one, two and four
       ways and hit; one permit in each of the 64 groups; parity errors in
       skipped and in read ways, found, counted and cleared by the scrub;
       a disabled macro's held data never hits; a stale way lowers the code
       one pass after it is cleared; a warm reset reads all ways until the
       first pass; an install while the scrub gathers its group, landed in
       that window by measurement and checked there; no probe skips a live
       word over the run.
     - ``summary_zero`` (codes forced to none, 45 checks fail),
       ``no_gather_raise`` (the gathered install dropped, 4 checks fail).
   * - ``ddsfw_scan_tb.sv``
     - No scan read after the start-up clear; each wrap reads exactly the
       entries below the top and finds its partner there; an idle scan
       restarts at entry 0 and new entries take the lowest free entries; a
       scrub-cleared entry below the top is reused; a warm reset reads all
       512 entries and updates a stored endpoint in place; scrub passes
       read all 512 entries; no valid word at or above the top over the
       run.
     - ``no_skip`` (every scan read made, the 4 read-count checks fail),
       ``top_zero`` (the top held at 0, 16 checks fail).

Both benches were also run against mutated copies of the RTL. The probe
bench catches a dropped gathered raise, a store at the group's first read
and a wrong group index on each side; the scan bench catches the skip
removed (the survivor of sign-off's mutants), a top that is not raised and
an idle scan that does not restart. The figures below come from signoff-26.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Bar
   * - Bench runs passed, RTL and netlists
     - 12 of 12
     - every run
   * - Line coverage
     - 99.40%
     - 90%
   * - Branch coverage
     - 98.50%
     - 90%
   * - Mutants caught, whole draw
     - 27 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 14 of 20
   * - Ingress rate, checks, verdict latency
     - 8.53 Gb/s, 1 per 3.23 cycles, 11 cycles
     - 8.53 Gb/s, 1 per 4, 11

One survivor of the control draw, the endpoint table's read enable stuck
high for scan reads, only adds reads, which no output shows; the scan
bench catches it. The scan bench queues one endpoint at a time, so the
snoop between endpoints queued together, a scrub during a scan and a full
table are left to the testbench's discovery runs. The probe bench lands an
install in a gather for a code of way 0 only. The scan shift through all
eight chains and the four-state check pass on the 3.1 netlist, and the
final netlist was proved equal to the RTL (signoff-26).


10. Release 4.0
===============

Release 4.0 doubles the tables of release 3.1 (plan.rst, section 18). One
testbench and one model serve both design files. ``design.json`` runs them
at the base sizes, and ``design_large.json`` defines ``DDSFW_LARGE``, under
which ``ddsfw_pkg`` gives 512 participant slots, 1,024 endpoint entries and
1,024 permit sets. The testbench and the model read every size, width and
wait from the package, so the same twelve runs test the tables that the
package states. Without the define the runs and checks of release 3.1 are
kept, and their cycle counts are those of 3.1 except in the burst and
collide runs, which carry the new cases.

The testbench and the model need the package constants ``PART_INDEX_BITS``,
``EP_ADDR_BITS``, ``PERMIT_SET_BITS``, ``WAY_GROUP_SETS``,
``MATCH_QUEUE_DEPTH_DEFAULT``, ``CLEAR_WORDS`` and ``SCRUB_BOUND_CYCLES``
beside the sizes, and do not compile against a package without them.

10.1 Sizes and Waits
--------------------

The constants of the testbench and the model are derived as listed below.
Each rule gives the value of release 3.1 at the base sizes.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - Constant
     - Rule
     - Base
     - Large
   * - ``TICK_CYCLES``
     - ``SCRUB_BOUND_CYCLES`` + 15,000, above any scrub pass
     - 60,000
     - 125,000
   * - ``SCRUB_PASS``, ``TIGHT_TICK_CYCLES``
     - ``SCRUB_BOUND_CYCLES`` + 1,000
     - 46,000
     - 111,000
   * - ``SETTLE_CYCLES``
     - ``EP_ENTRIES`` x 375 / 128, about three wraps of the scan
     - 1,500
     - 3,000
   * - ``WALK_WAIT``
     - ``PART_SLOTS`` x 125 / 8, a walk behind a running walk
     - 4,000
     - 8,000
   * - ``STARTUP_LIMIT``
     - the larger of ``WALK_WAIT`` and 4 x ``CLEAR_WORDS``
     - 4,000
     - 8,000
   * - Shortest power-up start
     - ``CLEAR_WORDS`` cycles from the reset release to ``tready``
     - 512
     - 1,024
   * - ``FLOOD_SOURCES``
     - ``PART_SLOTS`` x 75 / 8 INFO_SRC, longer than a walk under that load
     - 2,400
     - 4,800
   * - ``LATE_SLOT``
     - ``PART_SLOTS`` x 5 / 8
     - 160
     - 320
   * - ``SAFE_QUEUE_DEPTH``
     - ``MATCH_QUEUE_DEPTH_DEFAULT``, the endpoints queued between settles
     - 4
     - 8
   * - ``FILL_SPACING``
     - ``EP_ENTRIES`` / ``SAFE_QUEUE_DEPTH`` + 12
     - 140
     - 140
   * - ``INSTALL_DELAY``
     - ``EP_ENTRIES`` - 3, a reset aimed at the install after a wrap
     - 509
     - 1,021
   * - ``INSTALL_WAIT``
     - 16 x ``EP_ENTRIES``, two wraps that request an install at every
       entry
     - 8,192
     - 16,384
   * - Last permit set (grace run)
     - ``PERMIT_SETS`` - 1
     - 511
     - 1,023
   * - Slot index, permit set and permit key in the model
     - ``PART_INDEX_BITS``, ``PERMIT_SET_BITS`` and ``PART_INDEX_BITS`` + 40
       bits
     - 8, 9, 48
     - 9, 10, 49

The model's tables have 2\ :sup:`PART_INDEX_BITS` slots and
2\ :sup:`PERMIT_SET_BITS` sets, so that no index that a hash gives falls
outside them. The watchdog (1,500,000 cycles), the drain limit, the error
limit and the write-back spacing keep their values.

10.2 Hashes
-----------

The model computes the candidate slots and the permit set of both sizes
from the formulas of plan.rst, section 18.2 and interface.rst, section 7.2,
and uses the large ones when ``PART_INDEX_BITS`` is 9. Every run first
checks both sizes against the values below. The base values are those of
interface.rst.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Input
     - Base
     - Large
   * - prefix ``01 0F 4A 1B 00 00 00 01 00 00 00 AA``
     - c0 ``0xF4``, c1 ``0x83``, c2 ``0x61``
     - c0 ``0x0F4``, c1 ``0x083``, c2 ``0x1DE``
   * - prefix ``01 02 03 04 05 06 07 08 09 0A 0B 0C``
     - c0 ``0x0C``, c1 ``0x57``, c2 ``0x8E``
     - c0 ``0x10C``, c1 ``0x157``, c2 ``0x008``
   * - slot ``0x005``, eid ``32'h00000102``
     - set ``0x00B``
     - set ``0x00B``
   * - slot ``0x081``, eid ``32'h12345603``
     - set ``0x04B``
     - set ``0x1D8``
   * - slot ``0x181``, eid ``32'h12345603``
     -
     - set ``0x3D9``

10.3 Runs and Cycle Budgets
---------------------------

Each design file has the twelve runs of section 2, and each run has a cycle
budget. The cycles come from ``make bench`` (simulator, seed 1) on commit
b66464d, and the seconds of each run from sign-off's bench check in
Verilator on commit 250304d, before the cases of the last rows of section
10.5, which lengthen the parse, cut, config and lease runs. All twelve
runs of both design files pass in both. Every run ends under its budget,
the workload run of the base closest at 99 % of it, which holds the run
to 3.0's length. The figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Run
     - Base cycles
     - Base budget
     - Large cycles
     - Large budget
     - Base s
     - Large s
   * - discovery
     - 56,576
     - 65,000
     - 99,793
     - 120,000
     - 0.955
     - 1.892
   * - parse
     - 57,336
     - 65,000
     - 84,855
     - 95,000
     - 0.912
     - 1.385
   * - burst
     - 174,415
     - 210,000
     - 353,637
     - 420,000
     - 4.019
     - 8.105
   * - collide
     - 16,021
     - 20,000
     - 28,768
     - 35,000
     - 0.380
     - 0.507
   * - warm
     - 55,366
     - 65,000
     - 101,643
     - 125,000
     - 1.422
     - 2.048
   * - cut
     - 24,196
     - 30,000
     - 38,755
     - 45,000
     - 0.303
     - 0.594
   * - backpressure
     - 6,498
     - 8,000
     - 8,510
     - 10,000
     - 0.167
     - 0.131
   * - config
     - 7,622
     - 8,000
     - 9,634
     - 10,000
     - 0.175
     - 0.213
   * - lease
     - 194,150
     - 230,000
     - 401,624
     - 450,000
     - 4.404
     - 7.959
   * - scrub
     - 108,223
     - 130,000
     - 249,190
     - 290,000
     - 2.716
     - 4.865
   * - workload
     - 29,345
     - 29,500
     - 34,357
     - 40,000
     - 0.766
     - 1.030
   * - grace
     - 223,031
     - 260,000
     - 243,824
     - 290,000
     - 5.231
     - 4.958
   * - all runs
     - 952,779
     - 1,120,500
     - 1,654,590
     - 1,930,000
     - 21.419
     - 33.268

The seconds of the last row are sign-off's ``rtl_simulation_s`` of each
design file, against the budget of 40 s. On the bench of commit b66464d
they were 23.1 s for the large level in signoff-39 and 15.1 s for the base
in a bench check of its own. The whole sign-off of the large level stayed
under the budget with less than 1 s to spare in section 10.9. The times
move with the load of the machine, and the same twelve base runs took
13.2 s in run large-bench-3 (runs/large_bench.rst). The way code case adds
about 10,000 cycles to the base discovery run and 17,000 to the large one,
so both budgets of the discovery run were raised. The base discovery run
still ends before the first tick at 60,000 cycles.

The workload budget at the base sizes is held by the power window of
``ddsfw_lp`` (219,000 to 221,200 ns at 7.5 ns). At the large size the
workload run is 286,315 ns long (signoff-33). The new cases add about
30,000 cycles to the base burst run and 10,000 to the base collide run,
and the testbench's Verilator build takes about 5 s longer than that of
3.1.

10.4 New Cases
--------------

The new cases are listed below by run. They run at both sizes.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Case
     - Checks
   * - every run
     - The hashes of both sizes against section 10.2. ``tready`` after the
       power-up reset no earlier than ``CLEAR_WORDS`` cycles, since the
       clear writes one address of each single-port macro a cycle.
     - a failure names the hash or the cycles
   * - collide
     - The participant table filled to ``PART_SLOTS`` from one locator.
       Random prefixes are offered for three quarters of the slots, and the
       hash refuses some of them. One prefix is then aimed at each slot left
       free (slots 256 to 511 included at the large size), and eight more
       prefixes are refused by the full table. Every slot is then probed by
       a built-in DATA from its stored locator, in messages of up to 32
       INFO_SRC and DATA pairs. The earlier cases of prefixes that share
       one, two and three candidate slots use the hash of the package's
       size.
     - learned plus refused equals offered, counter 14 by the slots left
       free, counter 16 by 8, ``participant_capacity`` equal to
       ``PART_SLOTS``
   * - burst
     - The endpoint table filled to ``EP_ENTRIES`` with writers of one topic
       from two participants, each writer in a permit set of its own (sets
       512 to 1,023 included at the large size). The write-backs during a
       scrub pass, the refused writer that installs its permit, the two
       refused endpoints that never meet and the update in place of 3.1
       follow on this table. A reader of the fill topic, refused for want
       of an entry, then meets every stored writer, and a check of every
       writer follows.
     - counter 20 by 1, counter 24 by the writers stored, every check
       passes with reason 3, ``endpoint_capacity`` equal to ``EP_ENTRIES``
   * - burst
     - Both owners of the full table refreshed with a lease of 0 ms, a tick,
       and a second tick behind the walk. Every entry, the last index
       included, and every permit way is then stale. Counter 27 is read
       until it has risen by all of them, within two bounds of a pass.
     - counter 17 by 2, counter 27 by ``EP_ENTRIES`` and the ways held
   * - burst
     - ``SAFE_QUEUE_DEPTH`` announcements back to back to an idle queue
       and one more right behind them, all inside one wrap of the scan.
     - the first ones pass with reason 2 and the last drops with reason 7,
       counter 18 by the depth, counter 21 by 1
   * - discovery
     - Way codes from the start-up clear. One permit set is taken in each
       group of the first bank of codes (groups below ``PERMIT_SETS`` /
       16, so sets 0 to 511 at the large size and 0 to 255 at the base),
       at offset group mod 8, with writers solved from the model's hash.
       The groups with index bit 1 clear get a permit in way 0, and the
       groups with bit 1 set then get permits in ways 0 and 1, 96 permits
       at the large size and 48 at the base. Each permit is checked by a
       DATA one to two batches of the queue after its announcement, and no
       tick falls in the case.
     - every check passes with reason 3 and is named by its way, set and
       group

The participant capacity counts each built-in DATA of the probe that
passes with reason 2. The endpoint capacity counts each writer check that
passes with reason 3 on the permit from the fill topic's reader, and the
check of the refused writer on the permit from the reader that it met.
Each figure is printed by one run as ``FIGURE participant_capacity N``
(collide) and ``FIGURE endpoint_capacity N`` (burst), and the run fails
when the figure is not the table size. At the base sizes they read 256 and
512, and the limits of the large level require at least 512 and 1,024.

A stale endpoint in the last entry, which section 4 lists as not reached,
is reached by the burst run's clear of the full table.

10.5 Changes
------------

Every change of the testbench and the model is listed below with its
reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - Waits, bounds and spacings from the package (section 10.1)
     - The lease walk, start-up, scan wrap, scrub pass and queue scale with
       the tables (plan.rst, section 18.3 and 18.4). The fixed waits of 3.1
       would end before the large walk or pass, and the install delay would
       miss the install that it aims at.
   * - Hashes of both sizes in the model, chosen by ``PART_INDEX_BITS``, and
       checked at the start of every run
     - The candidate slots and the permit set change with the 9-bit slot
       index (plan.rst, section 18.2). The model no longer uses the
       package's hash functions, so that the RTL's hash is checked against
       the specification.
   * - Slot index, permit set and permit key widths in the model, and its
       own endpoint record with a slot index of ``PART_INDEX_BITS``
     - The slot index is 9 bits and the permit key 49 bits in 4.0 (plan.rst,
       section 18.2).
   * - Model tables sized by the index widths
     - Every index that a hash gives lies in the model's tables.
   * - ``SAFE_QUEUE_DEPTH`` from ``MATCH_QUEUE_DEPTH_DEFAULT``
     - The queue is 8 deep in 4.0 (plan.rst, section 18.4). The testbench
       may not override the parameter, so the design runs at its default.
   * - Grace run's last permit set ``PERMIT_SETS`` - 1
     - The last set is 1,023 in 4.0.
   * - Lease run's late slot and flood from ``PART_SLOTS``
     - A walk of 512 slots takes about twice as long (plan.rst, section
       18.3).
   * - Burst run's fill with writers of one topic instead of readers that
       match nothing, each in a permit set of its own
     - Each stored entry must be found by a later match whose permit a check
       then finds, so that it counts toward the capacity.
   * - Burst run's fill and clear before the line-rate burst
     - The capacity counts every entry held, so the fill starts from an
       empty table, and the clear empties it again for the 3.1 cases.
   * - Burst run's refusal count taken from its own announcements
     - The fill's refusals come first in the run.
   * - Discovery run's full set started in an empty set
     - At the large size the first writer's set held another permit, so the
       set would fill one writer early.
   * - Start-up bound at power-up
     - The clear writes ``CLEAR_WORDS`` addresses (plan.rst, section 18.3).
   * - Discovery run's writer announced ahead of a submessage fault taken
       from a permit set with a free way
     - At the large size writer ``32'h000D0302`` of the first participant
       falls in the set that the run has filled before (set 334 at seed 1),
       so it can get no permit and its check drops with reason 6
       (interface.rst, section 7.5). The key is raised by
       ``32'h01000000`` until the model's set of the package's size has a
       free way. The large run takes ``32'h010D0302`` (set 270), and the
       base run keeps ``32'h000D0302``.
   * - Discovery run's way code case, with announcements
       ``CODE_SPACING`` = (``EP_ENTRIES`` + 256) / ``SAFE_QUEUE_DEPTH``
       cycles apart (160 large, 192 base)
     - A check reads only the ways that its group's code covers, and an
       install that writes way w raises its own group's code to cover w
       (interface.rst, section 7.5). The codes sit in two banks of
       registers (plan.rst, section 17.3), 64 groups each of the 128 at
       4.0 (section 18.1). A raise that lands in another group shows only
       in a check whose permit no other raise or scrub pass has covered,
       and no run made such a check (section 10.7). The case runs without
       the tolerant mode, so every announcement must be taken. At
       ``FILL_SPACING`` a full queue refused the twelfth writer of the
       case, because a record stayed up to 1,147 cycles in the queue
       against a wrap of 1,024 steps (561 and 512 at the base size).
   * - Counter 25 may read one more for each refused install of a pair
       resolved in one settle, and the block's count is then taken over
     - A queued record compares with a partner's word when the partner is
       written, and again when its own scan reaches that entry if the scan
       has not passed it yet (interface.rst, section 7.4). Each compare of
       a compatible pair requests an install, and a full set counts each
       refusal (section 7.5). Such a pair therefore counts once or twice by
       the position of the scan, where the model counted once.
   * - Truncation in the model judged from the IPv4 total length alone,
       also in a frame that is not DDS
     - Counter 11 counts a frame that ends before its IPv4 total length
       once, whatever else it is, and such a frame is dropped with reason 7
       (interface.rst, section 4.3). The truncation rule is decided first
       (section 4.1).
   * - Parse run's TCP frame and UDP frame to port 9999 without RTPS, each
       with an IPv4 total length of 122 octets and cut after 70
     - By the truncation rule above. Each states a final drop with reason
       7, counter 11 by 1 and counters 10 and 12 unchanged.
   * - An announcement that runs on past a beat with a bad ``tkeep``
       ignored by the model, and the commands of a configuration frame
       ended with that beat. The testbench gives the model the faulty beat
       before the frame.
     - A bad ``tkeep`` stops the parse behind its own beat, and an
       announcement that is itself cut is ignored (interface.rst, section
       4.3). A command cut by the end of the payload is bad and ends the
       command list (section 8.3).
   * - Parse run's SPDP announcements of new participants and SEDP
       announcements of writers of a known participant, compatible with a
       stored reader, each with a ``tkeep`` of ``8'h00``, ``8'h0F``,
       ``8'hFE`` and ``8'h7F`` on the beat ahead of the one that holds
       PID_SENTINEL, then a built-in DATA of each participant and a DATA of
       each writer
     - By the ``tkeep`` rule above. Each cut frame states a final drop with
       reason 7, the built-in DATA a drop with reason 5 and the writer's
       DATA a drop with reason 6. Counter 10 rises by 8 and counters 11, 14
       and 18 stay unchanged.
   * - Config run's frames of two wildcard WRITE_PERMIT commands for
       prefixes unknown to the table, payload octets 42 to 69 and 70 to 97,
       with a ``tkeep`` of ``8'h00``, ``8'h0F``, ``8'hFE`` and ``8'h7F`` on
       beat 6, then a DATA from each permit's address and port
     - By the ``tkeep`` rule above. The payload ends inside the first
       command, so the reply is the header with count 1 and the bad command
       reply of index 1, and the second command never runs. Both DATA drop
       with reason 5, and counters 10 and 31 rise by 1 for each frame.
   * - Cut run's power-up clear cut by a core reset of 3 cycles,
       ``CLEAR_CUT_CYCLES`` (100) cycles after the release. Then
       ``CLEAR_LEARNED`` (60) participants, each in a first candidate slot
       of its own, and two ticks ``QUIET_PASS_CYCLES`` apart, 6 x
       (``EP_ENTRIES`` + ``PERMIT_SETS``), half as long again as a scrub
       pass over tables without endpoints or permits (four cycles an
       address).
     - Either reset can be asserted alone at any time, and a start-up that
       finds no valid signature clears the tables (integration.rst, section
       6, interface.rst, section 7.6). A clear interrupted before its end
       leaves no valid signature, so ``tready`` must rise within 2 x
       ``CLEAR_WORDS`` cycles of the second release. A clear takes 528
       cycles and a warm refresh 1,298 or more at the base size
       (integration.rst, section 6), and 1,040 and 2,578 or more at the
       large size (plan.rst, section 18.3). Counter 14 rises by 60, and
       counters 16, 26, 27 and 28 stay unchanged. The testbench reaches
       nothing inside the design, so the arrays start as the simulator
       leaves them. They start at random in the simulator and in sign-off's
       gate-level runs, and at zero in its RTL runs, where the start-up
       time alone shows a warm refresh.
   * - Unit bench ``ddsfw_pins_tb.sv``, variants scrub, install and spdp.
       The harness records each change, with ``rst_core_n`` low and in a
       time step without a rising edge of ``clk_core``, of the inputs of
       every register that drives an SRAM pin (the ``next_*`` signals of
       the participant, endpoint and permit tables) and of the permit
       macros' enables (``way_enable``), which are combinational at the
       large size. A core reset of 3 cycles falls a fifth of a cycle after
       a falling edge, on a granted write: the scrub clear of a stale entry
       and, one pass later, of a stale way beside a live one (scrub), the
       install of a writer's permit behind its reader (install) and the
       SPDP write of a new participant (spdp). Each case checks the grant
       when the reset falls and that no pin input moved. After the warm
       start the cut write is whole or absent, the live words are kept, and
       a later pass, DATA or probe agrees with the table.
     - A warm reset keeps the tables (interface.rst, section 7.6), and
       either reset can be asserted at any time with no phase to the clock
       (integration.rst, section 6). An input that changes between edges
       can meet the setup window of a flop without reset, and the SRAM can
       then take a wrong address or enable. The check has no bad run. On
       commit 7178922 the RTL fails it in every case at both sizes, and no
       other check fails.
   * - Lease run's flood sent in frames of ``FLOOD_FRAME_SOURCES`` (2,400)
       INFO_SRC, one frame at the base size and two at the large size, with
       the built-in DATA at the end of the last frame. The late
       participant's DATA behind the flood is stated as a drop with reason
       5. The frame builder reports an IPv4 total length that does not fit
       16 bits as an error.
     - The single frame of 4,800 INFO_SRC at the large size was 115,272
       octets, and its total length wrapped to 49,736. Only the first 2,070
       INFO_SRC were parsed, so the lookups ended about 6,200 cycles after
       the tick and the walk reached the late slot in the quiet rest of the
       frame. Under a new source prefix every three beats the table
       maintenance keeps its share of the participant port
       (interface.rst, section 3). A lease walk then takes up to about
       6,200 cycles at the base size (plan.rst, section 2.2) and twice as
       long at the large size, so the participant must be retired before
       the flood ends. Without the ingress pause of the
       participant table, the lookup behind the first one that yields is
       late as well, the lookups then fill the port, and the walk stops
       until the load ends. A copy of the RTL with that pause disabled
       fails the run at both sizes. The stated DATA passes with reason 2,
       and the DATA at the end of the flood comes 12 cycles after its
       writer beat. A check whose own lookup yields to a starved request
       answers one cycle late on the RTL too, and the bench's count then
       reads 12 against its limit of 11, which holds without contention.
       The run therefore sends no DATA right behind a lookup that may
       yield, and such a check is not stated.

The allowance of counter 25 was tried on the discovery run with the earlier
writer left in the full set and its check stated as a drop with reason 6.
The block counted two refusals for the one writer and reader queued
together, and the run passed. No run of either design file now refuses an
install of a pair resolved in one settle.

10.6 On the 3.1 RTL
-------------------

The runs of both design files were run on a copy of the 3.1 RTL whose
package adds only the new constants, with the large values under
``DDSFW_LARGE`` and ``PART_SLOTS``, ``EP_ENTRIES`` and ``PERMIT_SETS`` left
at the base sizes. The twelve base runs pass, in the simulator and in
Verilator. Every large run fails, each on the start-up bound, and the
discovery, burst and collide runs also on their table cases. The record is
runs/large_bench.rst.

10.7 Not Checked
----------------

The install wait, the aim of the warm run's resets and the fill's spacing
at the large size are not measured by the runs. They rest on the timing
that plan.rst, section 18 gives, and the runs that use them pass. The warm
run's resets fall across the installs at both sizes, with 2 of 10 permits
written before the reset. The unit benches use the model, and like the
testbench they compile only against a package that holds the new
constants.

The unit bench ``pins`` runs without delays, so it cannot see a reset
value that reaches an SRAM input late through a register cleared on its
clear pin. ``make reset-timing`` times that on the final layout at both
corners, with the arcs from clear pins enabled, and ``make
reset-timing-synth`` finds no such path in the synthesized netlist of
either size (runs/reset_timing_large.rst).

The survivor of signoff-33 at ``ddsfw_permit_table.sv:325`` inverts bit 1 of
the install's group index in one compare of the first bank of codes, the
compare of group 51 (sets 408 to 415), as ``mutants/mutated.v`` of that run
shows. Group 51 then takes the raises of group 49 and none of its own. No
check of the twelve runs found a permit of group 51 above the code that the
raises of group 49 and the scrub passes had left it, so all of them passed.
The way code case of section 10.4 was added for it and run on a copy of the
RTL with that compare changed by hand (``make bench LEVEL=ddsfw_large
RTL_FILES=... BENCH_ARGS=+test=discovery``). The discovery run fails there
on the permit in way 1 of group 51, as below, and on the counter replies
that follow from it, and passes on the RTL.

.. code-block:: text

   BENCH ERROR 152095500 cycle 18250: frame 195 (permit in way 1 of set
   411, code group 51): expected {tag 6fa pass 1 reason 3}, seen {tag 6fa
   pass 0 reason 6}

The discovery run without the case passes on the same copy. A copy with bit
1 inverted in all 64 compares of the bank fails the discovery run even
without the case, with 48 errors. Sign-off's mutant check with the case
(``signoff run signoff/ddsfw_large.toml --only design,mutants``) catches
mutant 30 in the discovery run with the same message, and 27 of 30 of the
whole draw (16 of 20 of the control draw). The order of the case answers bit
1 alone. A compare that inverts another index bit, or a compare of the
second bank, is not covered by it.

The sign-off bench check of the large design file with the case was run
three times, each against the bench without it on the same machine. The
times are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``rtl_simulation_s``
     - Run 1
     - Run 2
     - Run 3
   * - Bench without the case
     - 30.5 s
     - 33.6 s
     - 28.3 s
   * - Bench with the case
     - 26.1 s
     - 35.7 s
     - 29.6 s
   * - Discovery run with the case
     - 1.2 s
     - 2.6 s
     - 2.1 s

The load of the machine sets the spread. By its cycles the case adds
about 20 % to the large discovery run, or about 0.4 s at the load of
section 10.3.

10.8 Unit Benches of Release 4.0
--------------------------------

Four cases of ``tests/units`` test the large tables at their ports. Each
runs at both sizes with the sizes of the package. ``make units units-bad``
at the root runs the large tables, and ``LEVEL=ddsfw_lp`` or
``UNITS_DEFINES=`` the base. Each case
has a bad run that must fail the checks that ``run_units.py`` names for it
and no other. ``make units units-bad`` passes at both sizes on commit
7eaa647. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Bench, variant
     - Case
     - Bad runs
   * - ``ddsfw_queue_tb.sv``, queue full
     - Two batches of ``MATCH_QUEUE_DEPTH_DEFAULT`` writers and readers of
       one topic, each batch queued at once. The first batch starts at top
       0, so each record that leaves writes its entry above the top while
       the others still scan. The second batch reads the first below the
       top. Every queued record must compare with every entry that the
       table holds when the record is written back. Every scan grant below
       the top must read both macros and no grant at or above it may read,
       with the top kept by the bench from the match engine's writes. Every
       writer's permit is installed and its DATA passes.
     - ``no_skip`` (every scan read made, the read check fails),
       ``planted`` (a writer placed above the top, the meeting check of
       the second batch fails)
   * - ``ddsfw_last_tb.sv``, last parity
     - Slot ``PART_SLOTS`` - 1 with a parity or deadline bit flipped, entry
       ``EP_ENTRIES`` - 1 with its top index bit flipped (bit 117, or 116
       at the base size), and in set ``PERMIT_SETS`` - 1 one way with its
       parity bit and one with its top index bit flipped (bit 48, or 47).
       Each flipped index bit turns a word of a live twin slot into one
       that names the owner with bad parity. After a warm start, which
       reads every entry and way, the slot is unknown to lookups and kept
       by the refresh, the ways pass no DATA and the entry installs nothing
       when the scan reads it, while a good way and entry beside them pass.
       A tick then clears the slot with generation + 1 and the three words,
       and counter 26 rises by 4 and counter 27 by 0.
     - ``no_corruption`` (the words left whole, 9 checks fail)
   * - ``ddsfw_last_tb.sv``, last clear
     - A cold start from random tables whose last words are live. After
       ``tready`` the last address of all nine macros (``CLEAR_WORDS`` - 1
       in the endpoint and permit macros, ``PART_SLOTS`` - 1 in the
       participant macros) holds zero, and the first walk and scrub pass
       read zero there.
     - ``short_clear`` (the clear's last cycle withheld from the tables,
       the 4 endpoint and permit checks fail)
   * - ``ddsfw_load_tb.sv``, load full
     - The worst pass of plan.rst, section 18.3. ``PART_SLOTS`` live
       participants, ``EP_ENTRIES`` entries and 4 x ``PERMIT_SETS`` ways,
       each naming a live participant, are placed in the arrays. Messages
       of 2,000 INFO_SRC submessages keep a lookup every three cycles, and
       one tick starts the pass and the lease walk. The pass must end under
       ``SCRUB_BOUND_CYCLES`` and under 120,000 cycles with one participant
       read per entry and way, the walk inside it, lookups in at least 7 of
       8 of its cycles and no word changed.
     - ``tight_bound`` (the bound set to 16 cycles a read, the bound check
       fails)

The load run prints the pass as ``FIGURE scrub_worst_pass_cycles N``. Its
figures are listed below and are the same for seeds 1 to 4.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Base
     - Large
   * - Scrub reads on the participant port
     - 2,560
     - 5,120
   * - 16 cycles a read
     - 40,960
     - 81,920
   * - Worst pass, cycles
     - 41,494
     - 82,967
   * - ``SCRUB_BOUND_CYCLES``
     - 45,000
     - 110,000
   * - Lease walk inside the pass, cycles
     - 6,140
     - 12,270
   * - Pass cycles with a lookup on the participant port
     - 93.1 %
     - 93.1 %

The large pass stays well under the estimate of about 100,000 cycles. The
walk adds about 1,000 cycles to the share, not 16,000, because a walk read
that is served first delays the pending scrub token and does not take its
place. A trial copy of the bench with every participant expired, so that
the walk also retires every slot, measured 42,054 and 84,199 cycles. It is
not one of the runs.

The run times with 4 simulator threads, one level at a time, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Runs
     - Base
     - Large
   * - The 16 good and 5 bad runs of the new cases
     - 12.7 s
     - 21.5 s
   * - Longest run of the new cases
     - 1.3 s
     - 1.7 s
   * - ``make units units-bad``, 72 runs
     - 32.5 s
     - 54.9 s

10.9 Sign-off
-------------

Run signoff-33, the whole sign-off of level ``ddsfw_large`` on commit
250304d, gives SIGNOFF PASS. The bench check, coverage, mutants and the
gate-level runs of the synthesized and final netlists pass. Its figures
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Bar
   * - Bench runs passed, RTL and netlists
     - 12 of 12
     - every run
   * - Verilator run time, all runs
     - 39.067 s
     - 40 s
   * - Line coverage
     - 99.40%
     - 90%
   * - Branch coverage
     - 98.69%
     - 90%
   * - Mutants caught, whole draw
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 16 of 20
     - 14 of 20
   * - Participant capacity, collide run
     - 512
     - 512
   * - Endpoint capacity, burst run
     - 1,024
     - 1,024
   * - Ingress rate, checks, verdict latency
     - 7.6803 Gb/s, 1 per 3.229 cycles, 11 cycles
     - 7.68 Gb/s, 1 per 4, 11
