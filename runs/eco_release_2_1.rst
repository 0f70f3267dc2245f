=============================================
Release 2.1: metal-only change on release 2.0
=============================================

1. Change
=========

Release 2.1 counts a frame that is both malformed and cut in counters 10
and 11, and mends the reference model where only it differed from the
design (plan.rst, section 15). The RTL change moves two register inputs of
the parser, ``ip_header`` and ``truncated_event``. The change is made on the
final database of release 2.0 as make builds it at the root (final DEF
sha256 ``68e65f39...``), in its metal and via layers alone.

The 2.1 RTL was synthesized as the reference of the proof, and holds the
10,050 registers of 2.0 by name and kind and no other (``make
eco21-registers``). The copy with one register renamed fails, as it must::

    eco-registers: u_parser.truncated_event$_DFF_PP0_ (sg13g2_dfrbpq) is missing from the changed netlist
    eco-registers: u_parser.truncated_copy$_DFF_PP0_ (sg13g2_dfrbpq) is new in the changed netlist
    eco-registers: FAIL, 2 differences in 10050 released registers

2. Gate-Level Patch
===================

The cones of the two register inputs were read in the 2.0 final netlist.
The counter 11 event register takes ``AND2(_07038_, flush)``, where
``_07038_ = NOR3(not_dds, malformed, _07037_)`` and ``_07037_`` is the
parser's length term. ``ip_header`` takes
``A21OI(!ip_header, _33083_, start)``, where ``_33083_`` is the NAND2 of the
header check and the load enable of the IPv4 length registers. The patch
(``eco/release_2_1_gates.tcl``) is listed below.

==================  ================================================================
Edit                Effect
==================  ================================================================
spare NOR2          ``NOR2(u_parser.not_dds, _07037_)`` on net ``eco21_truncated``,
                    the truncation term without ``malformed``
``_66624_/A``       the event register's AND2 moves from ``_07038_`` to
                    ``eco21_truncated``; ``_07038_`` keeps its three other loads
``_66107_/A2``      the ``ip_header`` gate moves from ``_33083_`` to ``net16549``,
                    the inverted load enable; the NAND2 ``_66106_`` is left with
                    no load
==================  ================================================================

The patch taps three 2.0 nets and moves the inputs of the two registers
above and no other. Rewiring the NOR3's ``malformed`` pin to ``not_dds``
would have served the counter without a spare, but would have changed the
net of three other loads (frame-end drop, malformed and fragment terms), so
the spare NOR2 keeps the change inside the counter's own cone.

The unpatched 2.0 netlist fails the proof against the 2.1 RTL (``make
eco21-equiv-bad``), undecided, with the diagnosis naming the counter 11
event register's AND2 and data pin as the place to mend. The patched final
netlist is proved equal to the 2.1 RTL in full (``make eco21-equiv``,
EQUIVALENT, exit 0).

3. Layout Steps
===============

The steps of run eco21-1 (``make eco21``, commit b2fded8) are listed below.
The whole build from the 2.0 final database to the proof took 2 min 24 s.

=============  ==================================================================
Step           Result
=============  ==================================================================
``eco_patch``  ``spare_0_1_nor2_0`` taken, 207.7 um from the mean of its taps and
               load; inputs A and B off the tie ``spare_0_1_low_0``; 2 pins
               moved; 7 nets touched; every cell in place, in size and in
               orientation before and after
tap report     3 taps, none over its branch cost on either cell Liberty
``eco_route``  7 nets without wires routed again in 2 s, 4 of them held to
               Metal4 and Metal5; 0 router and 0 antenna violations
``final``      final DEF ``5bc6fb63...``, GDS ``c5197c67...``
proof          patched netlist EQUIVALENT to the 2.1 RTL
=============  ==================================================================

The tap report on sign-off's cell Liberty reads as follows (slow corner,
setup slack in ns). The kit's Liberty gives 1.347 and 1.121 ns of slack on
the two logic taps, against costs of 0.657 and 0.093 ns.

.. code-block:: text

   # net                driver             cell             length_um added_fF     kohm    slack     cost   margin  verdict
   u_parser.not_dds     u_parser.not_dds$_DFFE_PP0P_/Q sg13g2_sdfrbpq_1    174.3    42.80     6.27    4.353    0.268    4.084  register output
   _07037_              _40060_/Y          sg13g2_a22oi_1      211.8    51.37    12.70    1.503    0.652    0.851  slack above cost
   net16549             rebuffer16549/Y    sg13g2_inv_2        116.0    29.47     3.12    1.328    0.092    1.236  slack above cost

The wire of each touched net after the route is listed below (um, from
``eco_layers.txt``). The long branches run on Metal4 and Metal5, and the
NAND2 output ``_33083_`` no longer has a wire.

