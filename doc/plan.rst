========================================================
ddsfw: DDS Discovery Pinhole Filter, Block Specification
========================================================

1. Design
=========

1.1 Function
------------

The filter watches a copy of every Ethernet frame that the gateway switch
carries between vehicle zones and tells the packet buffer which DDS frames may
pass. It parses Ethernet, IPv4, UDP and RTPS, learns participants from SPDP and
endpoints from SEDP discovery, matches writers to compatible readers and keeps
a permit for each matched writer. Each DATA and DATA_FRAG submessage is then
checked against what was learned, and the result leaves on a verdict stream as
a record carrying the switch's packet tag. A 144-bit frame bus from MAC to
packet buffer crosses the block on its own clock and is only pipelined.

The verdict depends on the writer entity ID of the submessage. The SPDP writer
passes without a lookup, so that a new participant can announce itself. A
valid static permit that names the writer's GUID, the IPv4 source address and
the UDP source port passes any other writer, built-in writers included, even
when the participant table holds no entry for it. Other built-in writers pass
when the source participant is known and the IPv4 source address equals its
stored address. A user writer passes only when the participant is known, the
IPv4 source address and UDP source port equal its stored locator, and a permit
for the writer is installed. Each outcome has its own reason code. The exact
decision order, the record format and the frame-level drops are specified in
interface.rst, section 5.

The block also takes configuration frames from one host on a reserved UDP
port. They write eight static permits and read 32 event counters, and the
replies leave on a 32-bit stream (interface.rst, section 8).

The block is one flat level named ``ddsfw`` with top module ``ddsfw_top``, in
IHP SG13G2 at 120 MHz. It synthesizes to 42,838 cells at a match queue depth
of 4 (section 12) and holds nine single-port SRAMs.

1.2 Units
---------

The units are listed below with their sizes. Every module has its own file,
and SRAMs, clock gates and synchronizers sit behind wrappers. The planned
column is the estimate made before the RTL. The synthesized column is a
standalone synthesis estimate of each unit at the slow corner, which leaves out
the effects of synthesizing the whole block, so the column does not add up to
the full count.

.. list-table::
   :header-rows: 1
   :widths: 14 22 38 12 14

   * - Unit
     - Module
     - Function
     - Cells, planned
     - Cells, synthesized (estimate)
   * - Ingress
     - ``ddsfw_ingress``
     - AXI4-Stream slice, tag capture, credit-based ``tready``, discard of
       the first frame after a core reset
     - 600
     - 326
   * - Parser
     - ``ddsfw_parser``, ``ddsfw_realign``, ``ddsfw_qos_skip``
     - Ethernet with up to two VLAN tags, IPv4 with options and fragments,
       UDP, RTPS header, submessage walk, 64-bit realignment, inline QoS skip,
       length guards
     - 6,000
     - 7,526
   * - Extractor
     - ``ddsfw_extractor``, ``ddsfw_crc32``
     - SPDP and SEDP parameter lists, CRC-32 of topic and type names
     - 5,500
     - 6,745
   * - Participant table
     - ``ddsfw_participant_table``
     - three 256x64 macros, three-choice hash, one lookup per source prefix,
       port arbiter
     - 3,000
     - 3,509
   * - Endpoint table
     - ``ddsfw_endpoint_table``
     - two 512x64 macros, port control
     - 800
     - 587
   * - Match engine
     - ``ddsfw_match_engine``
     - endpoint queue with rolling scan, QoS compatibility, install requests
     - 5,000 at depth 8
     - 3,281 at depth 4
   * - Permit table
     - ``ddsfw_permit_table``
     - four 512x64 macros, compare per way, install with hit check
     - 2,500
     - 1,198
   * - Lease sweeper
     - ``ddsfw_lease_sweeper``
     - millisecond time, lease expiry, retire by generation, scrub of stale
       entries
     - 800
     - 800
   * - Checker
     - ``ddsfw_checker``
     - permit probe, static permit compare, verdict records, verdict FIFO
     - 5,000
     - 5,528
   * - Configuration
     - ``ddsfw_config``, ``ddsfw_counters``
     - in-band commands, eight static permits, 32 counters, reply buffer
     - 5,300
     - 5,338 and 3,985
   * - Pass-through
     - ``ddsfw_passthrough``
     - two 144-bit stages on ``clk_pt``
     - 400
     -
   * - Wrappers
     - ``ddsfw_sram_256x64``, ``ddsfw_sram_512x64``, ``ddsfw_clock_gate``,
       ``ddsfw_sync``, ``ddsfw_reset_sync``
     - kit macros and cells
     - 300
     -

The planned estimates added up to about 35,000 cells at a match queue depth
of 8, and the synthesized size of the whole block replaces them (section 12).
The parser is the largest unit. The parser and the extractor hold the critical timing.

2. Check Pipeline
=================

2.1 Stages
----------

The participant lookup is made once per source prefix, when the prefix is
complete in the RTPS header or in an INFO_SRC submessage. It reads the three
candidate slots of the prefix on consecutive cycles, and its result (hit, slot
index, generation, stored address and port) is held for the rest of the
message or until the next INFO_SRC. The writer entity ID of the first DATA in a
message ends 16 bytes after the prefix, so the earliest writer beat comes two
beats after the prefix beat. Each check then needs one probe of the permit
set, whose address is the hash of the slot index and the writer entity ID.

