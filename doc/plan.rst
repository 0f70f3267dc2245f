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
IHP SG13G2 at 120 MHz. It holds about 32,000 standard cells and nine
single-port SRAMs.

1.2 Units
---------

The units are listed below with their estimated sizes. Every module has its
own file, and SRAMs, clock gates and synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 16 24 46 14

   * - Unit
     - Module
     - Function
     - Cells (estimate)
   * - Ingress
     - ``ddsfw_ingress``
     - AXI4-Stream slice, tag capture, credit-based ``tready``, discard of
       the first frame after a core reset
     - 600
   * - Parser
     - ``ddsfw_parser``
     - Ethernet with up to two VLAN tags, IPv4 with options and fragments,
       UDP, RTPS header, submessage walk, 64-bit realignment, length guards
     - 6,000
   * - Extractor
     - ``ddsfw_extractor``, ``ddsfw_crc32``
     - SPDP and SEDP parameter lists, CRC-32 of topic and type names
     - 5,500
   * - Participant table
     - ``ddsfw_participant_table``
     - three 256x64 macros, three-choice hash, one lookup per source prefix,
       port arbiter
     - 3,000
   * - Endpoint table
     - ``ddsfw_endpoint_table``
     - two 512x64 macros, port control
     - 800
   * - Match engine
     - ``ddsfw_match_engine``
     - endpoint queue with rolling scan, QoS compatibility, install requests
     - 5,000 at depth 8, about 400 per entry
   * - Permit table
     - ``ddsfw_permit_table``
     - four 512x64 macros, compare per way, install with hit check
     - 2,500
   * - Lease sweeper
     - ``ddsfw_lease_sweeper``
     - millisecond time, lease expiry, retire by generation, scrub of stale
       entries
     - 800
   * - Checker
     - ``ddsfw_checker``
     - permit probe, static permit compare, verdict records, verdict FIFO
     - 5,000
   * - Configuration
     - ``ddsfw_config``, ``ddsfw_counters``
     - in-band commands, eight static permits, 32 counters, reply buffer
     - 5,300
   * - Pass-through
     - ``ddsfw_passthrough``
     - two 144-bit stages on ``clk_pt``
     - 400
   * - Wrappers
     - ``ddsfw_sram_256x64``, ``ddsfw_sram_512x64``, ``ddsfw_clock_gate``,
       ``ddsfw_sync``, ``ddsfw_reset_sync``
     - kit macros and cells
     - 300

The estimates add up to about 35,000 cells at a match queue depth of 8, before
hold buffers, which is above the planned 32,000. The depth is therefore set by
the first synthesis (section 12). The parser is the largest and hardest unit.
The checker and the participant lookup hold the critical timing.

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
Because the slot is one of three candidates, the set address of each candidate
is hashed while the participant read is in flight.

The worst case is given in the following table. Edges of ``clk_core`` are
counted from the edge that samples the writer beat into the ingress register
(edge 1).

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Stage
     - Place
   * - -1
     - prefix beat in the ingress register, first candidate slot hashed
     - west logic
   * - 0 to 2
     - the three candidate slot addresses registered, one per edge
     - west logic
   * - 1
     - writer beat in the ingress register
     - west logic
   * - 1 to 3
     - participant SRAMs sample the three addresses
     - west column
   * - 2
     - check request from the parser
     - west logic
   * - 2 to 4
     - participant read data registered at the macro pins
     - west column channels
   * - 5
     - participant result registered with the permit set of each candidate
     - west column channel
   * - 6
     - permit set address registered after crossing the spine
     - east column
   * - 7
     - permit SRAMs sample the address
     - east column
   * - 8
     - permit read data registered at the pins of each way
     - east column channels
   * - 9
     - compare of each way registered, static permits compared in parallel
     - east column channels
   * - 10
     - verdict record registered at the east edge
     - east logic

