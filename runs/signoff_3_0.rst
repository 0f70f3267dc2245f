=======================
Sign-off of Release 3.0
=======================

1. Runs
=======

The runs below judged the compact derivative. Each built the layout with 8
threads from the committed scripts.

==============  ========  ===================================================
Run             Commit    What
==============  ========  ===================================================
signoff-16      148d266   first whole sign-off of the routed layout, before
                          the clock balance stage (out folder trial1):
                          SIGNOFF FAIL on ``record`` alone, since no row of
                          ``ddsfw_compact`` existed
cb-1            9a9e2bc   the clock balance stage on that layout
signoff-17      2ead665   ``make signoff-3.0`` in the working build, with
                          ``--record``: SIGNOFF PASS, 30 checks, and every
                          own check and bad case (17 min)
release-5       fde95e0   ``make release-3.0``, the release run with an out
                          folder of its own
==============  ========  ===================================================

2. Clock Tree
=============

The first routed layout spread its register arrivals of ``clk_core`` over
0.245 ns at the slow corner (1.835 to 2.080 ns, flow/clock_report.tcl).
The tree builder had kept them within 0.126 ns on placement estimates
(1.855 to 1.981 ns). The clock balance stage read them on sign-off's
extraction and shifted subtrees into a window of 1.881 to 2.053 ns in one
round (cb-1)::

    clock_balance: before, 9643 registers (9643 loads on the tree), min 1.835 mean 1.953 max 2.080 spread 0.245 ns
    clock_balance: after, 9643 registers, min 1.881 mean 1.962 max 2.053 spread 0.172 ns (limit 0.200)
    clock_balance: 4 cells added (sg13g2_buf_2), 1 removed, 9 resized, 1 subtrees moved up, 1 rounds

The figures before and after, and those of release 2.1, are listed below.
The flow's figures are on the kit's cell Liberty and sign-off's on its own.

=====================================  ==========  ===========  ===========
Figure                                 2.1         3.0, before  3.0, after
=====================================  ==========  ===========  ===========
Register arrivals, spread (ns)         0.361       0.245        0.172
Register arrivals, mean (ns)           2.113       1.953        1.962
Sign-off clock skew (ns)               0.340       --           0.166
Sign-off clock latency (ns)            1.994       --           1.851
Flow setup, func slow (ns)             +0.258      +0.153       +0.153
Flow hold, func slow / fast (ns)       --          0.239/0.051  0.256/0.066
SRAM clock lead (ns)                   --          0.762-1.069  0.767-1.077
=====================================  ==========  ===========  ===========

The stage holds the planned SRAM and clock-gate offsets out of the
measure. It was first held to a mean rise of 3 ps, under which it found no
window and failed. It is now allowed 60 ps, and used 8 ps.

3. Sign-off
===========

signoff-17 gave the lines below::

    SIGNOFF PASS ddsfw_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=59.378 period_ns=7.5 setup_slack_ns=0.44405 hold_slack_ns=0.085387 ...

=========================  ============  ============  =========================
Figure                     Release 2.1   Release 3.0   Note
=========================  ============  ============  =========================
Die (um2)                  3,245,276     2,940,320     9.4 % less
Setup, func slow (ns)      +0.560        +0.444        sign-off's Liberty
Setup, kit's Liberty (ns)  +0.258        +0.153        ``make kit-timing``
Hold, func fast (ns)       +0.068        +0.085
Hold, func slow (ns)       +0.199        +0.275
Shift setup, slow (ns)     +22.62        +23.06
Power (mW)                 59.98         59.38         estimate, see section 5
Static IR drop, VDD        0.17 %        0.25 %        estimate, ideal pins
Placed cells               56,908        56,338
Cell area (um2)            1,126,579     1,120,867
Wire length (um)           4,194,243     3,921,217
=========================  ============  ============  =========================

The worst setup endpoint is the extractor's ``topic_crc[8]`` behind the
hash family's clock buffer. Requirement 11 is met on the global route that
the layout was routed from: 200 of the 200 worst setup paths lie within
5 % of their extracted delay, the worst at 4.99 %. Requirement 12 is met,
every stage's worst slack net of its margin lying below the signed-off
0.444 ns::

    margin: place ... worst 0.628 margin 0.300 net 0.328 signoff 0.444
    margin: cts   ... worst 0.362 margin 0.200 net 0.162 signoff 0.444
    margin: grt   ... worst 0.473 margin 0.150 net 0.323 signoff 0.444