The stages of the worst case are given in the following table. Edges of
``clk_core`` are counted from the edge at which the ingress accepts the beat
that completes the writer entity ID (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Stage
   * - -2
     - prefix beat accepted
   * - -1
     - lookup request registered by the parser, one cycle after the beat
   * - 0
     - writer beat accepted
   * - 1
     - check request registered by the parser
   * - 5, or 6 late
     - participant result registered, 6 cycles after the lookup request, or 7
       when the lookup yields one cycle to table maintenance (section 2.2).
       The check starts, and its permit probe leaves in that cycle while the
       static permits are compared.
   * - 9, or 10 late
     - permit result, 4 cycles after the check starts
   * - 10, or 11 late
     - verdict record in the checker's output register, valid on
       ``m_axis_verdict`` when the verdict FIFO is empty

When the writer beat comes later in the message, the participant result is
already waiting. The check then starts at edge 2, and the record is valid at
edge 7. The testbench measures 7 to 11 cycles from the writer beat to the
record, and the worst case of 11 is the limit of interface.rst, section 5.5.
The probe of a user writer that passed the locator compare is sent even when
a static permit matches, which keeps the static compare off the path into the
permit table. The decision still gives reason 4.

2.2 Port Sharing and Throughput
-------------------------------

A lookup owns the participant port for its three reads, and a check's probe
owns the permit port. On the endpoint and permit ports the scrub goes first
whenever it asks, ahead of the match engine and of installs, and only probes
come before it on the permit port.

On the participant port the other users take the cycles between lookups. These
are the scrub, which is given one cycle in 16, and one read-modify-write
engine, which serves SPDP writes, the lease walk and the warm refresh. When one
of them has waited too long, the next lookup starts one cycle late. The scrub
waits at most 8 cycles and the read-modify-write engine 16. That lookup answers
7 cycles after its request, and the ingress ``tready`` is low for one cycle. A
lookup that is already late never yields, so the extra latency is at most one
cycle. This happens only under a sustained source-prefix load, a new source
prefix every three beats, such as back-to-back 24-byte INFO_SRC submessages.
Under that load an SPDP write waits at most about 120 cycles, and a lease walk
takes up to about 6,200 cycles.

A DATA submessage is at least 24 bytes long, so checks arrive at most once
every three beats, and the permit port keeps most of its cycles for installs
after the scrub's share. The checker can take one check per cycle, well above
the required rate of one check per four cycles while installs proceed.

Verdict records leave through a FIFO after the checker's output register. The
ingress ``tready`` is driven by credit. It stays high while the free FIFO
entries exceed the records that can still arrive from beats that are already
accepted or in the parser, final records included. The FIFO depth and the
bound are given in interface.rst, section 3. Discovery, matching and
configuration never lower ``tready``, because an announcement or a
configuration frame that cannot be taken is refused and counted instead.

3. Tables
=========

The nine macros and their contents are listed below. Generation numbers are 8
bits. Every word carries a valid bit and an even-parity bit over all its bits
except a spare field. A word with bad parity reads as invalid. It is cleared
by the scrub in the endpoint and permit tables and by the lease walk in the
participant table. The SRAMs have no reset. The bit positions of the fields are
given in interface.rst, section 7, because the testbench needs them.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Table
     - Macros
     - Word contents
   * - Participant, 256 slots of 192 bits, three candidate slots per prefix
     - 3 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - valid, parity, spare (signature), generation, GUID prefix (96), IPv4
       address (32), UDP port (16), lease deadline in ms (32)
   * - Endpoint, 512 entries of 128 bits
     - 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - valid, parity, participant index, generation, entity ID, writer or
       reader, reliability, durability, ownership, topic CRC, type CRC
   * - Permit, 4 ways of 512 sets of 64 bits
     - 4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``, one per way
     - valid, parity, participant index, generation, writer entity ID

A participant is named everywhere by its slot index and the slot's
generation. Retiring a participant increments the generation, which makes all
of its endpoints and permits stale at once, without a search. The stale
entries are removed later by the scrub.

Three candidate slots keep refusals rare. With one slot per prefix, the chance
that some participant is refused is 53% for 20 participants. With three
candidates it is about 1% of systems with 30 participants, and 0.2
participants on average with 60 (estimates from the hash being uniform). A
refused participant is counted, and its writers can be admitted with static
permits.

4. Discovery and Matching
=========================

4.1 Extractor
-------------

The parser hands the serialized payload of each SPDP and SEDP DATA to the
extractor, realigned so that the encapsulation header sits in lanes 0 to 3.
The extractor walks the parameter list in the byte order that the
encapsulation names, captures the fields it needs, and computes the CRC-32 of
the topic and type names on the fly. An SPDP announcement goes to the
participant table. An SEDP announcement becomes an endpoint record, which takes
its participant index and generation from the check of its own DATA, and goes
to the match queue. The frame's final record waits until the extractor has
finished with it, because a refused announcement must drop its frame so that
the reliable SEDP writer sends it again.

The extractor keeps pace with the line and has no input FIFO. An SEDP record
waits for the check result of its own DATA, and a second SEDP record that
completes while the first still waits is refused (counter 23).

4.2 Participant Table
---------------------

An SPDP announcement refreshes the slot that already holds its prefix. Else it
takes the first invalid candidate slot, keeping that slot's generation, or is
refused when all three are valid. The stored locator is the announced default
unicast locator whose address equals the frame's IPv4 source, which is the
address that user traffic comes from. The deadline is ``now_ms`` plus the
lease, taken when the slot is written.

The table holds one SPDP record at a time, so one prefix never holds two
slots. An SPDP announcement that completes while the previous one is still
being written is refused and counted with the participants that found no slot
(counter 16).

4.3 Match Engine
----------------

The match engine queues new endpoints, ``MATCH_QUEUE_DEPTH`` deep (4). A
rolling scan reads the endpoint table one word per free cycle, and each word is
compared with all queued endpoints at once, so one pass of 512 words serves
the whole queue. A writer and a reader are compatible when their topic and
type CRCs are equal and the offered QoS satisfies the requested QoS for
reliability, durability and ownership (OMG DDS 1.4, section 2.2.3). Every
compatible pair, in either direction, requests a permit for the writer.

A queued endpoint leaves after one full wrap of the scan. It updates the entry
that holds its GUID, else writes the free entry that it claimed. An endpoint
that ends its wrap without a free entry scans once more, because the scrub can
free an entry behind the scan pointer, and is then refused (counter 20). A
full queue refuses the announcement and drops its frame. The queue never
lowers the ingress ``tready``.

Two endpoints queued together must meet each other and must not choose the
same free entry. A queued endpoint claims the first free entry that it sees,
and the other queued endpoints pass over a claimed entry. Whenever an endpoint
is written, every queued endpoint compares with the written word as if the
scan had read it, which is how a writer and a reader queued together match.

A new endpoint is checked for a duplicate GUID by the scan's comparators once
the compare stage is empty, so no separate comparators are needed. A duplicate
is then dropped and counted (counter 22) a few cycles after it entered the
queue, and until then it holds its queue entry (interface.rst, section 6.3).

4.4 Permit Installs
-------------------

Install requests are served one at a time on the permit port. An install reads
the set, does nothing when a valid way already holds the same participant
index, generation and entity ID, and otherwise writes the first invalid way.
A full set refuses the install and counts it. Endpoint disposal is not
tracked, so a permit lasts until its participant retires.

5. Lease Sweeper and Scrub
==========================

5.1 Lease Expiry
----------------

The millisecond time ``now_ms`` counts ticks of ``tick_1ms`` after a two-stage
synchronizer and restarts from 0 at a core reset. Changes of the synchronized
level just after the reset are ignored, because they come from the synchronizer
leaving its reset value (interface.rst, section 11). Deadlines are compared in
serial-number arithmetic, and lease durations are clamped so that the
comparison cannot wrap.

On each tick the sweeper walks the 256 participant slots in the free cycles of
the participant port and retires each valid slot whose deadline has passed
(valid 0, generation + 1). A slot with bad parity is cleared in the same way
and counted as a parity error (counter 26). A slot can therefore advance its
generation at most once per tick.

5.2 Scrub
---------

A scrub pass starts at each tick. It visits the 512 endpoint entries and the
512 permit sets (2,048 ways). It clears the words whose participant slot is
invalid or holds another generation, and the words with bad parity.

The scrub is given at least one cycle in 16 on each table port, and the pass
length is derived from that share. The table below gives the worst case, with
all entries and ways valid and stale.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Port
     - Scrub accesses per pass
     - Cycles at one in 16
   * - Participant
     - 2,560 reads, one for the slot named by each endpoint entry and way
     - 40,960
   * - Endpoint
     - 512 reads and up to 512 clearing writes
     - 16,384
   * - Permit
     - 512 set reads and up to 512 clearing writes
     - 16,384

The three ports work in parallel, so the participant port sets the pass at
about 40,960 cycles. Lookups can delay single scrub reads by a few cycles, so
the bound is set at 45,000 cycles. In simulation a pass takes 40,956 cycles
when the scrub gets one free participant cycle in 16, 42,800 cycles under
lookups every three cycles, and 15,380 cycles on idle ports, so the bound holds
with about 5% in hand. A tick is 120,000 cycles of ``clk_core``, so a pass ends
well inside its tick even when discovery keeps all ports busy, and the
scrub-overrun counter stays at zero.

Because a slot's generation advances at most once per tick and each pass
ends within the tick in which it started, a stale entry is cleared long
before its 8-bit generation can wrap to a live value. A stale entry is never
reused before the scrub has cleared it.

6. Start-up
===========

The SRAMs are not reset, so after a core reset the block first decides whether
the tables hold valid contents. The spare fields of participant slots 0 to 7
hold a 48-bit signature. The table group reads them and then does one of two
things, while the ingress ``tready`` stays low:

* Power-up clear. When the signature is wrong, the contents date from power-up.
  Every word of every table is written to zero, and the signature is written
  into slots 0 to 7 in the last eight cycles of the clear, so that a clear cut
  short by a reset leaves the signature wrong. All macros are written in
  parallel, which takes 512 cycles.
* Warm refresh. When the signature is right, the tables are kept, because SEDP
  is reliable and is not sent again to a filter that lost it. Every valid
  participant's deadline is moved forward by a fixed grace period, so that
  each participant has time to send its next SPDP before it is retired. Slots
  with bad parity are skipped and left to the next lease walk.


The signature value, the grace period, the bit positions and the start-up
times are given in interface.rst, section 7.6.

7. Clocks, Resets and Modes
===========================

7.1 Clocks
----------

The two functional clocks are unrelated, and no signal crosses between their
domains. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk_core``
     - ``clk_core``
     - 8.333 ns
     - all units but the pass-through
   * - ``clk_pt``
     - ``clk_pt``
     - 8.0 ns
     - the two pass-through stages
   * - shift
     - both clock ports
     - 40 ns
     - all scan flops

``tick_1ms`` is not a clock. It toggles once every millisecond and is
synchronized into ``clk_core``.

7.2 Resets
----------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer (``ddsfw_reset_sync``). A reset of
one domain never affects the other.

A core reset clears all logic on ``clk_core``. The records in flight, the
replies, the static permits and the counters are lost. The tables are kept or
cleared as section 6 describes. No port on ``clk_core`` accepts or offers a
transfer while the core is in reset or in start-up: ``tready`` and both output
``tvalid`` signals are low. After start-up the ingress discards beats up to
and including the first ``tlast``, because that frame's start was not seen,
and gives that frame a drop record.

No SRAM input may change between clock edges, or a write in progress could
reach a wrong row with correct parity and damage the tables that a warm reset
keeps. The core logic therefore takes a clocked copy of the core reset
(``rst_n``), which the reset synchronizer asserts two rising edges after
``rst_core_n`` falls, through two more flops, and releases two edges after
its own release. The registers that drive SRAM pins have no reset or take
``rst_n`` on the clock edge, and so does every register whose output
reaches the data input of such a register or an SRAM pin. Their reset values
leave them on a clock edge and reach the SRAM inputs over paths that static
timing holds to one cycle. A register that ``rst_n`` clears on its
asynchronous pin changes only after the reset's buffer tree, which at the
slow corner is too late for the next edge, so no such register reaches an
SRAM input. The clock gate of the permit table's way codes opens while
``rst_n`` is low, so that the codes take their reset. A write that the
logic has requested when ``rst_n`` asserts reaches the pin registers at the
next edge and completes cleanly, and none follows while the reset is held.
The ports must still go quiet at once, so ``tready`` and both output
streams' ``tvalid`` and ``tlast`` come from copies of their registers that
the asynchronous reset clears. Beats and records that the logic takes in the
two edges before its own reset are lost with the rest. Static timing covers
the clocked reset's paths to every flop it clears, and ``make reset-timing``
times the SRAM inputs with the arcs from clear pins to register outputs
enabled.

A pass-through reset clears both stages to zero, which the packet buffer reads
as an idle bus. The port-level behaviour of both resets is given in
interface.rst, section 11.

7.3 Modes
---------

The sign-off modes are ``func`` and ``shift``. In ``func``, ``scan_mode`` and
``scan_en`` are 0. In ``shift`` both are 1, both clock ports carry the shift
clock, and
``scan_mode`` hands the raw reset ports to the tester instead of the
synchronized resets.

Scan uses mux-D flops in eight chains. The chains as built are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 44

   * - Chains
     - Clock
     - Flops
     - Contents
   * - 0 to 6
     - ``clk_core``
     - 1,377 each
     - the core flops
   * - 7
     - ``clk_pt``
     - 290
     - the 288 pass-through stage flops and the two flops of the ``clk_pt``
       reset synchronizer, which cannot join a core chain

No chain mixes clocks, so no lock-up latch is needed. No chain ends on the
first stage of a synchronizer. Clock gates are
``sg13g2_slgcp_1`` cells behind ``ddsfw_clock_gate`` with the test enable on
``scan_en``. They gate the match queue, the static permits, the counters and
the capture registers.

8. Floorplan
============

8.1 Size
--------

The macro area follows from the kit's macro sizes, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 28

   * - Macro
     - Size
     - Count
     - Area
   * - 512x64
     - 784.48 um x 191.34 um
     - 6
     - 6 x 0.1501 mm2 = 0.9006 mm2
   * - 256x64
     - 784.48 um x 118.78 um
     - 3
     - 3 x 0.0932 mm2 = 0.2795 mm2
   * - Total
     -
     - 9
     - 1.18 mm2

The floorplan was built from the measured cell area. Its figures, from the
layout run of commit d567200, are listed below. The outline is not yet
frozen and is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Quantity
     - Value
   * - Die
     - 2051.52 um x 1577.94 um (aspect 1.300)
   * - Core
     - 2031.36 um x 1553.58 um at (10.08, 11.34), 3.156 mm2
   * - Standard cells at the floorplan, flops counted as scan flops
     - 0.969 mm2
   * - Macros with their halos
     - 1.296 mm2
   * - Utilization
     - 0.969 / (3.156 - 1.296) = 52.10 %

Utilization is defined as standard-cell area at the floorplan over the core
area outside the macros and their halos, and the target is 52 %.

8.2 Macro Placement
-------------------

The macros stand in two columns flush with the north core edge, with their
long sides east-west and their pins on one long edge. The west column holds
the two endpoint macros and the three participant macros. The east column
holds the four permit ways. Macros face each other in pairs across logic
channels of 120 um, the upper one in R0 with its pins facing south and the
lower one in MX with its pins facing north, so that each read-data register
sits at its macro's pins. Back-to-back macros keep a gap of 20 um. The fifth
macro of the west column (a participant macro) has its pins facing south onto
the logic band. The halos are 10 um at the back and sides of a macro and 4 um
at its pin edge. The channel mouths carry placement blockages of 25 % density.

The column heights are as follows:

* West: 2 x 191.34 + 3 x 118.78 + 2 x 120 + 2 x 20 = 1,019 um.
* East: 4 x 191.34 + 2 x 120 + 20 = 1,025 um.

Across the core the columns leave side strips of 56 um at the west and east
edges and a spine of 350.08 um between them, which runs the full height. The
spine carries the pass-through bus on Metal2 and Metal4. Its stage registers
are held in regions a third and two thirds of the way down the spine, so that
each of the three segments is about 520 um. The macros block Metal1 to Metal4,
and Metal5 runs east-west, so north-south routes use the spine or a channel.

The logic band south of the columns, about 520 um high, holds the ingress,
parser and extractor in the west beside the ingress pins, the match engine,
sweeper and configuration in the middle, and the checker, verdict FIFO and
reply logic in the east beside their pins. The read-data registers are held
at their SRAM pins during global placement and end within about 25 um of them
(median), 54 um at worst.

8.3 Pins
--------

Each interface has one edge, as listed below. North and south pins are on the
vertical layers, and west and east pins on the horizontal ones.

.. list-table::
   :header-rows: 1
   :widths: 22 52 10 16

   * - Interface
     - Ports
     - Pins
     - Edge
   * - Ingress
     - ``s_axis_ingress_*``
     - 87
     - west
   * - Verdict and reply
     - ``m_axis_verdict_*``, ``m_axis_reply_*``
     - 54
     - east
   * - Pass-through in
     - ``pt_in_data``, ``clk_pt``, ``rst_pt_n``
     - 146
     - north, on the spine
   * - Pass-through out
     - ``pt_out_data``
     - 144
     - south, below the spine
   * - Core control
     - ``clk_core``, ``rst_core_n``, ``tick_1ms``
     - 3
     - south
   * - Test
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
     - south

The north edge is free only where the spine meets it, so the 146 north pins
share about 310 um of edge, a pitch of about 2.1 um on one layer.

9. Power Grid
=============

The grid has four levels:

* Metal1 rails along the standard-cell rows.
* Metal5 stripes across each macro, connected to the macro's Metal4 supply
  pins. Tracks between these stripes carry the east-west signals over the
  macros.
* TopMetal1 stripes over the whole core, connected down to the Metal1 rails
  and the Metal5 stripes.
* Sparse TopMetal2 stripes that carry the block's supply pins. TopMetal2 is
  otherwise left to the chip.

Signals use Metal1 to Metal5 only. The static IR-drop limit is 3% of the
supply on each rail (VDD and VSS separately), measured from the TopMetal2
supply pins. The block is one flat level, so the whole limit is its own, and
any drop above the pins belongs to the chip. The stripe pitch and widths are
set in the grid script to meet the limit with the activity of the workload
run.

10. Timing Budgets
==================

10.1 Targets
------------

Setup is checked at the slow corner (1.08 V, 125 C) with 5% on-chip variation
(late 1.05, early 0.95). Hold is checked at the slow and fast corners. The
setup uncertainty is 250 ps and the hold uncertainty 50 ps. Port delays are
taken from the mean clock arrival.

10.2 SRAM Paths
---------------

The 512x64 read sets the clock. The SRAM figures below come from the kit's
slow-corner Liberty and are estimates until the clock-tree stage reports the
real arrivals.

* The clock-to-output time is 6.42 to 6.60 ns, or 6.60 x 1.05 = 6.93 ns with
  the late derate.
* The period less uncertainty is 8.333 - 0.25 = 8.083 ns, which leaves
  8.083 - 6.93 = 1.15 ns, about 1.0 ns after register setup, for wire and skew.
* The slow-corner hold on the SRAM inputs is up to 1.04 ns on data and bit
  mask and 0.85 ns on the address. With a balanced clock this would need 650
  to 1,300 delay cells.
* Every SRAM clock is therefore scheduled about 0.8 ns ahead of the registers
  around it. The read path gains the same 0.8 ns and has about 1.8 ns, less
  about 0.18 ns for a scan flop at the capture. The hold that the data path
  must still give falls to 1.04 - 0.8 + 0.05 = 0.29 ns on data and
  0.85 - 0.8 + 0.05 = 0.10 ns on the address, which the launching flop's
  clock-to-output largely covers.
* Setup into the SRAM loses the 0.8 ns and keeps more than 4 ns of slack.
* The read-data registers sit at the macro pins (section 8.2).
* The 256x64 read has about 2.2 ns to spare before the early clock.

Every other stage has a full cycle and crosses at most one region of the
floorplan.

10.3 Port Budgets
-----------------

The port budgets and the time that each leaves inside the block are listed
below. The ports on ``clk_core`` are registered next to their pins. The
pass-through pins reach their stages across about 520 um of spine.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - External delay
     - Inside the block
   * - ``s_axis_ingress_*``, in and out
     - 3.3 ns
     - 8.333 - 3.3 - 0.25 = 4.78 ns
   * - ``m_axis_verdict_*``, ``m_axis_reply_*``, in and out
     - 4.2 ns
     - 8.333 - 4.2 - 0.25 = 3.88 ns
   * - ``pt_in_data`` to stage one, stage two to ``pt_out_data``
     - 3.6 ns
     - 8.0 - 3.6 - 0.25 = 4.15 ns
   * - pass-through stage one to stage two
     - none
     - 8.0 - 0.25 = 7.75 ns over about 520 um

10.4 Stage Margins
------------------

Placed worst slack at the slow corner must reach -0.42 ns, which is 5% of the
core period, before routing starts. The placed worst setup slack at the slow
corner is +0.747 ns. The setup margins of the clock-tree and
global-route stages are fitted from the first complete runs and recorded in
runs/, together with the per-layer R and C used for placement and
global-route estimates.

11. Integration
===============

The rules that the switch, the packet buffer, the configuration host and the
participants must follow are given in integration.rst.

12. Sizing Parameter
====================

``MATCH_QUEUE_DEPTH`` sets the number of queued endpoints and moves the cell
count most. Any value from 4 to 12 is accepted, and the value was set by the
first synthesis, which ran the full RTL at three depths (runs/synth_depth.rst).
The counts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Depth
     - Cells
   * - 4
     - 42,838
   * - 8
     - 45,149
   * - 12
     - 47,928

A queue entry costs 580 to 700 cells. No depth reaches 32,000 cells, so the
depth is 4, whose count lies nearest, and the planned size is corrected to the
measured 42,838 cells. The design is neither padded nor cut.

13. RTL Freeze
==============

The RTL is frozen at commit b2783c8. The last change before the freeze reset
the ``tlast`` outputs of the verdict and reply streams, which the four-state
reset check had found unknown until the first record. Every later RTL change
needs a reason from a report, a review or a failing test.

At the freeze the netlist holds 43,148 cells (sign-off's count of the
synthesized netlist) and 9,929 registers. The outline follows from the
measured standard-cell area at the floorplan, with flops counted as scan
flops, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Standard-cell area at the floorplan
     - 973,273 um2
   * - Core area outside macros and halos at 52 %
     - 1,871,778 um2
   * - Core
     - 2033.76 x 1557.36 um
   * - Die (aspect 1.300)
     - 2053.92 x 1580.04 um
   * - Die area
     - 3,245,276 um2

The die area of 3,245,276 um2 is the figure to add to the specification's
limits as a goal on ``die_area_um2``.

14. Speed Grade at 133 MHz
==========================

14.1 What Changes
-----------------

Release 2.0 is the 133 MHz speed grade of release 1.1. The core clock
``clk_core`` runs at 7.5 ns in place of 8.333 ns, and the layout is made
anew in the slot of release 1.0. The RTL is release 1.1's, byte for byte,
so no pipeline stage and no cycle count changes. A rewrite of the name-hash
update was tried and not taken (runs/speed_grade_trials.rst, section 3).
The grade's limits stand in ``signoff/ddsfw_133.limits.toml``.

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Release 1.1
     - Release 2.0
   * - ``clk_core`` period
     - 8.333 ns
     - 7.5 ns
   * - Ingress rate at one beat per cycle
     - 7.68 Gb/s
     - 8.53 Gb/s
   * - Bound on ``tick_1ms`` and ``rst_core_n``
     - 8.333 ns
     - 7.5 ns
   * - Layout
     - ECO on release 1.0
     - new, in the outline and pins of 1.0
   * - Clock tree
     - one tree
     - the name-hash family below a buffer of its own
   * - Spare cells
     - none
     - 40 clusters, 560 cells (flow notes, section 13)

14.2 What Stays
---------------

The function, the ports, the records, the counters and the reset behaviour
are those of release 1.1 (interface.rst). The verdict latency stays at
11 cycles at most and one check per four cycles while installs proceed, and
the ingress takes one beat per cycle. The pass-through clock stays at 8.0 ns
and scan shift at 40 ns. The outline, the pins and their order are those of
release 1.0 (section 13), held by sign-off's frozen check against the final
DEF of 1.0. The uncertainty, derates and port budgets in ns are unchanged.

14.3 Budgets at 7.5 ns
----------------------

The SRAM read keeps its 0.8 ns clock lead. With the late derate the 512x64
read takes 6.93 ns, and 7.5 - 0.25 - 6.93 + 0.8 = 1.12 ns remain for wire,
skew and register setup. The port budgets leave the times inside the block
listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Inside the block
   * - ``s_axis_ingress_*``, in and out
     - 7.5 - 3.3 - 0.25 = 3.95 ns
   * - ``m_axis_verdict_*``, ``m_axis_reply_*``, in and out
     - 7.5 - 4.2 - 0.25 = 3.05 ns
   * - ``pt_in_data``, ``pt_out_data``
     - 8.0 - 3.6 - 0.25 = 4.15 ns, as before

Sign-off reads the flow platform's copy of the cell Liberty, which lacks the
input capacitance ranges of the kit's current release and gave 0.35 ns more
slack on the worst path of 1.0. The grade must therefore meet setup at the
slow corner on both, the kit's own view by the project's check
``make kit-timing``. Placed timing is judged on the kit's view too, and must
reach -5% of the period (-0.375 ns) before routing starts.

14.4 RTL Freeze
---------------

The grade's RTL is frozen at commit f14f67c, which holds release 1.1's RTL
unchanged. Placed on the grade's floorplan with the planned clock offsets,
its worst slack at the slow corner with the kit's Liberty is +0.339 ns
(build base11, runs/speed_grade_trials.rst), and the synthesized netlist
holds 43,090 cells and 9,933 registers.

15. Metal-Only Change, Release 2.1
==================================

15.1 What Changes
-----------------

Release 2.1 changes the function of release 2.0 in the metal and via
layers alone. Counter 10 counts a frame with any malformation once and
counter 11 a frame that ends before its IPv4 total length once, whichever
unit finds the fault, so a frame that is both counts in both. In 2.0 a cut
frame counted in counter 11 only where the parser had found no fault of its
own. Truncation is judged against the total length as read, so a whole frame
whose IPv4 header was read and rejected counts in counter 10 alone, and a
frame stopped before its total length was read counts as cut
(interface.rst, section 4.3). Counter 12 stays apart from both.

The reference model is mended where it alone differed from the design and
the specification: the walk goes on after a runaway list, announcements
earlier in a dropped frame are applied, an octetsToInlineQos below 16 is
malformed, and every parameter length of an inline QoS or discovery list is
rounded up to 4 octets. The rounding is the specified rule for both kinds of
list, because DDS implementations of 2019 and earlier sent unpadded lengths
and their participants must still be learned (interface.rst, section 4.2).

In the parser two register inputs move. ``ip_header`` is set by every IPv4
first word that is read, accepted or not, and the truncation term of the
counter 11 event no longer takes the parser's own ``malformed``. Every other
use of the truncation term is guarded by ``malformed`` already, so the
verdicts, records and reason codes do not change.

15.2 What Stays
---------------

The ports, pins, pin order, outline, latency, rate, registers and base
layers are those of release 2.0. The verdict latency stays at 11 cycles at
most and the ingress at one beat per cycle (8.53 Gb/s). Every cell, tap and
filler of 2.0 keeps its place and size, the clock tree keeps its cells and
sinks, and the scan chains are those of 2.0. The level keeps the grade's
limits (``ddsfw_133.limits.toml``), clocks, modes and port budgets. Its
sign-off configuration is ``signoff/ddsfw_133_eco.toml``, named
``ddsfw_133-eco``.

15.3 How the Change Is Made
---------------------------

Release 2.0 was kept at the root and rebuilt there to its released final
DEF and GDS. The RTL, model and testbench changes of 2.1 were one patch,
``eco/release_2_1.patch``, which make applied to a copy in
``build/ddsfw_133_eco/src``. Since release 3.0 the 2.1 sources are the
root's own, and both releases are built in a worktree of commit 8664fec,
which holds the patch and the scripts named below (section 16.7). The
steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Work
   * - reference netlist
     - The 2.1 RTL is synthesized as the reference of the proof. It must
       hold exactly the registers of 2.0 (``make eco21-registers``), since
       a spare flop would add a clock tree sink and stand outside the scan
       chains.
   * - gate-level change
     - ``eco/release_2_1_gates.tcl`` names the spare gates, the 2.0 nets
       they tap and the pins that move, in the names of the 2.0 final
       database.
   * - rewiring
     - The nearest free spare of each kind is taken, only its used inputs
       come off the tie, and the moved pins are connected
       (``flow/eco_metal.tcl``, step ``patch``).
   * - tap report
     - Each tap is a register output or a net whose 2.0 setup slack at the
       slow corner, on sign-off's and on the kit's cell Liberty, exceeds the
       cost of its branch (``flow/eco_taps.tcl``). Routing waits for it.
   * - routing
     - Only the touched nets lose their wires and are routed again, long
       branches on Metal4 and Metal5 (step ``route``).
   * - proof and views
     - Extraction, timing as sign-off times, the GDS, the hand-off views,
       and the patched netlist proved equal to the 2.1 RTL
       (``make eco21``).

Timing is repaired only by the choice of taps and spares, spare buffers as
repeaters and routing layers, and antenna faults only by a change of layer,
since a diode is a new cell. The sign-off holds the layout to the final
DEF of 2.0 with ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline`` kept, no cell added, removed, moved or
resized, and at most three times as many nets rerouted as the patch
touches.

16. Compact Derivative, Release 3.0
===================================

16.1 What Changes
-----------------

Release 3.0 is the function of release 2.1 at 133 MHz in a smaller slot of
the chip, at most 1,955 um by 1,504 um. It is laid out anew. The RTL, model
and testbench are those of 2.1, which are now the sources at the root, and
the verdict latency, rates, ports, records and counters do not change
(interface.rst). The level is ``ddsfw_compact`` with the limits
``signoff/ddsfw_compact.limits.toml``, which repeat those of the grade
beside the outline and a planned size of 43,000 cells (sign-off's bar is
1.5 times that, 64,500). The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 2.1
     - Release 3.0
   * - Die
     - 2,053.92 x 1,580.04 um, 3,245,276 um2
     - 1,955.00 x 1,504.00 um, 2,940,320 um2 (9.4 % less)
   * - Starting utilization
     - 52 %
     - 62 %
   * - Macro columns
     - 57 um side strips, spine 350.56 um
     - at the core edges, spine 345.28 um
   * - Logic band
     - 522 um high
     - 442.62 um high
   * - Pins
     - as in release 1.0
     - same edges, order, layers and tracks, moved with the spine
   * - Pass-through stages
     - a third and two thirds of the core height
     - a third and two thirds of the spine's height
   * - Clock tree
     - built on placement estimates
     - balanced again on the routed tree (section 16.5)

16.2 Outline
------------

The die is the slot itself. The core keeps margins of 10.08 um (21 sites)
east and west and 11.34 um (3 rows) at the south, and takes the whole rows
and sites that fit, so the north margin is 14.68 um and the east margin
10.52 um. The figures below are from the flow's floorplan stage at commit
148d266.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Quantity
     - Value
   * - Die
     - 1,955.00 x 1,504.00 um (aspect 1.2999)
   * - Core
     - 1,934.40 x 1,477.98 um at (10.08, 11.34), 2.859 mm2
   * - Macros with their halos
     - 1.296 mm2
   * - Standard cells at the floorplan, flops counted as scan flops
     - 0.972 mm2
   * - Utilization
     - 0.972 / (2.859 - 1.296) = 62.14 %

The starting utilization follows from the slot: 52 % would need the 1.873
mm2 outside the macros of the 2.x core. The floorplan check holds each level
to its own figure, 62 % here with a tolerance of 2 points.

16.3 Floorplan
--------------

The two macro columns keep the order, orientations and facing pairs of
section 8.2, and their 120 um channels and 20 um gaps. Each column stands
10.08 um from its core edge, inside its halo, so the width that the smaller
die loses comes out of the side strips and the spine stays 345.28 um wide
(x = 814.64 um to 1,139.92 um inside the halos). The lost height comes out
of the logic band, which lies below y = 453.96 um. A channel now opens into
the spine alone, and its partial blockage of 25 % density stands at that
end only.

The macros block Metal1 to Metal4 and Metal5 runs east-west, so every route
between the band and the area above it crosses the band's top in the spine.
The global router counts 1,266 tracks there. In the 2.x outline the side
strips of 57 um added to the spine's width. The floorplan is therefore
judged by the starting density of each region and by the nets that cross
the band's top.

The pass-through stages stand in boxes of their own, 160 um wide and at
half density, in the middle of the spine, a third and two thirds of the
spine's height below the core's top. No other unit has a region. The
placer keeps the table units beside their macros unaided, and every fence
that held them there pushed the units that it left out into the band and
overran the crossing tracks (runs/compact_floorplan.rst). The starting
densities at global placement, counted on the floorplan's cells, are
listed below with the bounds that the floorplan check applies.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Region
     - Row area
     - Starting density
     - Bound
   * - Band
     - 0.862 mm2
     - 62.4 %
     - 65 %
   * - Channels
     - 0.377 mm2
     - 57.8 %
     - 70 %
   * - Spine
     - 0.340 mm2
     - 57.2 %
     - 70 %

882 nets of at most 64 pins join the band to the area above it in the
placed layout, against the 1,266 crossing tracks.

16.4 Pins
---------

Every signal pin keeps the edge, the order along it, the layer, the track
and the size that it has in release 2.1, whose pins are those of release
1.0 (``flow/pins_release.tcl``), so the chip's bus routing keeps its order.
Sign-off holds the ports and pin order to the final DEF of 2.1. The places
move as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Group
     - Edge
     - Place
   * - Ingress
     - west
     - the same height, y = 212.10 um to 344.82 um, beside the band
   * - Verdict and reply
     - east
     - the same height, y = 307.86 um to 442.26 um, beside the band
   * - Pass-through in and out
     - north, south
     - 52.32 um west, keeping their distance from the spine's east side
   * - Control and test
     - south
     - 47.04 um west, keeping their distance from the spine's west side

Each shift is a whole number of sites, so every pin stays on its track.
North pins lie on the new die edge. The pin stage fails when a pin leaves
its stretch: the band's height on the west and east edges, the spine on the
north and south, and the 300 um west of the spine for control and test.

16.5 Clock Tree
---------------

The tree is built as in release 2.0 (section 14): the SRAM clocks lead the
mean register arrival by 0.8 ns, the clock gates by 0.6 ns, and the
name-hash family hangs below one buffer of its own. The routed register
arrivals of ``clk_core`` must spread at most 0.20 ns at the slow corner,
on extracted parasitics, with SRAM and clock-gate pins left out. In 2.x
they spread 0.361 ns, because routing moved them by -0.175 to +0.013 ns
from the tree builder's estimate. On the first routed layout of 3.0 they
spread 0.245 ns (1.835 to 2.080 ns, mean 1.953 ns). A balancing stage on
the routed tree measures them on sign-off's extraction and shifts whole
subtrees into one window with the kit's clock buffers. On the released
layout it took the spread from 0.239 ns to 0.174 ns (1.873 to 2.047 ns,
mean 1.950 ns) in one round, with 7 buffers added, 1 removed and 9 resized.
Sign-off's clock skew is 0.165 ns and its clock latency 1.840 ns, against
0.340 ns and 1.994 ns in release 2.1 (runs/signoff_3_0.rst, section 2). The stage may raise the mean by 60 ps
at most, because the port budgets count from the mean arrival and pay for
it one for one in setup.

16.6 Cells Added by the Flow
----------------------------

The flow adds 12,341 cells over the 42,900 of synthesis (281,009 um2):
10,973 of setup repair, 2,028 of the clock tree, 1,670 ties, 882 of hold
repair, 588 spares, 450 port buffers and 282 of design repair, less the
4,532 cells that repair takes out (runs/signoff_3_0.rst, section 4). Hold
repair pads only the ends that need it. The tree stage mends only the ends
that miss hold, and the global-route stage pads the ends under 0.05 ns to
0.05 ns. That margin covers the largest loss of hold slack measured from
the global-route estimate to sign-off on the ends near it, 0.045 ns at the
SRAM data inputs (0.018 ns at register inputs), and it leaves +0.033 ns at
the fast corner. A first layout that padded to 0.10 ns at both stages
placed 1,906 hold cells, against 882.

Setup repair keeps sizing the cells of met paths at the tree and
global-route stages. The global-route stage starts above its margin and
still resizes 1,262 cells (827 up, 435 down). Without that sizing the
drivers of some long nets stay weak, their global-route estimate reads up
to twice their extracted capacitance, and requirement 11 failed at 8.8 %.

16.7 Releases Before 3.0
------------------------

Releases 2.0 and 2.1 are built in a worktree of commit 8664fec, the last
commit before the 2.1 change was folded into the sources, and releases
1.0 and 1.1 in one of commit af744d9. Each is signed off from the
project's root, where the lock compares the root's testbench and model,
with a configuration that takes its design, bench and constraints from the
worktree. The worktrees need the repository's history, so these releases
need a full clone.

17. Low-Power Derivative, Release 3.1
=====================================

17.1 What Changes
-----------------

Release 3.1 is release 3.0 with its power on the workload cut to at most
90 %, 53.35 mW against 59.28 mW, for the same chip slot. The function,
clocks, outline, ports, pins and pin order are those of 3.0, so that 3.1
drops into 3.0's place unchanged. The level is ``ddsfw_lp`` with the limits
``signoff/ddsfw_lp.limits.toml``, which repeat those of ``ddsfw_compact``
beside the power goal. Power is sign-off's figure on the workload run of
the testbench over the whole run (29,343 cycles, 220,073 ns), in the
functional mode at the typical corner, on the final netlist with its
extracted parasitics and the kit's SRAM Liberty. The configuration adds no
power setting of its own. The testbench and model do not change, and
neither do the verdict latency of 11 cycles and the rates.

Release 3.0 is built in a worktree of commit cbae719, its last commit, and
signed off from the root with its own configuration (section 16.7 and
``flow/releases.mk``). Its final layout is the frozen start of 3.1, which
keeps its outline, ports, pins and pin order. The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 3.0
     - Release 3.1
   * - Permit probe
     - reads the four ways of the set
     - reads the ways that the set's group may hold live (section 17.3)
   * - Endpoint scan
     - reads every entry it visits
     - reads only the entries below the top of those written (17.3)
   * - Stale-clear count
     - combinational from the participant read data
     - registered in the lease sweeper (17.3)
   * - Setup repair at global route
     - sizes every path near its margin
     - mends the failing paths alone (17.5)
   * - Starting utilization
     - 62.1 %
     - 63.9 %

17.2 Power Map of Release 3.0
-----------------------------

The map divides sign-off's instance power of 3.0 by unit, by kind and by
SRAM requester (runs/power_map_3_0.rst). The kinds are listed below.

===========================================  =======  =====
Kind                                         mW       Share
===========================================  =======  =====
Register clock pins without a clock gate     23.21    39 %
SRAMs                                        16.51    28 %
Clock tree buffers                           11.38    19 %
Combinational logic                          4.10     7 %
Register data                                3.62     6 %
Clock gates and the registers behind them    0.45     1 %
===========================================  =======  =====

The SRAMs' power follows their accesses. The kit's typical Liberty charges
68.9 pJ for a 512x64 read and 49.6 pJ for a 256x64 read, and under 0.4 pJ
for a cycle with the macro's enable low. The requesters are listed below
with their accesses on the workload, counted on the RTL with each table's
port arbiter (``make sram-access``).

==================  ==================  =====
Requester           Accesses a cycle    mW
==================  ==================  =====
Permit probe        0.85 reads          7.81
Match scan          0.63 reads          5.76
Start-up clear      0.13 writes         1.34
Scrub               0.11 reads          0.98
Participant lookup  0.05 reads          0.33
Lease walk          0.03 reads          0.17
Other                                   0.39
==================  ==================  =====

The permit probe reads all four ways for six checks in seven, while on the
workload almost every set holds no permit or one. The match engine's scan
reads both endpoint macros whenever an endpoint is queued, 31 % of the
cycles, while the entries written lie low in a mostly empty table. The
participant table's 192-bit slot spans its three macros under one parity
bit, so its reads stay whole. The clock pins of registers without a gate
are the largest item. 334 of their 357 banks change in under 10 % of the
cycles.

17.3 Changes and Their Savings
------------------------------

Each change was judged by the flow's own power estimate (``make
power-estimate-synth`` and ``power-estimate-placed``) before the next was
made. The estimate runs the workload on the RTL, maps each register's and
SRAM pin's activity onto the netlist of the stage and times it at the
typical corner. It reads 3.0 at 44.65 mW at synthesis and 48.15 mW placed,
against sign-off's 59.28 mW: the router's timer prices a register's clock
pin at about half of sign-off's, and the synthesis netlist has no wires or
repair. It moves with SRAM enables and gated clocks as sign-off does. The
changes are listed below with the saving that the map gave and the one
measured.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Change
     - Saving expected from the map
     - Flow estimate, synthesis / placed
     - Measured by sign-off
   * - Permit ways by group code
     - 6.4 mW: probe reads from 0.85 to about 0.15 a cycle
     - 6.35 / 6.49 mW (38.30 / 41.66 mW)
     - permit macros 9.24 to 2.89 mW
   * - Endpoint scan below the top
     - 4.9 mW: scan reads from 0.63 to about 0.10 a cycle
     - 4.61 / 4.57 mW (33.69 / 37.09 mW)
     - endpoint macros 6.46 to 1.67 mW
   * - Stale-clear count registered
     - none (a timing fix)
     - 0.01 / 0.02 mW (33.68 / 37.07 mW)
     - not measured apart
   * - Failing paths alone at global route
     - not counted beforehand (17.5)
     - not estimated (a layout change)
     - 0.11 mW, 190 cells fewer (trial few-cells-1)