The record is registered at edge 10 and leaves through the verdict FIFO on the
same or the next edge, so without contention it is on the port 9 or 10 cycles
after its writer beat was accepted. This is inside the latency limit of
interface.rst, section 5.5. When the writer beat comes later in the message
the participant result is already waiting, and the check starts at the permit
probe.

2.2 Port Sharing and Throughput
-------------------------------

A check owns the permit port whenever it has a request, and a lookup owns the
participant port. Installs, SPDP writes, retires and the warm refresh use the
other cycles. The scrub keeps one cycle in 16 on each table port, whatever the
load, to avoid starving it (section 5).

A DATA submessage is at least 24 bytes long, so checks arrive at most once
every three beats and the permit port keeps about 60% of its cycles for
installs after the scrub's share. The checker can take one check per cycle,
well above the required rate of one check per four cycles while installs
proceed.

Verdict records leave through a FIFO after the verdict register. The ingress
``tready`` is driven by credit. It stays high while the free FIFO entries
exceed the records that can still be in flight behind the ingress register,
final records included. Discovery and configuration never lower it, because an
announcement or a configuration frame that cannot be taken is refused and
counted instead.

3. Tables
=========

The nine macros and their contents are listed below. Generation numbers are 8
bits. Every word carries a valid bit and an even-parity bit over all its bits
except a spare field. A word with bad parity reads as invalid and is cleared
by the scrub. The SRAMs have no reset. The bit positions of the fields are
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

4.2 Participant Table
---------------------

An SPDP announcement refreshes the slot that already holds its prefix. Else it
takes the first invalid candidate slot, keeping that slot's generation, or is
refused when all three are valid. The stored locator is the announced default
unicast locator whose address equals the frame's IPv4 source, which is the
address that user traffic comes from. SPDP writes are applied one at a time,
so one prefix never holds two slots.

4.3 Match Engine
----------------

The match engine queues new endpoints, ``MATCH_QUEUE_DEPTH`` deep. A rolling
scan reads the endpoint table one word per free cycle, and each word is
compared with all queued endpoints at once, so one pass of 512 words serves
the whole queue. A writer and a reader are compatible when their topic and
type CRCs are equal and the offered QoS satisfies the requested QoS for
reliability, durability and ownership (OMG DDS 1.4, section 2.2.3). Every
compatible pair, in either direction, requests a permit for the writer.

A queued endpoint leaves after one full wrap of the scan. It updates the entry
that holds its GUID, else writes the first free entry that it saw, else is
refused and counted. A new endpoint whose GUID is already queued is dropped at
the queue input, and a full queue refuses the announcement and drops its
frame. The queue never lowers the ingress ``tready``.

Two endpoints queued together must also meet each other, and must not both
choose the same free entry. Therefore, whenever an endpoint is written, every
queued endpoint compares with the written word as if the scan had read it, and
drops its choice of a free entry if that entry was just taken. An endpoint
left without a free entry at the end of its wrap scans once more before it is
refused.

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
synchronizer and restarts from 0 at a core reset. Deadlines are compared
in serial-number arithmetic, and lease durations are clamped so that the
comparison cannot wrap. On each tick the sweeper walks the 256 participant
slots in the free cycles of the participant port and retires each valid slot
whose deadline has passed. A slot can therefore advance its generation at most
once per tick.

5.2 Scrub
---------

A scrub pass starts at each tick. It visits the 512 endpoint entries and the
512 permit sets (2,048 ways). It clears the words whose participant slot is
invalid or holds another generation, and the words with bad parity.

The pass length is derived from the cycle in 16 that the scrub keeps on each
table port. The table below gives the worst case, with all entries and ways
valid and stale.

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
40,960 cycles plus a pipeline of a few cycles. A pass therefore takes fewer
than 45,000 cycles, which leaves about 9% in hand. A tick is 120,000 cycles of
``clk_core``, so a pass ends well inside its tick even when discovery
keeps all ports busy, and the scrub-overrun counter stays at zero.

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
  back into slots 0 to 7. All macros are written in parallel, which takes 512
  cycles.