The own checks passed: unit benches, scan shift through all eight chains,
the four-state check on the RTL and the netlist, the floorplan, scan and
spare targets, the RC fit, the stage margins, the hand-off read-back, the
timer comparison (3.2 ps setup, 0.3 ps hold), the kit's Liberty
(+0.153 ns), the clock spread (0.172 ns), the area account and the fill of
a copy, each with its bad cases. On the layout before the clock balance,
the timer comparison had failed at the fast corner: 35 output ports read
60.5 ps worse hold on the router's timer, because it took another register
near the mean clock arrival as the reference of the port budgets, with
less common clock path to the output registers. The balanced tree moved
that choice, and the comparison then agreed.

4. Area Account
===============

The cells that the flow adds over synthesis are listed below by kind
(``make area-account``, signoff-17, and the same on the final DEF of 2.1).

===================  ==============  ==============
Kind                 2.1, cells/um2  3.0, cells/um2
===================  ==============  ==============
Clock tree           2,207 / 38,935  2,025 / 35,125
Hold repair          2,071 / 25,980  1,906 / 23,999
Setup repair         11,065 / 102,924  11,066 / 103,992
Design repair        368 / 3,745     282 / 2,825
Port buffers         450 / 6,519     450 / 6,503
Ties                 1,668 / 12,106  1,670 / 12,120
Spares               560 / 6,387     588 / 6,706
Added                18,390 / 196,601  17,987 / 191,270
Removed              4,563 / 46,465  4,549 / 45,077
Placed less synth.   13,827 / 296,353  13,438 / 293,425
===================  ==============  ==============

The smaller die gave a shorter tree (182 cells fewer) and less hold and
design repair. Setup repair is the same, and it is needed: the kit's
Liberty leaves +0.153 ns. Two ways to make less repair were tried and not
taken:

* Global placement without keeping its timing-driven repair: the repair
  stage then found 1,480 endpoints under its margin in place of 321 and
  the placed layout held 59,519 cells in place of 53,252.
* Hold margin of 0.03 ns with the SRAM inputs' 0.10 ns given as hold
  uncertainty on their clock pins (trial hold-1, a copy of commit
  2ead665): 1,659 hold buffers in place of 1,906, and flow setup +0.222 ns,
  but the global route stage found fast hold at -0.053 ns and the clock
  balance stage then stopped on 2 ps of lost setup. It was not routed to
  sign-off.

Of the setup repair, the global route stage ran with its worst slack
already positive (+0.004 ns) but under its margin of 0.15 ns on 5
endpoints, and resized 2,071 cells.

5. Power
========

Power is sign-off's figure: the workload run of the testbench on the final
netlist, without cell or wire delays in the simulation, so glitches are not
counted, at the typical corner with extracted parasitics and the kit's
typical SRAM Liberty. It is an estimate. Release 3.0 reads 59.38 mW
(internal 48.89, switching 10.47, leakage 0.02, clock 11.61, SRAM
16.51 mW), against 59.98 mW for 2.1 by the same method. The clock tree's
0.69 mW less is most of the difference. The method leaves out glitches,
leakage at 125 C, scan shift, other workloads and dynamic IR drop.

6. Metal Density
================

``make metal-fill`` filled a copy of the 3.0 layout, and ``make
density-windows`` measured both (signoff-17). Without fill, 28 of the 60
windows of Metal1 to Metal5 are short of 25 % (Metal5 all 15, lowest
8.2 %). With the fill every window passes, the lowest per layer being
Metal1 33.3 %, Metal2 27.7 %, Metal3 28.6 %, Metal4 31.1 % and Metal5
31.5 %. The fill costs 34.9 ps of setup on sign-off's Liberty (+0.444 to
+0.409 ns) and 25.8 ps on the kit's (+0.153 to +0.127 ns), with the fill
extracted as grounded metal. The kit's DRC deck was not run on the filled
copy, and its hold and shift timing were not checked.

7. Every Release from a Fresh Clone
===================================

``make signoff`` ran on a fresh clone of commit fde95e0 in 68 minutes,
with release 1.0 built first and then two streams side by side. Every
final DEF and GDS of 1.0 to 2.1 equalled its released sha256, and 3.0
rebuilt the final DEF ``fbef9006...`` and GDS ``36d670ac...`` of the working
build byte for byte. The lock is not applicable outside the project folder,
where it has nothing to compare::

    SIGNOFF PASS ddsfw_compact: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS ddsfw_133-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ddsfw_133: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ddsfw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ddsfw-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check of every release passed, with its bad cases (signoff-18 to
signoff-20, signoff-rel-11 and signoff-rel-12). The clone was made before
the proof of the final netlist joined ``make own-checks``, which ran on its
own as equiv-final-1.