The block takes 47.89 mW on the workload (signoff-26), 11.39 mW (19.2 %) less than 3.0.
The SRAMs take 5.38 mW of it.

**Permit ways.** Each group of eight permit sets keeps a two-bit code of
the ways that may be live in any of its sets: none, way 0, ways 0 and 1,
or all four. A check enables only those ways, none for an empty group,
and its hit is masked with the ways read, since a macro left disabled holds
its last output, and so does a macro in a write cycle. Installs write the
first free way, so a set with one or two permits reads one or two ways. An
install raises its group's code. The scrub reads the sets in order and
stores a group's code from its eight reads, together with any install that
raised the group meanwhile. The start-up clear sets every code to none,
and a core reset sets every code to all four ways, because a warm reset
keeps the table. The codes take 128 flops in two banks, each behind a clock
gate that opens only on an update. A code per set took 1,024 flops and
raised the band to 73 % at the floorplan, so the codes were kept per group
of eight.

The function does not change because a check needs only a valid way whose
word equals its key. A way outside the code holds no valid word, so
skipping it gives the verdict that its read would. A way with bad parity
reads as invalid, so a check never found it, and the scrub, which reads
all four ways, still finds, counts and clears it. Installs read all four
ways as before.

**Endpoint scan.** The endpoint table keeps the top of the entries
written since the start-up clear. A scan read at or above the top enables
neither macro and reaches the match engine as a free entry, which the
cleared word there would be. The scan still visits every entry, so its
wraps, refusals and timing are those of 3.0. A core reset sets the top past
the last entry, since a warm reset keeps the table. An idle scan goes back
to entry 0, so that new entries are written low in the table.