.. code-block:: text

   _07037_                  Metal2 0.4, Metal4 157.7, Metal5 158.8
   _07038_                  Metal1 0.1, Metal2 8.4, Metal3 75.2
   _33083_
   eco21_truncated          Metal4 101.8, Metal5 35.0
   net16549                 Metal2 0.4, Metal4 74.9, Metal5 73.0
   spare_0_1_low_0          Metal1 0.5, Metal2 17.5, Metal3 10.1
   u_parser.not_dds         Metal2 0.5, Metal3 0.5, Metal4 103.0, Metal5 143.9

The detailed router moved 7 neighbouring nets by a few short segments near
the new connections (``_01149_``, ``_01196_``, ``_01269_``, ``_02634_``,
``net15891``, ``net16779``, ``net18227``), so 14 nets differ from 2.0,
against the bound of 21 (three times the 7 touched nets), which was set
before the first route. The COMPONENTS, PINS and SPECIALNETS sections of the
final DEF equal those of 2.0 byte for byte.

Run eco21-1 was made again from the same inputs after the layer hook moved
into tools/ (commit 1b02957), and gave the same final DEF and GDS.

4. Spares Used
==============

One spare is used and 559 stay free. The floorplan check with the list of
used spares reads::

    PASS  spare cells            560 in 40 clusters of {1 a21oi_1, 1 buf_2, 1 dfrbpq_1, 2 inv_2, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 3 tielo}, 6387 um2, 0.98 % of 56908 cells, free ones with inputs tied, outputs open
    PASS  spare use              1 used (spare_0_1_nor2_0 in cluster 0 1), 559 free, as listed

=========  ====================  =====================  ==============
Gate       Spare                 Cluster (row, column)  Centre (um)
=========  ====================  =====================  ==============
truncated  ``spare_0_1_nor2_0``  0, 1                   443.04, 137.97
=========  ====================  =====================  ==============

5. Sign-off and Own Checks
==========================

eco21-trial-1 ran ``signoff run signoff/ddsfw_133_eco.toml --only
logic,layout,decks,timing,goals`` on the layout of eco21-1 while the 2.1
testbench was still being written. 23 checks passed, frozen among them
(base layers, clock tree, ports, pins, pin order, outline), and the goals
check stopped only on the three bench figures that the run had not made.

signoff-9 is ``make signoff-2.1`` in the working build at commit 2f30b00,
with ``--record``. It gave::

    PASS  frozen       6 of 6 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  drc          3 of 3 items passed, 674 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS ddsfw_133-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are listed below beside those of release 2.0 (signoff-7).

=====================================  ====================  ====================
Figure                                 2.0                   2.1
=====================================  ====================  ====================
Setup slack, func, slow                +0.560 ns             +0.560 ns
Setup slack, kit's cell Liberty        +0.258 ns             +0.258 ns
Hold slack, fast and slow              +0.068, +0.199 ns     +0.068, +0.199 ns
Worst setup slack, shift, slow         +22.617 ns            +22.617 ns
Clock latency, skew, port skew (ns)    1.994, 0.340, 0.090   1.994, 0.340, 0.090
Power on the workload (estimate)       59.98 mW              59.98 mW
Static IR drop (estimate)              0.17%                 0.17%
Cells added, removed, moved, resized   none                  0, 0, 0, 0
Nets rerouted                          none                  14 (at most 21)
Synthesized cells of the reference     43,081                42,900
Line and branch coverage               98.9%, 98.2%          99.5%, 98.5%
Mutants, whole draw and control        90%, 85%              90%, 85%
Ingress, checks, verdict latency       8.53, 3.23, 11        8.53, 3.23, 11
=====================================  ====================  ====================

The own checks ran after the sign-off in the same command. Two failed
there. The four-state check stopped on the RTL run, because the make call
that ran it passed the 2.1 file list through a second shell parse and lost
all files but the package. The RC correlation of requirement 11 read 198 of
the 200 worst paths within 5% (worst 5.54%) against a global route made
afresh on the final placement, the method of release 1.1.

The same fresh global route on the final placement of 2.0 gives the same
figure, 198 of 200 and worst 5.54%, while the global route stage that 2.0
was routed from gives 200 of 200 and worst 4.68% on 2.0, and the same on the
paths of 2.1. The two paths beyond 5% come from the fresh route over a
routed and filled placement, not from the change. Release 2.1 has no global
route of its own, so requirement 11 is now read on the stage that its
layout was routed from. Both forms were run by hand on the same build:

.. code-block:: text

   2.0 grt stage, 2.0 paths   200 within 5% worst 4.68% median 1.44%
   fresh route,   2.0 paths   198 within 5% worst 5.54% median 1.67%
   2.0 grt stage, 2.1 paths   200 within 5% worst 4.68% median 1.44%

The make calls of the own checks were then written as targets of their own
(``eco21-scan``, ``eco21-xcheck``, ``eco21-timer``, ``eco21-kit-timing``),
and ``make eco21-checks`` ran them again on the same build (section 6).