* Warm refresh. When the signature is right, the tables are kept, because SEDP
  is reliable and is not sent again to a filter that lost it. Every valid
  participant's deadline is moved forward by a fixed grace period, so that
  each participant has time to send its next SPDP before it is retired.

The signature value, the grace period and the bit positions are given in
interface.rst, section 7.6.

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

The registers that drive SRAM pins have no asynchronous reset. An asynchronous
clear of an address or control register could otherwise change an SRAM input
inside the macro's hold window of a write in progress, and the write would
reach a wrong row with correct parity, damaging the tables that a warm reset
keeps. With plain flops the SRAM inputs change only on clock edges, where
static timing covers hold.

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

Scan uses mux-D flops in eight chains, listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Clock
     - Contents
   * - 0 to 6
     - ``clk_core``
     - the scanned core flops, balanced to within one flop between chains
   * - 7
     - ``clk_pt``
     - the 288 pass-through stage flops

No chain mixes clocks, so no lock-up latch is needed. No chain ends on the
first stage of a synchronizer. The two flops of each reset synchronizer are
left off the chains, because ``scan_mode`` bypasses them. Clock gates are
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

The die size is an estimate, derived as follows, and is fixed at RTL freeze
from the measured area:

* Standard cells take about 0.85 mm2 after scan insertion (estimate, about
  35,000 cells at an average of 24 um2).
* Utilization is defined as standard-cell area at the floorplan over the core
  area outside the macros and their halos. At 52% the cells need
  0.85 / 0.52 = 1.63 mm2.
* A halo of 20 um around each macro adds 0.36 mm2. This ignores the overlap of
  halos between back-to-back macros and at the north edge, which keeps the
  figure on the safe side.
* The core is 1.18 + 0.36 + 1.63 = 3.17 mm2, about 3.2 mm2. At 1.3:1 with the
  long side east-west this is about 2,040 um by 1,570 um, and the die is about
  2,050 um by 1,580 um.

8.2 Macro Placement
-------------------

The macros stand in two columns flush with the north core edge, with their
long sides east-west and their pins on one long edge. The west column holds
the two endpoint macros and the three participant macros. The east column
holds the four permit ways. Macros face each other in pairs across logic
channels of about 120 um, the upper one in R0 with its pins facing south and
the lower one in MX with its pins facing north, so that each read-data
register sits at its macro's pins. Back-to-back macros keep 20 um apart. The
fifth macro of the west column (a participant macro) has its pins facing
south onto the logic band.

The column heights are as follows:

* West: 2 x 191.34 + 3 x 118.78 + 2 x 120 + 2 x 20 = 1,019 um.
* East: 4 x 191.34 + 2 x 120 + 20 = 1,025 um.

The columns need 2 x 784.48 um plus the spine and the outer halos, about
1,960 um, which the core width holds.

A spine of about 350 um between the columns runs the full height. It carries
the pass-through bus on Metal2 and Metal4, with its first stage a third of the
way down and its second stage two thirds down, so that each of the three
segments is about 520 um. The spine also holds the registers where the
participant result crosses to the permit table. The macros block Metal1 to
Metal4, and Metal5 runs east-west, so north-south routes use the spine
or a channel.

The logic band south of the columns, about 500 um high, holds the ingress,
parser and extractor in the west beside the ingress pins, the match engine,
sweeper and configuration in the middle, and the checker, verdict FIFO and
reply logic in the east beside their pins.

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
* The read-data registers sit within 50 um of the macro pins.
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
core period, before routing starts. The setup margins of the clock-tree and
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
count most, by about 400 cells per entry. The planned value is 8, and any
value from 4 to 12 is accepted. The first synthesis runs two depths and sets
the value whose cell count lies nearest 32,000. If no depth in the range
reaches 32,000, the planned size is corrected to the measured figure, and the
design is neither padded nor cut.

The chosen value is set by the first synthesis.