The function does not change because the match engine uses only the valid
words that the scan reads, and no word at or above the top can be valid.
A word with bad parity reads as invalid to the scan, as before, and the
scrub, which reads all 512 entries whatever the top, finds, counts and
clears it. Which free entry an endpoint takes is not seen at the ports.

**Stale-clear count.** In 3.0 the worst setup end was the enable of counter
27's clock gate, +0.457 ns. The stale clear was decided on the participant
read data at the west column, through its parity tree, and the decision
crossed 0.69 mm to the counter bank beside the configuration unit in the
same cycle, from a ``nand2b_2``. The gate must stand with its 32 registers,
so the distance comes from the RTL. The lease sweeper now registers the
event, and counter 27 counts one cycle after the clear (interface.rst,
section 10). Its gate's enable has +4.88 ns of slack on 3.1.

The levers that the plan named from the clock network and the data path
were not made. The two SRAM changes met the goal with room, and each
further change of RTL costs a trial of its own. Gating the register banks
that hold through an enable multiplexer remains the largest item of the
map.

17.4 Floorplan and Clock Tree
-----------------------------

The floorplan is that of 3.0. The cells at the floorplan take 998,925 um2,
63.9 % of the area outside the macros and halos (3.0: 62.1 %), and the
band starts at 64.8 % (at most 65 %). Global routing ends with 9
tracks over the adjusted capacity and none over the real tracks.

