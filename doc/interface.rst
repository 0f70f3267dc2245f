=================================================
ddsfw: DDS Discovery Pinhole Filter, Interface
=================================================

1. Overview
===========

The filter takes a copy of each frame from the switch on a 64-bit
AXI4-Stream ingress and gives the packet buffer a 16-bit verdict record for
each checked submessage and one final record for each frame. Configuration
frames from one host are consumed, and their replies leave on a 32-bit
AXI4-Stream. A 144-bit frame bus passes through two pipeline stages on its own
clock. This document specifies everything that can be seen at these ports,
including the table behaviour that decides the verdicts, so that a testbench
and its reference model can be written from it. The architecture is described
in plan.rst, and the rules for the surrounding system in integration.rst.

The following wire conventions hold throughout:

* Byte lane 0 (``tdata[7:0]``) of a beat carries the first byte on the wire.
* Multi-byte network fields are numbers in network (big-endian) order. The
  IPv4 address 10.255.0.1 is ``32'h0AFF0001``, and a UDP port is its network
  number.
* A GUID prefix is the 12 octets p0 to p11, held as
  ``prefix[95:0] = {p0, ..., p11}``. An entity ID is the 4 octets e0 to e3,
  held as ``eid[31:0] = {e0, e1, e2, e3}``, and its kind is ``eid[7:0]``.
  Prefixes and entity IDs are octet arrays and are never byte-swapped.
* Constants named in parentheses are those of ``ddsfw_pkg``.

2. Ports
========

The ports of ``ddsfw_top`` are listed below. The parameter
``MATCH_QUEUE_DEPTH`` (4 to 12, default 4) changes no port.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 14 42

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tick_1ms``
     - in
     - 1
     - async
     - toggles once every millisecond, each toggle is one tick, toggles at
       least 2 ``clk_core`` cycles apart (section 7.3)
   * - ``s_axis_ingress_tdata``
     - in
     - 64
     - ``clk_core``
     - frame bytes, lane 0 first
   * - ``s_axis_ingress_tkeep``
     - in
     - 8
     - ``clk_core``
     - byte enables, one per lane
   * - ``s_axis_ingress_tlast``
     - in
     - 1
     - ``clk_core``
     - last beat of a frame
   * - ``s_axis_ingress_tuser``
     - in
     - 12
     - ``clk_core``
     - packet tag, held on every beat of a frame
   * - ``s_axis_ingress_tvalid``
     - in
     - 1
     - ``clk_core``
     - beat valid
   * - ``s_axis_ingress_tready``
     - out
     - 1
     - ``clk_core``
     - beat accepted when high with ``tvalid``
   * - ``m_axis_verdict_tdata``
     - out
     - 16
     - ``clk_core``
     - verdict record (section 5.1)
   * - ``m_axis_verdict_tlast``
     - out
     - 1
     - ``clk_core``
     - marks the final record of a frame
   * - ``m_axis_verdict_tvalid``
     - out
     - 1
     - ``clk_core``
     - record valid
   * - ``m_axis_verdict_tready``
     - in
     - 1
     - ``clk_core``
     - packet buffer takes the record
   * - ``m_axis_reply_tdata``
     - out
     - 32
     - ``clk_core``
     - configuration reply word (section 8.3)
   * - ``m_axis_reply_tlast``
     - out
     - 1
     - ``clk_core``
     - last reply word of a configuration frame
   * - ``m_axis_reply_tvalid``
     - out
     - 1
     - ``clk_core``
     - reply word valid
   * - ``m_axis_reply_tready``
     - in
     - 1
     - ``clk_core``
     - host path takes the word
   * - ``clk_pt``
     - in
     - 1
     -
     - pass-through clock, unrelated to ``clk_core``
   * - ``rst_pt_n``
     - in
     - 1
     - async
     - pass-through reset, active low
   * - ``pt_in_data``
     - in
     - 144
     - ``clk_pt``
     - frame bus from the MAC
   * - ``pt_out_data``
     - out
     - 144
     - ``clk_pt``
     - frame bus to the packet buffer, two stages later
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in function
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, tied low in the RTL and connected by scan
       insertion

3. Ingress Stream
=================

The ingress follows the handshake of the AMBA 4 AXI4-Stream Protocol
Specification, section 2.2. A beat is accepted at a rising edge of
``clk_core`` where ``tvalid`` and ``tready`` are both high. The source must
follow these rules:

