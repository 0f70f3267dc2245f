=====================================================
ddsfw: DDS Discovery Pinhole Filter, Design Review
=====================================================

1. Results
==========

The architecture plan was reviewed before design work started. The results
rest on reading the plan against the requirements and working concrete cases
through it, without simulation or flow runs. Rows 1 to 12 come from the review
of the plan, and rows 13 to 15 from a second review of the revised plan. Every
fix is part of the specification in plan.rst and interface.rst.

The table below gives each failing case, its severity, the fix and the run
that covers it. Bench runs are named by their test argument. No testbench run
and no flow run has been made yet, so every cover in the table is still to be
run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An SPDP DATA from a new participant is checked before the participant
       is learned, so it drops. Later SEDP and participant messages find no
       permit, so no discovery and no user DATA ever crosses a zone.
     - serious
     - The check depends on the writer entity ID. The SPDP writer passes
       without a lookup, other built-in writers pass on a known participant
       with a matching address, and only user writers take the port compare
       and the permit probe, each outcome with its own reason code.
     - test=traffic, from empty tables to user DATA passing between two
       zones. Not run yet.
   * - 2
     - A participant announces default unicast 10.1.0.5:7411 and metatraffic
       10.1.0.5:7410, and may list several interfaces. Whichever locator is
       stored, traffic from the other port or interface fails the compare.
     - serious
     - The stored locator is the default unicast locator whose address
       equals the SPDP frame's source, else the first UDPv4 one. The port is
       compared for user writers only. Integration rule: user traffic is sent
       from the announced default unicast port.
     - test=traffic, with a multi-locator SPDP and DATA from the right
       address and the wrong port. Not run yet.
   * - 3
     - Four copies of writer W's SEDP cross the switch and fill all four ways
       of W's permit set, so another writer in that set is refused for the
       whole drive. 100 endpoints seen five times fill the endpoint table.
     - serious
     - An install that finds the same index, generation and entity ID writes
       nothing. The scan finds an equal GUID and updates it in place. A full
       table refuses and counts.
     - test=discovery, with repeated SEDP of one writer and then a second
       writer in the same set. Not run yet.
   * - 4
     - Each queued endpoint costs 513 endpoint-port cycles. A participant
       announcing 20 endpoints fills the 8-entry queue, and lowering
       ``tready`` then runs the ingress at 3 to 8% of line rate for tens of
       microseconds.
     - serious
     - The match queue never lowers ``tready``. A rolling scan serves the
       whole queue in one pass, duplicates are dropped at the queue input,
       and a full queue refuses the announcement and drops its frame, so the
       reliable SEDP writer sends it again.
     - test=burst, 40 SEDP announcements at line rate with ``tready`` high
       throughout. Not run yet.
   * - 5
     - With one slot per hash, some participant is refused with a chance of
       53% at 20 participants and 83% at 30, and it loses every DATA for as
       long as the slot holder lives.
     - serious
     - Three candidate slots per prefix, read once per source prefix, two
       beats before the earliest writer ID, so the record stays at edge 10.
       Refusals are counted, and static permits can admit such writers.
     - test=discovery, with prefixes that collide on one and on two
       candidates and checks at the earliest writer beat. Not run yet.
   * - 6
     - A core reset cleared every table. Participants return with their next
       SPDP, but SEDP is reliable and already acknowledged and is never sent
       again, so all user DATA drops until the participants restart.
     - serious
     - A signature in spare bits tells power-up contents from a warm reset.
       Power-up clears every table, and a warm reset keeps them and moves
       every valid lease forward by 60 s. Parity marks a damaged word invalid.
     - test=reset_core, with a warm core reset in mid-traffic after which
       permitted DATA still passes, and a start from random SRAM contents.
       Not run yet.
   * - 7
     - Frame B of 125 beats carries DATA from a writer without a permit, and
       the core resets at beat 60. Beat 61 is read as a new frame that is not
       DDS, so B gets a pass final record.
     - serious
     - After a core reset the ingress discards beats up to and including the
       first ``tlast`` and gives that frame a drop record. ``tuser`` is held
       on every beat. The packet buffer drops frames that were waiting for a
       final record when the core reset.
     - test=reset_core, with a core reset in mid-frame and the next frame's
       verdict checked. Not run yet.
   * - 8
     - With ``m_axis_verdict_tready`` low and a DATA every three beats, the
       4-entry record queue fills at cycle 19, while checks from beats 12, 15
       and 18 are already in the pipeline and their records have nowhere to
       go.
     - serious
     - A verdict FIFO follows the verdict register, and the ingress
       ``tready`` is driven by credit, counting every record that can still
       arrive, final records included.
     - test=backpressure, verdict back-pressure during back-to-back 24-byte
       DATA submessages with every record checked. Not run yet.
   * - 9
     - Three counter-read frames back to back owe 96 reply words after 24
       input cycles, and a low reply ``tready`` makes it worse. The ingress
       ``tready`` did not account for replies, so replies were lost.
     - serious
     - A frame holds at most 16 commands, and its replies fit a one-frame
       reply buffer. A configuration frame that arrives while replies wait is
       refused and counted, and the host sends it again. The ingress
       ``tready`` never waits on replies.
     - test=config, back-to-back configuration frames under reply
       back-pressure. Not run yet.
   * - 10
     - A steady SEDP stream keeps the endpoint port busy, so a scrub that
       uses idle cycles never runs. A participant with a 1 ms lease that
       retires every two ticks brings its 8-bit generation back in about
       512 ms, and a stale writer entry can then become a permit for the new
       holder of the slot.
     - serious
     - The scrub keeps one cycle in 16 on each table port, and a pass ends
       in fewer than 45,000 cycles, less than one tick.
     - test=burst, with the scrub-overrun counter (counter 28) staying at
       zero under saturated discovery. Not run yet.
   * - 11
     - The slow Liberty gives up to 1.04 ns of hold on the SRAM data and
       bit-mask inputs and 0.85 ns on the address, so a balanced clock needs
       650 to 1,300 delay cells that no budget holds.
     - minor
     - Every SRAM clock is scheduled about 0.8 ns ahead of its registers.
       The read path gains the same 0.8 ns, and setup into the SRAM keeps
       more than 4 ns.
     - The clock-tree stage's report of SRAM clock arrival against the
       registers, and hold at both corners. Not run yet.
   * - 12
     - The unit estimates added up to about 33,800 cells at depth 8, with the
       configuration unit about 1,300 cells low. The depth nearest 32,000 was
       then 4, and the count was still 6 to 10% over.
     - minor
     - The estimate is now about 35,000 cells at depth 8. The first synthesis
       sets the depth, and if no depth reaches 32,000 the planned size is
       corrected to the measured figure, neither padded nor cut.
     - The first synthesis at two depths, recorded in runs/. Not run yet.
   * - 13
     - Endpoint words 0 to 99 are used. Writer W is queued at scan word 10
       and its only compatible reader R 40 cycles later at word 50. Both note
       word 100 as the first free one. W is written to word 100 and R
       overwrites it, so W gets no permit and its SEDP is not sent again.
     - serious
     - When an endpoint is written, every queued endpoint compares with the
       written word as if scanned and drops a choice of free word that was
       just taken. One left without a free word scans once more before it is
       refused.
     - test=discovery, with a writer and its only reader queued together.
       Not run yet.
   * - 14
     - ``rst_core_n`` falls 0.3 ns after the SRAM clock edge of a write. The
       address and control registers clear inside the SRAM hold window (up
       to 1.04 ns), the write reaches a wrong row with correct parity, and the
       tables that a warm reset keeps are damaged.
     - serious
     - Registers that drive SRAM pins have no asynchronous reset, so the
       SRAM inputs change only on clock edges, where static timing covers
       hold.
     - In part test=reset_core, which shows that a warm reset keeps the
       tables in simulation. The hold-window hazard itself is covered by the
       flow's hold check of the SRAM-pin registers at both corners. Neither
       has been run yet.
   * - 15
     - A participant refused by the participant table cannot be admitted by
       a static permit, because a user writer passed only with a participant
       hit.
     - serious
     - A valid static permit whose GUID, IPv4 address and UDP port match
       passes any writer, built-in writers included, without a participant
       hit (interface.rst, section 5.3).
     - test=traffic, with a static permit that admits a writer of a refused
       participant. Not run yet.

The throughput targets (one beat per cycle at the ingress and one check per
four cycles while installs proceed) are covered by test=workload, which has
not been run yet either.