The tree is built and balanced as in 3.0. On the first 3.1 layouts the tree
builder took a deeper tree with larger fanouts, and the routed arrivals
spread 0.31 to 0.35 ns. The balance stage then stopped on a hold miss of
1 to 19 ps that routing had left, although the stage itself made nothing
worse. It now fails only where it makes hold worse, and the timing ECO
stage mends any miss left after extraction. The routed register arrivals
of ``clk_core`` spread 0.179 ns at the slow corner (limit 0.20 ns). The
clock network takes 11.33 mW against 11.62 mW in 3.0.

17.5 Repair and Cells Added by the Flow
---------------------------------------

In 3.0 the global-route stage sized every path near its margin, because
requirement 11 failed without that sizing: the estimate of long nets on
weak drivers read up to twice their extracted capacitance. Compared net by
net, the error came mostly from the comparison itself, which routed the
stage's database again. The new route sent other long nets round the SRAM
columns through the full spine and east strip than the saved routes that
the detailed router follows (16 of the 20 worst nets had a global length
1.4 times off their routed length, with their capacitance per micron
within a few percent of the layer table). The comparison and the margin
check now estimate on the saved routes. A smaller part remains: the
timing-driven detailed router puts the wires of critical nets on Metal4
and Metal5, where the global route left a third of them on Metal2 and
Metal3, so the estimate reads those nets about 10 % high.

