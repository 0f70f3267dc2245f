==================================================
ddsfw: DDS Discovery Pinhole Filter, Integration
==================================================

1. Scope
========

The filter checks DDS traffic that the gateway switch carries between vehicle
zones, and its verdicts are only as good as the system around it. This
document gives the rules that the switch, the packet buffer, the configuration
host, the DDS participants and the chip must follow. The ports and the verdict
rules are specified in interface.rst.

2. Participants
===============

Every DDS participant whose traffic crosses a zone must follow these rules:

* User traffic must be sent from the address and UDP port of the
  participant's announced default unicast locator. The filter compares the
  UDP source port of every user DATA with the stored port, and many DDS stacks
  send from another port by default.
* RTPS messages must fit in one IPv4 datagram within the MTU. Fragmented IPv4
  UDP is dropped, because the filter cannot check a fragment.
* A participant must announce a default unicast locator whose address is the
  IPv4 source address of its SPDP frames. Otherwise the first UDPv4 locator,
  or the source address with port 0, is stored, and its user traffic can be
  dropped.
* DDS over IPv6, or over any EtherType other than IPv4, is not checked. Such
  frames pass with reason 0, so zone separation for them must come from
  elsewhere.

3. Packet Buffer
================

The packet buffer acts on the final record of each frame (``tlast`` high) and
may discard a frame early on a dropped check record. It must follow these
rules:

* Frames that were waiting for a final record when the core was reset must be
  dropped. No final record comes for them.
* The first frame that reaches the ingress after every core reset, power-up
  included, is dropped by the filter, whatever it holds, because its start
  may not have been seen. Its final record carries its tag.
* ``m_axis_verdict_tready`` should stay high. While it is low the ingress
  stops after the verdict FIFO fills, and the switch must hold its copy of
  the traffic. The ingress ``tready`` can also fall for single cycles under a
  sustained source-prefix load (interface.rst, section 3), so the switch must
  honour it at all times.
* A pass-through reset clears the 144-bit bus to zero, which must read as
  idle.

4. Configuration Host
=====================

The host sends configuration frames from 10.255.0.1 to UDP port 7390, as
interface.rst, section 8 specifies. It must take the last reply word of one
frame before sending the next, because a frame that arrives earlier is
refused, and it must send a refused frame again. Static permits and
counters are lost at every core reset, so the host must write the static
permits again after one. A static permit is the only way to admit a writer
whose participant the participant table refused.

5. Chip
=======

The chip must provide the following:

* ``tick_1ms``, toggling once every millisecond. Every toggle is one tick.
* ``clk_core`` and ``clk_pt`` as two unrelated clocks, each with its own
  reset. Either reset can be asserted alone.
* ``scan_mode`` and ``scan_en`` tied to 0 in function.
* The pins on the edges given in plan.rst, section 8.3: ingress west, verdict
  and reply east, pass-through in north and out south, the rest south.
* Supply on the block's TopMetal2 pins. TopMetal2 is otherwise free for the
  chip, and signals in the block stay on Metal1 to Metal5. The static IR-drop
  limit of the block covers its own grid from those pins down, and the chip's
  drop above them adds to it.