6. Own Checks Again, Extra Rules and CI
=======================================

eco21-checks-1 is ``make eco21-checks`` at commit 8b37a3c on the build of
signoff-9. Every check passed and every bad case failed as it must.

==================================  ==========================================================
Check                               Result on eco21-checks-1
==================================  ==========================================================
reference registers                 10,050 registers, those of 2.0; the renamed register fails
proof of the patch                  EQUIVALENT; the unpatched 2.0 netlist fails, undecided,
                                    at the counter 11 event register
testbench of 2.1                    12 runs pass; the parse run fails on the 2.0 RTL, the
                                    discovery and parse runs with the 2.0 model
unit benches                        32 runs pass; 7 bad runs fail on their own checks
floorplan, scan and spare targets   pass, 1 spare used and 559 free as listed; the DEF
                                    without the list and a list with a free spare fail
hand-off read-back                  every view passes with the list; the netlist view
                                    without it and with a free spare listed fails; the
                                    three bad views of 2.0 fail
scan shift                          8 chains of 2.0, 0 scan flops unknown; broken chains
                                    3 and 7 fail
four-state check                    RTL and netlist pass; the run without a reset fails
RC correlation (req. 11)            200 of 200 within 5%, worst 4.68%, on the 2.0 stage
timer comparison                    3.8 ps (setup, slow), 0.4 ps (hold, fast); both bad
                                    cases fail
kit-timing                          +0.2581 ns at ``u_extractor.topic_crc[21]``; the same
                                    timer on sign-off's Liberty +0.5608 against +0.5601;
                                    both bad cases fail
==================================  ==========================================================

The stage margins of requirement 12 were not run on 2.1: its placement,
tree and global route are those of 2.0, whose margins stand (signoff-7).

drc-extra-5 is ``make drc-extra-2.1`` on the GDS of eco21-1, run beside
signoff-9. The kit's deck with its extra rules gave PASS with no marker in
any of its parts, in 1,442 s. Metal density is not part of that run.

ci-7 is ``.ci/run`` on a fresh clone of commit 0e8b837 with an empty HOME,
beside the run of section 7. It passed in 4 min 40 s, the 2.1 testbench and
unit benches included. The clone stood outside the project's parent
folder, so the lock check read N/A there.

7. All Releases from a Fresh Clone
==================================

``make signoff`` ran in a fresh clone of commit 0e8b837, outside the
project's parent folder, so its lock checks read N/A (the lock check passed
in signoff-9 and release-4, run in the project's folder). It built 2.0, 2.1,
1.0 and 1.1 from the clone's sources and signed each off in turn. The runs
are listed below. The whole command ended with exit status 0 after
69 min 7 s, every bad case of the own checks failed as it must (61 lines),
and the clone's working tree was clean afterwards.

=============  =======  ========================================================
Run            Release  Result
=============  =======  ========================================================
signoff-10     2.0      final DEF ``68e65f39...`` and GDS ``c64ad9f5...``, as
                        released; SIGNOFF PASS ddsfw_133, 29 checks, with
                        ``--record`` leaving runs/signoff.csv unchanged; own
                        checks pass, the changed spare and read-back checks
                        among them
signoff-11     2.1      final DEF ``5bc6fb63...`` and GDS ``c5197c67...``, as
                        in eco21-1; SIGNOFF PASS ddsfw_133-eco, 29 checks, with
                        ``--record`` leaving runs/signoff.csv unchanged; every
                        own check passes and every bad case fails
signoff-rel-5  1.0      final DEF and GDS equal the released sha256; SIGNOFF
                        PASS ddsfw, 29 checks, the record check among them,
                        without ``--record``; own checks of 1.0 pass
signoff-rel-6  1.1      final DEF and GDS equal the released sha256; SIGNOFF
                        PASS ddsfw-eco, 30 checks, frozen and record among
                        them; own checks of 1.1 pass
=============  =======  ========================================================

8. Release Run
==============

release-4 is ``make release-2.1`` in the working build at commit a957551,
which changes no input of the layout: the final DEF and GDS kept the hashes
of eco21-1. ``signoff run signoff/ddsfw_133_eco.toml --release`` with its own
out folder gave SIGNOFF PASS ddsfw_133-eco with 31 checks passed in
15 min 25 s, lock and record among them (the figures equal the rows that
signoff-9 wrote), and nothing pending::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 361 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ddsfw_133-eco: 31 passed; not applicable: rebuilt, levels, faults

9. Not Checked
==============

* Metal density is outside the kit's deck as sign-off runs it; the
  block's own density and the effect of fill are estimated in
  doc/integration.rst, section 4.4.
* Dynamic IR drop was not analysed, and the static drop assumes ideal
  supplies at the TopMetal2 pins.
* The inside of the SRAM macros, which DRC and LVS take as the kit's black
  boxes.
* Hold at the fast corner with the chip's fill, and the timing of any fill
  denser than the two tried.