With the comparison mended, the global-route stage mends the failing
setup paths alone. On 3.1 it resizes 30 cells instead of 2,666 and adds no
setup buffers, requirement 11 holds at 4.35 %, and the block takes
0.11 mW less. The cells that the flow adds are listed by kind in
runs/power_3_1.rst.

18. Large-Table Derivative, Release 4.0
=======================================

18.1 What Changes
-----------------

Release 4.0 is release 3.1 with twice its table capacity, for gateways whose
zones carry more participants and endpoints than the base tables hold. It
keeps the function of 3.1, its power features included, its ports, port
widths and pin order, and runs at 120 MHz (``clk_core`` 8.333 ns) in an
outline of its own. The level is ``ddsfw_large`` with the limits
``signoff/ddsfw_large.limits.toml``, the configuration
``signoff/ddsfw_large.toml``, the design file ``design_large.json`` and the
build folder ``build/ddsfw_large``.

One source serves both sizes. The package ``ddsfw_pkg`` selects the large
tables when ``DDSFW_LARGE`` is defined, and without it every size, width and
function is that of 3.1. ``design.json`` stays the base and
``design_large.json`` names the same files with the define, for the RTL and
the testbench alike. The testbench and model take every size, width and
derived timing from the package. The sizes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Package constant
     - 3.1 (base)
     - 4.0 (large)
     - Use
   * - ``PART_SLOTS``, ``PART_INDEX_BITS``
     - 256, 8
     - 512, 9
     - participant slots, slot index
   * - ``EP_ENTRIES``, ``EP_ADDR_BITS``
     - 512, 9
     - 1,024, 10
     - endpoint entries, address
   * - ``PERMIT_SETS``, ``PERMIT_SET_BITS``
     - 512, 9
     - 1,024, 10
     - permit sets of four ways
   * - ``WAY_GROUP_SETS``
     - 8 (64 groups)
     - 8 (128 groups)
     - sets per way code (section 17.3)
   * - ``MATCH_QUEUE_DEPTH_DEFAULT``
     - 4
     - 8
     - match queue depth
   * - ``CLEAR_WORDS``
     - 512
     - 1,024
     - addresses of the start-up clear
   * - ``SCRUB_BOUND_CYCLES``
     - 45,000
     - 110,000
     - a scrub pass ends within this many cycles