* ``tkeep`` is all ones on every beat but the last. On the last beat it is
  contiguous from lane 0 (``8'h01``, ``8'h03`` and so on up to ``8'hFF``). Any
  other pattern, ``8'h00`` included, makes the frame malformed. The length
  of a frame, against which truncation is judged (section 4.3), is 8 bytes
  for each beat before the last and the number of set ``tkeep`` bits of the
  last beat, whatever their pattern.
* ``tuser`` carries the packet tag and is held on all beats of a frame. Every
  record of a frame carries this tag.

After start-up, ``tready`` is low when the verdict FIFO cannot take the records
that may still arrive, which happens only while ``m_axis_verdict_tready`` is
held low. The FIFO holds 32 records, and ``tready`` stays high while more than
7 entries remain free after counting every record already stored or still in
flight, because up to 7 records can follow from beats accepted before
``tready`` falls. A record counts from when the parser hands it to the
checker. With ``m_axis_verdict_tready`` held low the ingress therefore takes
the beats of 25 to 32 records, and the exact number is not specified.
Discovery, matching and configuration never lower ``tready``, and with
``m_axis_verdict_tready`` held high the ingress takes one beat per cycle
(8.53 Gb/s at 133 MHz, 7.68 Gb/s at 120 MHz). Under a sustained
source-prefix load (a new source prefix every three beats), ``tready`` can
be low for one cycle so that table maintenance keeps its share of the
participant port.

4. Frame Parsing
================

4.1 Headers
-----------

The parser walks the headers in wire order:

* Ethernet. Destination and source addresses, then up to two VLAN tags (TPID
  ``0x8100`` or ``0x88A8``, 4 bytes each), then the EtherType. EtherType
  ``0x0800`` is IPv4, and any other value makes the frame not DDS. A frame
  that ends before its EtherType is not DDS.
* IPv4 (Internet Protocol specification, section 3.1). Version 4, IHL at
  least 5 (options are skipped) and total length at least 4 x IHL, else the
  frame is malformed.
  Protocol other than 17 makes the frame not DDS. A UDP datagram with MF set
  or a fragment offset other than 0 is a fragment and is handled as described
  below. Frame bytes after the IPv4 total length (padding) are ignored, and a
  frame that ends before the IPv4 total length is truncated. The header
  checksum is not checked.
* UDP (User Datagram Protocol specification, section Format). The UDP
  length must be at least 8 and at most the IPv4 payload length (total length
  less 4 x IHL), else the frame is malformed. The UDP payload is the UDP
  length less 8 bytes. The checksum is not checked.
* Configuration. A datagram to UDP destination port 7390
  (``CONFIG_UDP_PORT``) that is not a fragment is a configuration frame,
  whatever its payload (section 8).
* RTPS (OMG DDSI-RTPS 2.3, section 8.3.3). A UDP payload that begins with the
  bytes ``0x52 0x54 0x50 0x53`` ('RTPS') is an RTPS message. Any other payload
  is not DDS. An RTPS message shorter than 20 bytes, or with a protocol major
  version (byte 4) other than 2, is malformed. The source prefix is bytes 8
  to 19 of the message.

A fragment is an IPv4 frame with protocol 17 whose MF flag is set or whose
fragment offset (13 bits, in units of 8 bytes) is not 0. The IPv4 header
checks, the tkeep checks and the truncation rule apply to it as to every frame
and are decided first. The fragment offset then decides the outcome:

* Offset 1. The fragment is dropped, because it can overwrite the first bytes
  of the UDP payload that were checked in the first fragment.
* Offset 2 or more. The fragment passes as not DDS. It holds no UDP or RTPS
  header and cannot complete an RTPS message, because the first fragment of
  every RTPS datagram is dropped.
* Offset 0 with MF set (a first fragment). The UDP header is read as for any
  datagram, except that the UDP length describes the whole datagram and is
  not checked against the IPv4 payload. The first of the following
  conditions that holds drops the fragment, and a fragment for which none
  holds passes as not DDS.

  1. The IPv4 payload is shorter than 12 bytes, so the fragment ends before
     the first four bytes of the UDP payload. This condition is decided
     before the UDP header is read.
  2. The UDP destination port is 7390. Nothing of the fragment is executed,
     and it is neither accepted nor refused as a configuration frame.
  3. The UDP payload, taken as long as the UDP length gives it, begins with
     'RTPS'. The fragment gives no check records, and no announcement
     reaches the tables.

Large DDS samples must be sent as DATA_FRAG submessages in unfragmented
datagrams.

4.2 Submessages
---------------

Submessages follow the header and start on 4-byte boundaries of the RTPS
message (OMG DDSI-RTPS 2.3, section 9.4.1). Each has a 4-byte header of id,
flags and octetsToNextHeader (OMG DDSI-RTPS 2.3, section 9.4.5.1).
octetsToNextHeader is 16 bits, little-endian when flag bit 0 (E) is 1 and
big-endian when it is 0. The next header starts octetsToNextHeader bytes
after the end of this header, rounded up to a 4-byte boundary when the value
is not a multiple of 4. A value of 0 means that the submessage extends to the
end of the message, except for PAD (``0x01``) and INFO_TS (``0x09``), where it
means a body of length 0. A submessage that extends past the UDP payload makes
the frame malformed. Fewer than 4 bytes after the last submessage are
ignored.

The parser acts on three submessage ids and skips all others:

* INFO_SRC (``0x0C``). Bytes 12 to 23 of the submessage become the source
  prefix, and a new participant lookup follows. An INFO_SRC with a body
  shorter than 20 bytes is malformed.
* DATA (``0x15``) and DATA_FRAG (``0x16``). Bytes 4 to 5 are extraFlags, bytes
  6 to 7 octetsToInlineQos (byte order per flag E), bytes 8 to 11 the reader
  ID, bytes 12 to 15 the writer entity ID and bytes 16 to 23 the writer
  sequence number (OMG DDSI-RTPS 2.3, section 9.4.5.3). A DATA or DATA_FRAG
  with a body shorter than 20 bytes is malformed. Each DATA and DATA_FRAG is
  checked (section 5).

The serialized payload of a DATA starts at submessage byte
8 + octetsToInlineQos. When flag bit 1 (Q) is set, an inline QoS parameter
list comes first and is skipped up to its PID_SENTINEL. An octetsToInlineQos
below 16, or one that points past the submessage, makes the frame malformed,
in a DATA_FRAG as in a DATA.
Odd values of 16 or more are legal. In an announcement (section 6.1), an
inline QoS list without PID_SENTINEL before the end of the DATA makes the
frame malformed.

Every parameter of a list, inline QoS or discovery (section 6.1), starts on a
4-byte boundary counted from the start of its list. A parameter length that
is not a multiple of 4 is rounded up to the next multiple, and the next
parameter starts there. DDS implementations of 2019 and earlier sent such
unpadded lengths, so a strict length would leave their participants
unknown.

4.3 Frame-Level Outcomes
------------------------

The outcomes that apply to a whole frame are listed below. A frame-level drop
gives the final record reason 7 (section 5). A frame may already have sent
check records when its fault is found, and those records stand. A truncated
frame gives a check record for every DATA and DATA_FRAG whose writer entity ID
arrived before the cut. For a malformed frame the number of check records
sent before the fault is not specified, and the testbench must check the final
record. Announcements earlier in a frame reach the tables even when the frame
is later found malformed or truncated. An announcement that is itself cut or
malformed is ignored, and the frame's final record is a drop with reason 7. A
fragment that is malformed or truncated is never counted in counter 12.

Counters 10 and 11 are independent. A malformed frame increments counter 10
once, however many of its faults are found and whichever unit finds them (a
bad tkeep and a discovery parameter that runs past its DATA, for example). A
frame that ends before its IPv4 total length increments counter 11 once, and
a frame that is both increments both. Truncation is judged against the total
length as read, also when the IPv4 header is rejected, so a whole frame with
a rejected header (IHL below 5, for example) counts in counter 10 alone. A
frame whose EtherType gives IPv4 and which ends, or is stopped by a fault
such as a bad tkeep, before its total length is read counts as truncated,
and in counter 10 as well when it is malformed. A frame stopped before its
EtherType counts in counter 10 alone. A bad tkeep stops the parse behind its
own beat, so the EtherType or the IPv4 first word that lies in that beat is
still read.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Frame
     - Final record
     - Counter
   * - not IPv4, not UDP, UDP but not RTPS, or RTPS without DATA or DATA_FRAG
     - pass, reason 0
     - none
   * - UDP fragment at offset 2 or more, or a first fragment that is not
       dropped (section 4.1)
     - pass, reason 0
     - none
   * - malformed (tkeep, IPv4, UDP, RTPS header, submessage, DATA length,
       octetsToInlineQos, discovery parameter)
     - drop, reason 7
     - 10
   * - truncated before the IPv4 total length, or stopped before the total
       length is read
     - drop, reason 7
     - 11
   * - malformed and truncated
     - drop, reason 7
     - 10 and 11
   * - UDP fragment at offset 1, or a first fragment that is shorter than
       12 bytes of IPv4 payload, goes to port 7390 or carries RTPS
       (section 4.1)
     - drop, reason 7
     - 12
   * - first frame after every core reset, power-up included, which gets no
       check records (section 11)
     - drop, reason 7
     - 13
   * - SEDP announcement refused by a full match queue
     - drop, reason 7
     - 21
   * - SEDP announcement refused while the previous one waits for its check
       (section 6.3)
     - drop, reason 7
     - 23
   * - configuration frame from 10.255.0.1, accepted
     - drop, reason 7
     - 29
   * - configuration frame refused (wrong host, or an earlier configuration
       frame still busy)
     - drop, reason 7
     - 30

5. Verdict Stream
=================

5.1 Record Format
-----------------

A verdict record is one beat of ``m_axis_verdict``. Its fields are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Bits
     - Field
   * - ``tdata[15:4]``
     - packet tag of the frame (``tuser``)
   * - ``tdata[3]``
     - pass (1) or drop (0)
   * - ``tdata[2:0]``
     - reason code
   * - ``tlast``
     - 1 on the final record of the frame, 0 on a check record

5.2 Reason Codes
----------------

The reason codes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 8 26 58

   * - Code
     - Pass
     - Name
     - Meaning
   * - 0
     - 1
     - ``REASON_NOT_DDS``
     - not IPv4, UDP and RTPS, or RTPS without a checked submessage (final
       records only)
   * - 1
     - 1
     - ``REASON_SPDP``
     - SPDP writer (``32'h000100C2``), no lookup
   * - 2
     - 1
     - ``REASON_BUILTIN``
     - built-in writer, participant known, IPv4 source equals its stored
       address
   * - 3
     - 1
     - ``REASON_PERMIT``
     - user writer, participant known, address and port match, permit found
   * - 4
     - 1
     - ``REASON_STATIC``
     - a valid static permit matches the writer, IPv4 source address and UDP
       source port (section 5.3)
   * - 5
     - 0
     - ``REASON_UNKNOWN``
     - participant unknown, or IPv4 source differs from its stored address
   * - 6
     - 0
     - ``REASON_NO_PERMIT``
     - user writer, UDP source port differs from the stored port, or no
       permit
   * - 7
     - 0
     - ``REASON_FRAME``
     - frame-level drop (section 4.3)

5.3 Decision Order
------------------

A check is made for each DATA and DATA_FRAG submessage with writer entity ID
W, current source prefix P, IPv4 source address A and UDP source port U. The
first rule that applies decides the record:

1. W is the SPDP writer (``32'h000100C2``): pass, reason 1.
2. A valid static permit holds prefix P, address A, port U and either writer
   entity ID W or ``32'h00000000``: pass, reason 4.
3. W is a built-in writer (kind ``0xC2`` or ``0xC3``): pass with reason 2 when
   P is known and its stored address equals A, else drop with reason 5.
4. W is a user writer (any other kind). Drop with reason 5 when P is unknown
   or its stored address differs from A. Else drop with reason 6 when its
   stored port differs from U. Else pass with reason 3 when the permit table
   holds (slot index, generation, W) for P, and drop with reason 6 when it does
   not.

P is known when the participant lookup for P found a slot (section 7.3). The
lookup result is held for the rest of the message or until the next INFO_SRC.

A static permit whose writer entity ID is ``32'h00000000`` (``EID_UNKNOWN``)
is a wildcard permit. It matches a DATA or DATA_FRAG from every writer of its
GUID prefix that arrives from its IPv4 address and UDP port, while any other
static permit matches its one writer only. A wildcard permit takes the place
of an exact permit in the order above. The SPDP writer therefore still passes
by rule 1 with reason 1, and every other writer of the prefix, built-in
writers included, passes by rule 2 with reason 4. Rule 2 needs no participant
hit, and a participant that is unknown or was refused a slot is admitted this
way. A DATA whose own writer entity ID is ``32'h00000000`` is one of these
writers. Every record with reason 4, from an exact or a wildcard permit,
increments counter 4 (``CNT_REASON_BASE`` + 4, section 9).

5.4 Final Record and Ordering
-----------------------------

Every frame accepted while the core is out of reset gives exactly one final
record, after its check records. Its pass bit is 1 when every check record of
the frame passed and there is no frame-level drop. Its reason is decided as
follows:

* 7 on a frame-level drop,
* else the reason of the first check record that dropped,
* else the reason of the first check record,
* else 0.

Records leave in frame order, and the records of one frame are never
interleaved with those of another. Within a frame, check records follow the
order of the submessages. The final record of a frame that carries an SPDP or
SEDP announcement waits until the extractor has finished with the
announcement, and the records of later frames wait behind it.

5.5 Latency
-----------

A check record is valid on ``m_axis_verdict`` no later than the 11th rising
edge of ``clk_core`` after the edge at which the ingress beat that completes
the writer entity ID is accepted. This holds when ``m_axis_verdict_tready``
is high and nothing else contends: no earlier record is waiting, and no
earlier final record is waiting for the extractor. The limit includes the
cycle by which a participant lookup can yield to table maintenance (section
3).

6. Discovery
============

6.1 Announcements
-----------------

Only a DATA (not a DATA_FRAG) with flag bit 2 (D) set, from one of the
writers below, is read as an announcement:

* ``32'h000100C2``, SPDP, a participant announcement,
* ``32'h000003C2``, SEDP publications, the endpoint is a writer,
* ``32'h000004C2``, SEDP subscriptions, the endpoint is a reader.

The serialized payload begins with a 4-byte encapsulation header, whose first
two bytes select the byte order: ``0x0002`` (PL_CDR_BE) or ``0x0003``
(PL_CDR_LE). An announcement with any other encapsulation is ignored.

The parameter list (OMG DDSI-RTPS 2.3, section 9.4.2.11) starts after the
encapsulation header. Each parameter has a 16-bit pid, a 16-bit length and the
value, in the byte order of the encapsulation, and starts on a 4-byte
boundary counted from the start of the serialized payload. The list ends at
PID_SENTINEL (``0x0001``). Unknown pids are skipped. A parameter that runs
past the submessage makes the frame malformed, and the announcement is
ignored. A list that ends with the submessage but without PID_SENTINEL makes
the announcement ignored and the frame is not malformed. Fewer than 4 bytes
left where a parameter would start end the list in the same way.

The parameters that are read are listed below (OMG DDSI-RTPS 2.3, section
9.6.2.2.2).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Parameter
     - Pid
     - Use
   * - PID_PARTICIPANT_LEASE_DURATION
     - ``0x0002``
     - SPDP lease: seconds (int32), fraction (uint32)
   * - PID_TOPIC_NAME
     - ``0x0005``
     - SEDP topic name, string
   * - PID_TYPE_NAME
     - ``0x0007``
     - SEDP type name, string
   * - PID_RELIABILITY
     - ``0x001A``
     - SEDP kind (uint32): 2 reliable, any other value best effort
   * - PID_DURABILITY
     - ``0x001D``
     - SEDP kind (uint32): 0 volatile, 1 transient local, 2 transient,
       3 persistent, and values above 3 are taken as 3
   * - PID_OWNERSHIP
     - ``0x001F``
     - SEDP kind (uint32): 1 exclusive, any other value not exclusive
   * - PID_DEFAULT_UNICAST_LOCATOR
     - ``0x0031``
     - SPDP locator, 24 bytes: kind (int32), port (uint32), address (16
       octets, IPv4 in the last 4). Kind 1 is UDPv4. May repeat.
   * - PID_PARTICIPANT_GUID
     - ``0x0050``
     - SPDP GUID, 16 bytes, the prefix is the first 12
   * - PID_ENDPOINT_GUID
     - ``0x005A``
     - SEDP GUID, 16 bytes, prefix then entity ID

A string is a CDR uint32 length, which counts the terminating NUL, followed
by the characters. Its hash is the CRC-32 of the IEEE Standard for
Ethernet, clause 3.2.9 (reflected, initial value ``0xFFFFFFFF``, final XOR
``0xFFFFFFFF``), over the characters without the NUL. The string "123456789"
hashes to ``0xCBF43926``. A string whose length is 0 or runs past its
parameter makes the announcement ignored.

6.2 SPDP
--------

An SPDP announcement without PID_PARTICIPANT_GUID is ignored. Otherwise it
gives the participant table a prefix, a locator and a lease:

* The prefix is the first 12 bytes of PID_PARTICIPANT_GUID, whatever the
  source prefix of the message.
* The locator is the first UDPv4 default unicast locator whose address equals
  the frame's IPv4 source, else the first UDPv4 default unicast locator, else
  the IPv4 source with port 0.
* The lease is ``seconds * 1000 + ((fraction * 1000) >> 32)`` ms. A negative
  seconds value or one of 1,073,741 or more gives 2^30 ms (``LEASE_MAX_MS``).
  Without the parameter the lease is 100,000 ms (``LEASE_DEFAULT_MS``).
* The deadline is ``now_ms + lease`` (modulo 2^32), with ``now_ms`` taken when
  the slot is written.

The table then learns or refreshes the participant (section 7.3). The SPDP
DATA itself passes with reason 1, and a participant that finds no slot is
only counted. The table holds one SPDP announcement at a time. An SPDP
announcement that completes while the previous one is still being written is
refused and counted in counter 16.

6.3 SEDP
--------

An SEDP announcement without PID_ENDPOINT_GUID, PID_TOPIC_NAME and
PID_TYPE_NAME is ignored. QoS parameters that are absent take their defaults:
reliable for a writer and best effort for a reader, volatile, and not
exclusive.

The endpoint belongs to the source participant of the message. The
announcement is ignored, and not counted, unless the prefix of
PID_ENDPOINT_GUID equals the source prefix and the check of the SEDP DATA
itself found the participant (a hit) with either the stored address equal to
the IPv4 source or a matching static permit, exact or wildcard (section 5.3).
The endpoint record takes the slot index and generation from that check.

The record then goes to the match queue, with these outcomes:

* The queue already holds the same GUID (slot index, generation, entity ID).
  The new record is dropped 1 to 4 cycles after it enters the queue, and
  counter 22 increments then. This is not a refusal, and the frame is not
  dropped. The record holds a queue entry until it is dropped.
* The queue is full, records awaiting the duplicate check included. The
  announcement is refused (counter 21), and the frame's final record is a drop
  with reason 7.
* The announcement completes while the previous SEDP announcement still waits
  for the check result of its own DATA. The announcement is refused
  (counter 23), and the frame's final record is a drop with reason 7.

7. Tables
=========

7.1 Word Layouts
----------------

Every word has a valid bit and a parity bit. The parity bit is the XOR of all
other bits of the word outside its spare field, so the word has even parity.
A word with bad parity reads as invalid. A word of all zeros is invalid with
good parity.

A participant slot is 192 bits in the three 256x64 macros. Its fields are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Field
   * - 191
     - valid
   * - 190
     - parity
   * - 189:184
     - spare, signature in slots 0 to 7 (section 7.6)
   * - 183:176
     - generation
   * - 175:80
     - GUID prefix
   * - 79:48
     - IPv4 address
   * - 47:32
     - UDP port
   * - 31:0
     - lease deadline in ms

An endpoint entry is 128 bits in the two 512x64 macros. Its fields are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Field
   * - 127
     - valid
   * - 126
     - parity
   * - 125:117
     - spare
   * - 116:109
     - participant slot index
   * - 108:101
     - generation
   * - 100:69
     - entity ID
   * - 68
     - 1 writer, 0 reader
   * - 67
     - 1 reliable, 0 best effort
   * - 66:65
     - durability kind
   * - 64
     - 1 exclusive ownership, 0 not exclusive
   * - 63:32
     - topic name CRC
   * - 31:0
     - type name CRC

A permit way is 64 bits in one 512x64 macro per way. Its fields are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Field
   * - 63
     - valid
   * - 62
     - parity
   * - 61:48
     - spare
   * - 47:40
     - participant slot index
   * - 39:32
     - generation
   * - 31:0
     - writer entity ID

7.2 Hash Functions
------------------

The candidate slots of a prefix are built from three XOR folds of its octets
p0 to p11, where ``rotl(x, n)`` rotates an octet left by n modulo 8:

.. code-block:: text

   f0 = p0 ^ p1 ^ ... ^ p11
   f1 = rotl(p0, 1) ^ rotl(p1, 2) ^ ... ^ rotl(p11, 12)        rotl(p_i, i + 1)
   f2 = rotl(p0, 5) ^ rotl(p1, 8) ^ ... ^ rotl(p11, 38)        rotl(p_i, 3i + 5)

   c0 = f0
   c1 = f0 ^ {1'b0, f1[6:1], 1'b1}
   c2 = f0 ^ {1'b1, f2[6:0]}

The three candidates are always distinct. The permit set of a slot index
``pidx`` and a writer entity ID ``eid`` is 9 bits:

.. code-block:: text

   set = eid[16:8] ^ eid[25:17] ^ {3'b000, eid[31:26]}
       ^ {pidx, 1'b0} ^ {8'h00, pidx[7]}

The examples below can be used to check a model.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Input
     - Result
   * - prefix ``01 0F 4A 1B 00 00 00 01 00 00 00 AA``
     - c0 ``0xF4``, c1 ``0x83``, c2 ``0x61``
   * - prefix ``01 02 03 04 05 06 07 08 09 0A 0B 0C``
     - c0 ``0x0C``, c1 ``0x57``, c2 ``0x8E``
   * - pidx ``0x05``, eid ``32'h00000102``
     - set ``0x00B``
   * - pidx ``0x81``, eid ``32'h12345603``
     - set ``0x04B``

7.3 Participant Table
---------------------

A lookup reads c0, c1 and c2 of the source prefix. It hits when a valid slot
with good parity holds the prefix, and at most one can. The slot index and
generation of the hit name the participant in the endpoint and permit
tables.

An SPDP announcement updates the table as follows:

* The slot that holds the prefix is refreshed with the new deadline and
  locator (counter 15).
* Else the first invalid slot in the order c0, c1, c2 is written with the
  prefix, locator, deadline and the generation that the slot already holds
  (counter 14).
* Else the participant is refused (counter 16).

The millisecond time ``now_ms`` starts at 0 when the core leaves reset and
increments on each toggle of ``tick_1ms``. The input passes a two-stage
synchronizer, and each change of the synchronized level is one tick. Every
toggle is counted when toggles are at least 2 ``clk_core`` cycles apart
(16.7 ns at 120 MHz), the fastest rate at which a testbench can advance
``now_ms`` exactly. Toggles less than one cycle apart can be lost.

On each tick the sweeper walks the 256 slots and retires each valid slot for
which ``now_ms - deadline``, as a signed 32-bit number, is greater than 0. A
retired slot gets valid 0 and generation + 1 (counter 17). A participant
learned at time t with lease L is thus retired on the walk of tick t + L + 1.
The walk also clears every slot with bad parity to valid 0 and generation + 1,
and counts it in counter 26 instead of counter 17.

Ticks can come faster than a walk. The ticks that arrive while a walk runs
are merged into one further walk, which starts when the running walk ends,
and ``now_ms`` still counts every tick. A walk compares each slot with
``now_ms`` as it reads the slot, so a slot is then retired by the first walk
that reads it after its deadline has passed, which can be later than tick
t + L + 1. A tick that arrives while a scrub pass runs is counted in counter
28 (section 7.5).

7.4 Endpoints and Matching
--------------------------

The match engine holds up to ``MATCH_QUEUE_DEPTH`` endpoint records. A
rolling scan visits one endpoint entry per free cycle of the endpoint port and
compares it with all queued records. The table keeps the top of the entries
written since the start-up clear, and an entry at or above it is not read,
since no word there can be valid: it compares as a free entry. A core reset
sets the top past the last entry, because a warm reset keeps the table. When
no record is queued, the scan goes back to entry 0. A writer W and a reader R are
compatible when all of these hold:

* their topic CRCs are equal and their type CRCs are equal,
* W is reliable or R is best effort,
* the durability kind of W is at least that of R,
* W and R have the same ownership kind.

Every compatible pair of a queued record and a stored entry, in either role,
installs a permit for the writer (section 7.5). Two queued records do not
meet until one of them is written. When any endpoint entry is written, every
queued record compares with the written word as if the scan had read it,
matching and installing as above, so a writer and a reader queued together
match.

A queued record claims the first free (invalid) entry that it sees, and the
other queued records pass over a claimed entry, so two queued records never
choose one free entry. A record leaves after one full wrap of the scan (512
entries):

* An entry with its GUID (slot index, generation, entity ID) is updated in
  place (counter 19).
* Else the free entry that it claimed is written (counter 18).
* Else it scans once more, and is written as above if it finds a free entry,
  or refused (counter 20).

7.5 Permits and Scrub
---------------------

An install for (pidx, gen, eid) reads set ``permit_set(pidx, eid)``. When a
valid way holds the same slot index, generation and entity ID, nothing is
written. Else the first invalid way in the order 0 to 3 is written
(counter 24). Else the install is refused (counter 25). Installs are applied
one at a time.

A check reads only the permit ways that may hold a valid word of its set.
Each group of eight sets (sets 8g to 8g + 7) keeps a code of those ways: none,
way 0, ways 0 and 1, or all four. An install that writes way w raises its
group's code to cover w. The scrub reads the sets of a group in order and
stores the code of the highest valid way that its eight reads and any install
meanwhile found. The start-up clear sets every code to none, and a core reset
sets every code to all four ways. A way with bad parity is never valid, so a
check that skips it gives the verdict that a read would, and the scrub,
which reads all four ways, still finds, counts and clears it. Installs read
all four ways.

A scrub pass starts at each tick and visits the 512 endpoint entries and the
2,048 permit ways. A valid entry or way whose participant slot is invalid or
holds another generation is stale. It is cleared and counted in counter 27. A
word with bad parity is cleared and counted in counter 26 only. A pass takes
fewer than 45,000 cycles. When a tick arrives while a pass is still running,
counter 28 increments and the running pass continues, and the next pass
starts when it ends. All ticks during one pass give one further pass, so
passes run back to back while ticks come faster than a pass.

7.6 Start-Up
------------

After a core reset the tables are checked against the signature
``48'hD5F17E2A9C63`` (``TABLE_SIGNATURE``). Slot k, for k from 0 to 7, holds
bits ``[47 - 6k : 42 - 6k]`` of it in bits 189:184, so slot 0 holds bits
47:42.

* When any of the eight spare fields differs, every word of every table is
  written to zero, and the signature is written into slots 0 to 7 in the
  clear's last eight cycles. This takes 512 cycles. A core reset during the
  clear leaves the signature wrong, so the next start-up clears again.
* When all eight match, the tables are kept, and the deadline of every valid
  participant with good parity is set to ``now_ms + 60000``
  (``WARM_GRACE_MS``). Slots with bad parity are left to the next walk.

``s_axis_ingress_tready`` stays low until either has ended. Counted from the
rise of ``rst_core_n``, it goes high after 528 cycles for a power-up clear (8
signature reads and 512 clear cycles) and after 1,298 to about 1,550 cycles
for a warm refresh. The testbench must wait for ``tready`` rather than count
cycles.

8. Configuration Channel
========================

8.1 Frames
----------

A configuration frame is an IPv4 UDP datagram to destination port 7390 that
is not a fragment (section 4.1). When its IPv4 source is 10.255.0.1
(``HOST_IPV4``) and no earlier configuration frame is busy (section 8.4), it
is accepted (counter 29), and its UDP payload is a sequence of commands
executed in order as they arrive. Otherwise it is refused (counter 30).
Either way the filter consumes the frame, and its final record is a drop with
reason 7. The destination address is not checked.

8.2 Commands
------------

Each command starts with an opcode byte, and all fields are big-endian.
Reserved bytes should be 0 and are ignored. The WRITE_PERMIT command is 28
bytes, laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bytes
     - Field
   * - 0
     - opcode ``0x01``
   * - 1
     - static permit index, 0 to 7
   * - 2
     - flags, bit 0 valid
   * - 3
     - reserved
   * - 4 to 15
     - GUID prefix
   * - 16 to 19
     - writer entity ID, ``32'h00000000`` for every writer of the prefix
   * - 20 to 23
     - IPv4 address
   * - 24 to 25
     - UDP port
   * - 26 to 27
     - reserved

The READ_COUNTER command is 4 bytes, laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bytes
     - Field
   * - 0
     - opcode ``0x02``
   * - 1
     - counter index, 0 to 31
   * - 2 to 3
     - reserved

A WRITE_PERMIT replaces static permit k whole. A permit written with valid 0
matches nothing. All static permits are invalid after a core reset.

A permit written with writer entity ID ``32'h00000000`` is a wildcard permit
(section 5.3). A later WRITE_PERMIT of the same index with a nonzero writer
entity ID makes it an exact permit for that writer alone, and one with 0 makes
it a wildcard permit again. Each form holds from the write on, as section 10
states for every WRITE_PERMIT.

Counter reads run one per cycle and can lag their command by up to 8 cycles.
A READ_COUNTER returns the counter's value in the cycle of the read, and an
increment in that same cycle is not included.

8.3 Replies
-----------

The replies of an accepted frame leave on ``m_axis_reply`` after its last
command has executed, as 32-bit words, first word first. The words are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Word
     - Contents
   * - header
     - ``{16'hD5F0, count[7:0], 8'h00}``, where count is the number of command
       replies that follow (``REPLY_MAGIC`` is ``16'hD5F0``)
   * - WRITE_PERMIT reply
     - ``{8'h01, index, status, 8'h00}``
   * - READ_COUNTER reply
     - ``{8'h02, index, status, 8'h00}``, followed by the counter value when
       status is 0
   * - bad command reply
     - ``{opcode, index, 8'h01, 8'h00}``, alone

The status codes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - bad: index out of range, unknown opcode, or a command cut by the end of
       the payload

A bad command ends the frame's command list. The rest of the payload is
ignored, and counter 31 increments once for the frame. When the payload ends
before the index byte of a bad command, the index field of its reply is not
specified. ``tlast`` is set on the frame's last reply word. A frame whose
payload holds no command gets the header alone, with count 0.

8.4 Limits and Refusal
----------------------

A frame holds at most 16 commands (``CMD_PER_FRAME``). A 17th command is
treated as bad, so a frame's reply holds at most 34 words: the header, two
words for each of 16 counter reads, and the word of the bad 17th command. The
reply buffer holds the replies of one frame.

An accepted configuration frame is busy from its first beat until its last
reply word (the word with ``tlast``) has been transferred. A configuration
frame that arrives while an earlier one is busy is refused whole: no command
runs, no reply is sent, and counter 30 increments. Two configuration frames
back to back can therefore refuse the second even when
``m_axis_reply_tready`` is held high. The host must send a refused frame
again.

9. Counters
===========

The 32 counters are 32 bits wide, wrap, and are cleared by a core reset only.
They are read with READ_COUNTER. The counters are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Index
     - Name
     - Increments on
   * - 0
     - ``CNT_REASON_BASE`` + 0
     - a record, check or final, with reason 0
   * - 1
     - ``CNT_REASON_BASE`` + 1
     - a record with reason 1
   * - 2
     - ``CNT_REASON_BASE`` + 2
     - a record with reason 2
   * - 3
     - ``CNT_REASON_BASE`` + 3
     - a record with reason 3
   * - 4
     - ``CNT_REASON_BASE`` + 4
     - a record with reason 4
   * - 5
     - ``CNT_REASON_BASE`` + 5
     - a record with reason 5
   * - 6
     - ``CNT_REASON_BASE`` + 6
     - a record with reason 6
   * - 7
     - ``CNT_REASON_BASE`` + 7
     - a record with reason 7
   * - 8
     - ``CNT_FRAME_PASS``
     - a final record with pass 1
   * - 9
     - ``CNT_FRAME_DROP``
     - a final record with pass 0
   * - 10
     - ``CNT_MALFORMED``
     - a frame dropped as malformed, once, whatever else it is
   * - 11
     - ``CNT_TRUNCATED``
     - a frame that ends before its IPv4 total length, or is stopped before
       the total length is read, once, whatever else it is
   * - 12
     - ``CNT_FRAGMENT``
     - a UDP fragment dropped (offset 1, or a first fragment to the
       configuration port, carrying RTPS or with fewer than 12 bytes of
       IPv4 payload)
   * - 13
     - ``CNT_RESET_CUT``
     - the frame discarded after a core reset
   * - 14
     - ``CNT_PART_LEARNED``
     - a participant written into a free slot
   * - 15
     - ``CNT_PART_REFRESHED``
     - a participant refreshed by SPDP
   * - 16
     - ``CNT_PART_REFUSED``
     - a participant with no free candidate slot, or an SPDP announcement
       refused while the previous one is written
   * - 17
     - ``CNT_PART_RETIRED``
     - a participant retired by the sweeper
   * - 18
     - ``CNT_EP_STORED``
     - an endpoint written into a free entry
   * - 19
     - ``CNT_EP_UPDATED``
     - an endpoint updated in place
   * - 20
     - ``CNT_EP_TABLE_FULL``
     - an endpoint refused for want of a free entry
   * - 21
     - ``CNT_QUEUE_FULL``
     - an SEDP announcement refused by a full match queue
   * - 22
     - ``CNT_QUEUE_DUP``
     - an endpoint record dropped because its GUID is already queued
   * - 23
     - ``CNT_EXTRACT_OVF``
     - an SEDP announcement refused while the previous one waits for its
       check
   * - 24
     - ``CNT_PERMIT_INSTALL``
     - a permit way written
   * - 25
     - ``CNT_PERMIT_FULL``
     - an install refused by a full set
   * - 26
     - ``CNT_PARITY``
     - a word with bad parity cleared by the scrub, or a participant slot with
       bad parity cleared by the walk
   * - 27
     - ``CNT_SCRUB_CLEARED``
     - a stale endpoint entry or permit way cleared by the scrub
   * - 28
     - ``CNT_SCRUB_OVERRUN``
     - a tick that arrives while a scrub pass is still running
   * - 29
     - ``CNT_CONFIG_OK``
     - a configuration frame accepted
   * - 30
     - ``CNT_CONFIG_REFUSED``
     - a configuration frame refused (wrong host, or an earlier one busy)
   * - 31
     - ``CNT_CONFIG_BAD``
     - a configuration frame whose command list ended on a bad command

No increment is lost. When two events for one counter fall in the same cycle,
one of them is applied a cycle later. A read of counter 7, 9 or 29 inside a
configuration frame may or may not include that frame's own final record, and
the testbench must accept both.

10. Concurrent Requests
=======================

The outcome of each case in which requests meet on one address or resource
is listed below. Where the order is free, either listed outcome is correct,
and the testbench must accept both. A read never returns part of a word from
before a write and part from after it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - a check and an install on one permit set
     - Order free. The check sees the set before the install (drop, reason
       6) or after it (pass, reason 3).
   * - a check and the retire of its participant
     - Order free. The check uses the slot as the message's lookup read it.
       A retire before that read gives drop, reason 5. A retire after it is
       not seen, and the rest of the decision order applies.
   * - a check and a scrub clear on its permit set
     - The scrub clears only stale ways and ways with bad parity, which a
       check with a current generation never matches, so the verdict is the
       same in either order. When the participant retired after the
       message's lookup, the order is free: pass with reason 3 or drop with
       reason 6.
   * - a check and an SPDP refresh or learn of its participant
     - Order free for a refresh or learn in the cycles of the lookup. After
       the lookup, the message's checks keep the result read, and the next
       lookup (next message or INFO_SRC) sees the new slot.
   * - two installs for one permit set
     - Applied one at a time in arrival order, the second seeing the first's
       write. Two installs of the same (pidx, gen, eid) write one way and
       count once in counter 24.
   * - an install and a scrub clear on one permit set
     - Applied one at a time. A scrub clear never removes a way that an
       install wrote after the scrub read the set.
   * - a WRITE_PERMIT and a check that it could match
     - Order free for a check whose writer beat was accepted before the
       configuration frame's final record was transferred. Every check whose
       writer beat is accepted after that sees the write.
   * - a counter increment and a READ_COUNTER of that counter
     - The read returns the value before any increment in the cycle in which
       it executes. The increment shows in later reads. Counter 27 counts a
       stale clear one cycle after the scrub decides it.
   * - two SPDP announcements for one prefix
     - Applied one at a time in arrival order. The first learns (counter 14)
       or refreshes (counter 15). The second refreshes (counter 15), or is
       refused (counter 16) when it completes while the first is still being
       written. One prefix never holds two slots.
   * - an SPDP announcement and the retire of its slot
     - Applied one at a time, order free. A refresh first moves the
       deadline, so the slot is not retired. A retire first leaves the slot
       invalid with generation + 1, and the announcement then learns the
       participant into the first invalid candidate (counter 14).
   * - an endpoint write and the queued endpoints
     - Every queued record compares with the written word as if scanned, and
       each free entry is claimed by one queued record only (section 7.4). A
       writer and its only compatible reader queued together therefore get a
       permit, and never overwrite each other's entry.
   * - two SEDP announcements of one endpoint
     - The second is dropped 1 to 4 cycles after it enters the queue while the
       first is queued (counter 22), and updates the entry in place once the
       first has left (counter 19).
   * - a configuration frame while an earlier one is busy
     - The frame is refused whole (counter 30).

11. Resets
==========

Each reset is asserted asynchronously and released through a two-stage
synchronizer. The synchronized reset releases at the second rising edge of
the domain's clock after the port rises. The pass-through logic acts from
the third. The core's ports go quiet at the assertion of ``rst_core_n``, but
the logic behind them takes a clocked copy of the reset, which asserts at the
second rising edge of ``clk_core`` after the port falls and releases at the
fourth after it rises, so that no SRAM input changes between clock edges.
The core logic acts from the fifth edge. Beats and records that it takes
between the assertion and its own reset are lost with the rest.
With ``scan_mode`` high the port drives the logic directly. A reset of one
domain never affects the other domain's ports.

The behaviour of each port during and after a reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - During reset and start-up
     - After
   * - ``s_axis_ingress_tready``
     - low from the assertion of ``rst_core_n``, through start-up (section
       7.6)
     - high. Beats up to and including the first ``tlast`` are discarded,
       and that frame gets only a final record, a drop with reason 7 and its
       tag (counter 13). This holds after every core reset, power-up
       included.
   * - ``m_axis_verdict_tvalid``
     - low from the assertion. Records in flight are lost, and no final
       record is sent for frames cut by the reset. ``tready`` is ignored.
     - records of frames accepted after start-up only
   * - ``m_axis_reply_tvalid``
     - low from the assertion. Waiting replies are lost. ``tready`` is
       ignored.
     - replies of configuration frames accepted after start-up only
   * - ``tick_1ms``
     - ignored during the core reset
     - ``now_ms`` restarts at 0. Changes in the first 3 cycles after the
       core logic's release are ignored, because they come from the synchronizer leaving
       its reset value.
   * - ``pt_in_data``
     - not sampled while ``rst_pt_n`` is asserted
     - sampled from the third rising edge of ``clk_pt`` after ``rst_pt_n``
       rises
   * - ``pt_out_data``
     - zero (idle) from the assertion of ``rst_pt_n``
     - zero until the first sampled value reaches stage two

A core reset also clears the static permits and the counters, and keeps or
clears the tables as section 7.6 says. A pass-through reset changes nothing on
``clk_core``, and a core reset changes nothing on ``clk_pt``.

12. Pass-Through
================

The pass-through is two 144-bit registers on ``clk_pt`` with no handshake,
and ``pt_out_data`` is the second. A value that stage one samples from
``pt_in_data`` at rising edge n is taken by stage two at edge n + 1 and is on
``pt_out_data`` from edge n + 1 until edge n + 2. The clock periods and the
port delays are given in plan.rst, sections 7.1 and 10.3.

13. Test Ports
==============

In function ``scan_mode`` and ``scan_en`` are 0. In shift both are 1, both
clock ports carry the shift clock, and ``scan_in[k]`` and ``scan_out[k]``
are the ends of chain k. In function ``scan_out[k]`` shows the last flop of
chain k and has no specified value. Chains 0 to 6 are on ``clk_core``. Chain 7 is on
``clk_pt`` and holds the 288 pass-through flops and the two flops of the
``clk_pt`` reset synchronizer. The chain lengths are set by scan insertion and
are given in plan.rst, section 7.3.

14. Integration
===============

The rules for the switch, the packet buffer, the configuration host and the
participants are given in integration.rst.

15. Releases
============

This specification is that of release 2.1. Releases 2.0 and earlier differ
in counter 11 alone: a frame that the parser had found malformed was not
counted as truncated, so a malformed and cut frame counted in counter 10
alone, unless the fault was a discovery parameter or inline QoS list that
ran past its DATA, which counted in both. Every port, record, reason code and
other counter is the same in all releases from 1.1 on.

Release 4.0, the large-table derivative, has the ports, records, reason
codes, commands and counters of release 2.1, and the tables of plan.rst,
section 18: 512 participant slots, 1,024 endpoint entries and 1,024 permit
sets of four ways, with the 9-bit slot index and 10-bit permit set of that
section, and a match queue of 8. Where this specification names a size of
the base tables (256 slots, 512 entries or sets, a 512-entry wrap, the
512-cycle clear, a pass of fewer than 45,000 cycles), release 4.0 has the
size of plan.rst, section 18, and no table index shows at the ports.
