=================================
Speed Grade Trials at 7.5 ns
=================================

1. Starting Point
=================

The first synthesis of release 1.1's RTL at 7.5 ns (trial-1, commit 9521a50)
gave 43,090 cells, 9,933 of them registers. Its own estimate before repair
read -1.398 ns on the inline QoS skip's parameter adder, which the layout's
repair takes. The first placement on the designed floorplan read +0.141 ns
at the slow corner with the kit's cell Liberty and ideal clocks. The worst
endpoints were the SRAM read registers, because placement gave the reads
none of the 0.80 ns clock lead that the tree stage builds::

    u_tables.u_endpoints.g_macro[0].u_sram.u_macro/A_DOUT[3]   6.771  (clock to output, with derate)
    u_tables.u_endpoints.rd_q[3]$_DFF_P_/D                     slack 0.141

2. Placement Timing (trial-2)
=============================

Commit b4b80d3 inserts the port buffers before global placement and sets
the planned clock offsets on pins at every placement stage (flow notes,
section 11.2). The SRAM reads then read +0.945 ns, and the placement's worst
slack became +0.335 ns, on the verdict ready input into the checker's credit
register. Routed with the router's own timer the layout read +0.341 ns.

3. Name Hash in the RTL (rtl-hash-1, not adopted)
=================================================

The hash update of release 1.0 was 41 stages and 6.77 ns of data path at
sign-off. A rewrite of ``ddsfw_crc32`` kept every register and replaced the
fold, mask and variable shift by one flat matrix for each byte count (0 to
8), selected by the registered count. A first form that kept the byte-wise
loop gave +0.380 ns at placement, because synthesis built it as a chain of
byte steps (50 stages). The flat form is listed below against the 1.1 RTL,
both placed with the same flow scripts.

=================================  ==============  ==================
Figure                             1.1 RTL         flat matrices
=================================  ==============  ==================
Cells, synthesized                 43,090          45,232
Cell area (um2)                    2,010,235       2,038,621
Hash path stages, placed           45              20
Extractor family, placed (ns)      +0.429          +0.867
Global-route overflow, placed
  spine (tracks)                   22              669
  side strips                      32              1,153
  channel mouths                   0               1,578
  over a macro                     0               123
Global route stage                 +0.347          stopped at -2.041
Mutants, whole draw                27 of 30        26 of 30
=================================  ==============  ==================

The flat form was proved equal to the 1.1 RTL by four netlist proofs (each
netlist against each RTL), and the bench and unit benches passed on it. It
was not adopted, for three reasons that the reports show:

* The matrices share the delayed word and the state across nine XOR trees,
  and the placer spread them into the spine and the side strips. The global
  route stage then stopped at -2.041 ns on ``hash_state[10]`` to
  ``hash_state[28]``, where an ``xor2_1`` at (1161, 1535) drove a net of
  0.356 pF, detoured around the overflow, with a slew of 4.5 ns.
* Mutants fell to the bar (26 of 30), with a new survivor in one tap of the
  four-byte matrix, which leaves no margin for the release run.
* The clock group of the next section removes what cost the path in 1.0,
  and the 1.1 RTL then closes with room at the slow corner on both
  libraries.

A variant that also moved the word-half select behind the matrices gave
47,251 cells and no gain at placement. The grade's RTL is therefore release
1.1's, byte for byte, and the RTL freeze of the grade is declared on it
(commit f14f67c), with the placed worst slack at +0.339 ns on the kit's
Liberty, 4.5% of the period.

4. Clock Group (base11)
=======================

In 1.0 ``hash_high`` and the hash registers parted at the root of the tree.
The tree stage now hangs the family (186 registers: ``hash_*``,
``type_crc``, ``topic_crc`` and the delayed word) below one buffer of its
own before the tree is built. Two trials on the way are listed below, each a
full run to the final timing step with the kit's Liberty.

=========  ============================================  ==========  ============================
Trial      Tree                                          Final (ns)  Worst pair
=========  ============================================  ==========  ============================
trial-4    group of 121, builder free to copy buffers    -0.071      ``hash_high``, split at root
trial-5    copies barred (``-no_gate_clones``)           +0.001      delayed word into the group
base11     group of 186 with the delayed word, 1.1 RTL   +0.230      ``hash_count[0]``, in group
=========  ============================================  ==========  ============================

Trials 4 and 5 ran on intermediate forms of the hash rewrite, so only their
clock figures compare. In trial-4 the builder copied the group's buffer 15
times and hung the copies on other branches. In trial-5 the group arrived
0.2 ns ahead of the rest, and the delayed word outside it launched late.

The worst pairs of base11 keep 0.185 ns of reconvergence credit and lose
0.04 ns to the clock (``clock_report.rpt``)::

    slack   launch  capture   credit     cost  start                        end
    0.230    2.048    1.823    0.185    0.040  u_extractor.hash_count[0]    u_extractor.type_crc[18]

Sign-off's slack, clock and electrical checks on base11 (``--only``) read
+0.502 ns setup at the slow corner and +0.046 ns hold at the fast one, and
passed. With the kit's cell Liberty the same layout read +0.2305 ns
(kit-timing).

5. Not Tried
============

Splitting the hash update over two cycles was not tried, since the one
register-keeping form already cost routability and the tree fix closed the
path. Clock arrivals were not balanced on extracted parasitics by an ECO of
the tree; the group and the barred copies took the skew of the family from
0.355 to 0.040 ns.