The macros are listed below. The participant slot keeps its 192 bits over
three macros, so its lookups, scrub reads and lease walk still read all
three.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Table
     - 3.1
     - 4.0
   * - Participant
     - 3 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 3 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - Endpoint
     - 2 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2 x ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
   * - Permit
     - 4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4 x ``RM_IHPSG13_1P_1024x64_c2_bm_bist``

Release 3.1 is built in a worktree of commit 3717133 and signed off from the
root with its own configuration (``flow/releases.mk``). Its final layout is
the frozen start of 4.0, which keeps its ports and pin order.

18.2 Word Layouts and Hashes
----------------------------

The valid and parity bits stay where they are. The ninth bit of the slot
index takes the lowest spare bit of the endpoint entry (bit 117) and of the
permit way (bit 48). Parity covers every bit outside the spare field, so in
4.0 it covers that bit, and in 3.1, where the bit is spare and written 0, the
parity is unchanged. The permit key (slot index, generation and writer
entity ID) is 49 bits in 4.0. The fields that move are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Field
     - 3.1
     - 4.0
   * - Endpoint spare
     - 125:117
     - 125:118
   * - Endpoint slot index
     - 116:109
     - 117:109
   * - Permit spare
     - 61:48
     - 61:49
   * - Permit slot index
     - 47:40
     - 48:40

The candidate slots of a prefix are built from the folds f0, f1 and f2 of
interface.rst, section 7.2. In 4.0 they are 9 bits:

.. code-block:: text

   c0 = {f2[7], f0}
   c1 = c0 ^ {1'b0, f1[7:1], 1'b1}
   c2 = c0 ^ {1'b1, f2[6:0], f1[0]}

c1 differs from c0 in bit 0 and c2 from both in bit 8, so the three are
always distinct. The permit set of a 9-bit slot index and a writer entity ID
is 10 bits:

.. code-block:: text

   set = eid[17:8] ^ eid[27:18] ^ {6'b000000, eid[31:28]}
       ^ {pidx, 1'b0} ^ {9'h000, pidx[8]}

With three candidates among 512 slots, about 0.39 of 120 participants are
refused on average (0.2 of 60 on the base table), estimated with the hash
taken as uniform. A refused participant is counted in counter 16, and its
writers can be admitted with static permits.

18.3 Start-Up, Lease Walk and Scrub
-----------------------------------

The power-up clear writes addresses 0 to 1,023 of every endpoint and permit
macro and 0 to 511 of the participant macros in parallel, in 1,024 cycles,
so ``tready`` goes high 1,040 cycles after ``rst_core_n`` rises. The warm
refresh and the lease walk visit 512 slots, about twice as long as in 3.1,
and a warm refresh holds ``tready`` low for 2,578 cycles or more from the
rise of ``rst_core_n``. The testbench waits for ``tready`` and derives every
wait from the package.

A scrub pass visits 1,024 endpoint entries and 1,024 permit sets. Each
valid entry and way costs one read of the participant slot that it names.
The reserved share stays one cycle in 16 on each table port, and the
participant arbiter's starve limits and token are those of 3.1. The worst
pass has every table full, lookups back to back on the participant port and
the lease walk's read-modify-writes taken first. It is estimated below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load on the participant port
     - Scrub reads
     - Cycles at one in 16
   * - 1,024 endpoint entries and 4,096 permit ways, all valid
     - 5,120
     - 81,920
   * - Lease walk of 512 slots taken first, per tick
     - none
     - about 16,000
   * - Worst pass, estimate
     -
     - about 100,000

The bound is 110,000 cycles against the tick of 120,000 cycles, and the unit
bench with the tables preloaded to 512, 1,024 and 4,096 live entries measures
the pass under lookups back to back and asserts it under one tick. If it
exceeded the bound, the share would have to change, with the arbiter's rule
and its cost in ``tready`` cycles restated.

18.4 Match Queue and Endpoint Service
-------------------------------------

A queued endpoint leaves after one wrap of the scan, which takes
``EP_ENTRIES`` steps whatever the top of the written entries, about
``EP_ENTRIES`` cycles on idle ports. The scrub goes first on the endpoint
port (section 2.2), and up to one endpoint-port cycle in four goes to it
while a pass reads the endpoint table (a read and three cycles to its data).
A wrap then takes up to 4/3 x ``EP_ENTRIES`` cycles. The queue is 8 deep in
4.0 (requirement 5 allows 4 to 12), so the service rate per microsecond is
that of the base table at the same clock. The service of a full queue at
120 MHz is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 28 24

   * - Level
     - Queue
     - Wrap, idle ports
     - Wrap while a pass reads the endpoint table
     - Records per us, idle / in a pass
   * - 3.1 (base)
     - 4
     - 512 cycles, 4.27 us
     - up to 683 cycles, 5.69 us
     - 0.94 / 0.70
   * - 4.0 (large)
     - 8
     - 1,024 cycles, 8.53 us
     - up to 1,365 cycles, 11.38 us
     - 0.94 / 0.70

At 133 MHz release 3.1 serves 1.04 records per microsecond, and about 0.78
while a pass reads the endpoint table. A full queue refuses the announcement
and drops its frame, so the reliable SEDP writer sends it again. The burst
run's refusals show the rate.

18.5 Read Path at 8.333 ns
--------------------------

The 1024x64 read sets the clock. The kit's slow Liberty gives 7.27 to 7.41
ns from ``A_CLK`` to ``A_DOUT`` over the load range (512x64: 6.42 to
6.56 ns). The budget of the read path is listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ns
   * - Clock to ``A_DOUT``, light load, with the 5 % late derate
     - 7.67
   * - Setup uncertainty
     - 0.25
   * - Capture register setup
     - about 0.10
   * - Left of 8.333 ns with no clock lead
     - 0.31
   * - Left with the SRAM clock 1.0 ns ahead
     - 1.31

The SRAM inputs have the same setup and hold in the 1024x64 as in the
512x64: ``A_MEN`` needs 0.97 ns of setup and ``A_DIN`` 1.05 ns of hold at
the slow corner. The SRAM clock lead therefore rises from 0.8 ns to 1.0 ns
in 4.0. The inputs keep about 6.0 ns from their registers, and the data
hold left after the lead is about 0.05 ns. Every read-data register of a
1024x64 stands at the macro's ``A_DOUT`` pins with no logic between, the
way-code select of the permit probe stays off the path from the set hash to
the SRAM address and enable, and the read paths are the first read at each
stage of the flow. The lead is a stated offset, timed at every corner and
left out of the clock spread as in section 16.5.

18.6 Outline and Floorplan
--------------------------

The outline follows the block's rule: a rectangle of 1.3:1, long side
east-west, at 52 % starting utilization as the floorplan check measures it.
The nine macros take 2.034 mm2 (3.1: 1.180 mm2). The outline is computed
from the first synthesis of the level and frozen before detailed routing;
its figures are in section 18.7.

The two macro columns keep their facing pairs, 120 um channels and 20 um
gaps. The east column holds the four permit ways, about 1,606 um high. The
west column holds the two endpoint macros north of the three participant
macros, about 1,527 um. In a core about 1,800 um high the band falls to
about 180 um under the east column and 260 um under the west column, about
0.35 mm2 of rows, while the spine between the columns widens to about
740 um, about 1.3 mm2. The spine is therefore the main logic region. The
cell area of 3.1 by unit at global placement, and the region planned for
each unit, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Unit
     - 3.1 area, um2
     - Region in 4.0
   * - Configuration and counters
     - 332,883
     - spine, south-east, toward the reply pins
   * - Extractor
     - 147,435
     - spine, south-west
   * - Parser
     - 139,604
     - spine, south-west, beside the band that carries the ingress pins
   * - Checker
     - 105,680
     - spine and east channels, permit side beside the east column
   * - Participant table
     - 98,794
     - spine beside the west column, where its result crosses to the
       permit address
   * - Match engine
     - 79,605 (about twice at depth 8)
     - west channels and the spine beside the endpoint macros
   * - Permit table and way codes
     - 64,371
     - east channels
   * - Endpoint table
     - 29,647
     - west channels
   * - Pass-through
     - 23,397
     - two boxes in the spine, a third and two thirds down
   * - Ingress
     - 20,026
     - band, west
   * - Lease sweeper
     - 17,689
     - spine, between the columns

The band keeps the ingress slice in the west and the verdict and reply
port logic in the east. West and east pins stand beside the band or a
channel, never beside a macro. As in 3.x, only the pass-through stages are
fenced, and the placer keeps the other units beside the logic they talk to.
Each region must start at 65 % or less at global placement, and the
congestion map and the read paths are judged at global placement and
global route before any detailed route.

18.7 Outline Figures
--------------------

The outline comes from the first synthesis of the level, 48,629 cells
(runs/large_floorplan.rst), and is frozen with it. The figures below are
from the flow's floorplan stage at commit 35d889c.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Quantity
     - Value
   * - Die
     - 2,376.00 x 1,828.00 um (aspect 1.2998)
   * - Core
     - 2,355.84 x 1,803.06 um at (10.08, 11.34), 4.248 mm2
   * - Macros with their halos
     - 2.171 mm2
   * - Standard cells at the floorplan, flops counted as scan flops
     - 1.078 mm2
   * - Utilization
     - 1.078 / (4.248 - 2.171) = 51.91 %
   * - Spine
     - 766.72 um wide
   * - Band
     - below y = 198.56 um

The regions start at 49.9 % (band), 46.4 % (channels) and 52.0 % (spine)
at global placement, each under the bound of 65 %.
