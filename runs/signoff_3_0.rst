=======================
Sign-off of Release 3.0
=======================

1. Runs
=======

The runs below judged the compact derivative. Each built the layout with 8
threads from the committed scripts. The trials of section 4 ran in copies
of commit 3d5b8a7 with the changes that the run table names.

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
release-5       fde95e0   ``make release-3.0`` on that layout
repair-1        3d5b8a7   trials of the setup and hold repair, repair-1,
                          repair-2, hold-2 to hold-10 and wire-1, with
                          ``signoff run --only slack`` (section 4)
signoff-21      611347d   ``make signoff-3.0`` with ``--record`` on the
                          layout of the new hold repair: SIGNOFF PASS, 30
                          checks, and every own check and bad case (18 min)
release-6       bd50b4b   ``make release-3.0``, the release run with an out
                          folder of its own
drc-extra-7     bd50b4b   the kit's extra DRC rules on the GDS of signoff-21
signoff-22      c6d0689   ``make signoff`` from a fresh clone, 3.0 part;
                          signoff-23 (2.1), signoff-24 (2.0), signoff-rel-13
                          (1.0) and signoff-rel-14 (1.1) in the same run
                          (section 7)
==============  ========  ===================================================

The layout of signoff-21 is the released one, with final DEF
``8978bba9...`` and GDS ``875c6913...``. That of signoff-17 (DEF
``fbef9006...``, GDS ``36d670ac...``) padded hold to a margin of 0.10 ns
and is kept in the sections below for comparison.

2. Clock Tree
=============

The first routed layout spread its register arrivals of ``clk_core`` over
0.245 ns at the slow corner (1.835 to 2.080 ns, flow/clock_report.tcl).
The tree builder had kept them within 0.126 ns on placement estimates
(1.855 to 1.981 ns). The clock balance stage reads them on sign-off's
extraction and shifts subtrees into one window. On the released layout it
took them from 0.239 ns to 0.174 ns in one round (signoff-21)::

    clock_balance: before, 9643 registers (9643 loads on the tree), min 1.841 mean 1.948 max 2.080 spread 0.239 ns
    clock_balance: after, 9643 registers, min 1.873 mean 1.950 max 2.047 spread 0.174 ns (limit 0.200)
    clock_balance: 7 cells added (sg13g2_buf_2), 1 removed, 9 resized, 1 subtrees moved up, 1 rounds

The figures before and after, those of the signoff-17 layout and those of
release 2.1 are listed below. The flow's figures are on the kit's cell
Liberty and sign-off's on its own.

=====================================  ==========  ===========  ===========  ===========
Figure                                 2.1         signoff-17   3.0, before  3.0, after
=====================================  ==========  ===========  ===========  ===========
Register arrivals, spread (ns)         0.361       0.172        0.239        0.174
Register arrivals, mean (ns)           2.113       1.962        1.948        1.950
Sign-off clock skew (ns)               0.340       0.166        --           0.165
Sign-off clock latency (ns)            1.994       1.851        --           1.840
Flow setup, func slow (ns)             +0.258      +0.153       +0.241       +0.241
Flow hold, func slow / fast (ns)       --          0.256/0.066  0.121/0.021  0.121/0.021
SRAM clock lead (ns)                   --          0.767-1.077  0.756-1.055  0.748-1.057
=====================================  ==========  ===========  ===========  ===========

The stage holds the planned SRAM and clock-gate offsets out of the
measure. It was first held to a mean rise of 3 ps, under which it found no
window and failed. It is allowed 60 ps, and used 2 ps. Resizing a buffer
that participant SRAM 0's branch shares with a balanced subtree moved that
SRAM's clock by just over the 0.010 ns that the stage then allowed (trial
hold-8), with setup and hold unchanged, and the tolerance is now 0.015 ns.

3. Sign-off
===========

signoff-21 gave the lines below::

    SIGNOFF PASS ddsfw_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=59.278 period_ns=7.5 setup_slack_ns=0.456907 hold_slack_ns=0.032821 ...

=========================  ============  ============  ============  =====================
Figure                     Release 2.1   signoff-17    Release 3.0   Note
=========================  ============  ============  ============  =====================
Die (um2)                  3,245,276     2,940,320     2,940,320     9.4 % less than 2.1
Setup, func slow (ns)      +0.560        +0.444        +0.457        sign-off's Liberty
Setup, kit's Liberty (ns)  +0.258        +0.153        +0.241        ``make kit-timing``
Hold, func fast (ns)       +0.068        +0.085        +0.033
Hold, func slow (ns)       +0.199        +0.275        +0.140
Shift setup, slow (ns)     +22.62        +23.06        +23.11
Power (mW)                 59.98         59.38         59.28         estimate, section 5
Static IR drop, VDD        0.17 %        0.25 %        0.25 %        estimate, ideal pins
Placed cells               56,908        56,338        55,241
Cell area (um2)            1,126,579     1,120,867     1,108,451
Wire length (um)           4,194,243     3,921,217     3,898,211
=========================  ============  ============  ============  =====================

The worst setup endpoint is the enable of the clock gate of counter 27,
whose input net runs 0.69 mm along the east edge from its ``nand2b_2``
driver. Requirement 11 is met on the global
route that the layout was routed from: 200 of the 200 worst setup paths
lie within 5 % of their extracted delay, the worst at 4.80 %. Requirement
12 is met, every stage's worst slack net of its margin lying below the
signed-off 0.457 ns::

    correlate: layer_rc.tcl paths 200 within 5% 200 worst 4.80% median 1.84% mean signed 1.00% | ...
    margin: place ... worst 0.628 margin 0.300 net 0.328 signoff 0.457
    margin: cts   ... worst 0.362 margin 0.200 net 0.162 signoff 0.457
    margin: grt   ... worst 0.457 margin 0.150 net 0.307 signoff 0.457

The own checks passed in signoff-21 with their bad cases: unit benches,
scan shift through all eight chains, the four-state check on the RTL and
the netlist, the proof of the final netlist against the RTL, the
floorplan, scan and spare targets, the RC fit, the stage margins, the
hand-off read-back, the timer comparison (2.2 ps setup, 0.3 ps hold), the
kit's Liberty (+0.241 ns), the clock spread (0.174 ns), the area account
and the fill of a copy.

The timer comparison first failed on this layout (trial hold-9). Five
output ports read 69.8 ps worse hold on the router's timer than on
sign-off, while every register and SRAM endpoint agreed within 0.3 ps. Both
timers count the port budgets from the register nearest the mean clock
arrival, and each picks it from its own arrivals. At the fast corner 406
registers lie within 1 ps of the mean, and the two picks lie 0.3 ps apart,
with different clock paths in common with the output registers. The comparison
now reads sign-off's constraints of the same corner, times the ports
against its reference registers, and reports the flow's own pick::

    timer-compare: clk_core reference u_config.g_value[9].value[5]$_DFF_P_/CLK of sign-off, u_parser.u_qos_skip.first_pending$_DFF_PP0_/CLK of the flow
    timer-compare: clk_pt reference u_passthrough.stage_one[32]$_DFF_PP0_/CLK on both
    timer-compare: fast hold, 100 endpoints, max |difference| 0.3 ps at u_config.g_permit[5].prefix[26]$_DFF_P_/SCD, 0 over 20 ps: PASS

Its third bad case, sign-off's constraints with the reference registers
taken out, fails as it must. The flow's stages still time the ports
against their own pick, which on this layout reads the output ports 70 ps
pessimistic in hold.

4. Area Account and Repair
==========================

The cells that the flow adds over synthesis are listed below by kind
(``make area-account``), for 2.1, the signoff-17 layout and the released
layout of signoff-21.

===================  =================  =================  =================
Kind                 2.1, cells/um2     signoff-17         3.0, cells/um2
===================  =================  =================  =================
Clock tree           2,207 / 38,935     2,025 / 35,125     2,028 / 35,189
Hold repair          2,071 / 25,980     1,906 / 23,999     882 / 11,101
Setup repair         11,065 / 102,924   11,066 / 103,992   10,973 / 103,898
Design repair        368 / 3,745        282 / 2,825        282 / 2,841
Port buffers         450 / 6,519        450 / 6,503        450 / 6,503
Ties                 1,668 / 12,106     1,670 / 12,120     1,670 / 12,120
Spares               560 / 6,387        588 / 6,706        588 / 6,706
Added                18,390 / 196,601   17,987 / 191,270   16,873 / 178,357
Removed              4,563 / 46,465     4,549 / 45,077     4,532 / 44,950
Placed less synth.   13,827 / 296,353   13,438 / 293,425   12,341 / 281,009
===================  =================  =================  =================

Against the signoff-17 layout the hold repair of the released layout is
1,024 cells and 12,898 um2 smaller, and the flow adds 1,097 cells and
12,416 um2 less in all. Setup gained 13 ps at sign-off and 88 ps on the
kit's Liberty, and fast hold went from +0.085 to +0.033 ns.

The hold repair of signoff-17 padded every end to 0.10 ns at the tree stage
and again at the global-route stage, and the router's repair also padded
ends that already met the margin and aimed past it. Now the tree stage
mends only the ends that miss hold, and the global-route stage pads the
ends under 0.05 ns, to 0.05 ns. The margin comes from the layout of trial
hold-9 (the released one): each end's hold slack on the global-route
estimate, with the stage's layers and adjustments, was compared with its
slack in sign-off's fast table. The SRAM data inputs within 0.05 ns of the
margin lost up to 0.045 ns and the register inputs up to 0.018 ns, so the
margin covers the SRAM inputs. Sign-off's worst hold, +0.033 ns, is at an
SRAM data input.

The trials are listed below (runs/runs.csv). Setup and hold are sign-off's
where ``--only slack`` was run, else the flow's on the kit's Liberty.

==========  ============================================  ======  ======  ======  ==============================
Trial       Change                                        Setup   Hold    Hold    Outcome
                                                          (ns)    (ns)    cells
==========  ============================================  ======  ======  ======  ==============================
repair-1    setup repair of failing paths alone, tree     +0.258  +0.063  1,898   tree stage changed no cell
            and global-route stages                                               and left -0.773 ns
repair-2    the same at the placement stage too           --      --      --      target out of reach, stopped
hold-2      repair-1, tree stage mends misses alone       +0.509  +0.080  1,728
hold-3      hold-2, global-route margin 0.05 ns           +0.536  +0.052  1,494
hold-4      hold-3 at 0.03 ns                             +0.174  +0.044  1,497   padding aims past the margin
hold-5      hold-3 without tree-stage hold repair         --      --      --      balance stage stopped
hold-6      hold-3, only ends under the margin padded     +0.506  +0.028  808     requirement 11: 10.65 %
hold-7      hold-6, default setup repair at global route  +0.530  +0.035  --      requirement 11: 7.94 %
wire-1      hold-6, wires of 500 um at most               --      --      --      3,263 buffers, stopped
hold-8      default setup repair, hold of hold-6          --      --      --      SRAM clock tolerance
hold-9      hold-8, SRAM clock tolerance 0.015 ns         +0.457  +0.033  882     taken (771f0ee)
hold-10     hold-9, failing paths alone at global route   +0.481  +0.036  881     requirement 11: 8.82 %
==========  ============================================  ======  ======  ======  ==============================

Setup repair keeps the router's default, which sizes every cell of the
stage's paths together, met or not. Repair of the failing paths alone
(repair-1) left the tree stage at -0.773 ns on the enable of counter 18's
clock gate, whose input net carried 0.216 pF on a ``nand2_1``, and the
global-route stage then mended it with 28 resized cells. Every layout that
took that repair at either stage missed requirement 11 on two to four
paths (hold-6 at both stages, hold-7 at the tree stage, hold-10 at the
global-route stage), the worst through the parity tree of the sweeper
(``u_sweeper.parity_backlog[3]``). Its three long nets span about 0.7 mm
and route for 1.7 to 2.0 mm, more than half of it on Metal5, and the
global-route estimate gave them 0.33 to 0.41 pF where extraction finds
0.21 to 0.26 pF. With every cell sized together the drivers of such nets
grow, and on the released layout the same path reads 2.6 % optimistic. At
the placement stage the failing paths miss by 4 ns, and repair of those
paths alone took the target as out of reach (repair-2). Limiting unbuffered wires to 500 um
added 3,263 buffers and stopped the global-route stage on its bound
(wire-1).

The setup repair that stays is not needed by slack. On the released layout
the global-route stage starts at a worst slack of +0.175 ns, above its
margin of 0.15 ns, and its repair still resized 1,262 cells. In hold-10 the
repair of failing paths alone resized 27 cells there, and requirement 11
failed at 8.82 %. That repair stays, for requirement 11, and the README
lists it as open.

5. Power
========

Power is sign-off's figure: the workload run of the testbench on the final
netlist, without cell or wire delays in the simulation, so glitches are not
counted, at the typical corner with extracted parasitics and the kit's
typical SRAM Liberty. It is an estimate. Release 3.0 reads 59.28 mW
(internal 48.82, switching 10.44, leakage 0.02, clock 11.62, SRAM
16.51 mW), against 59.98 mW for 2.1 and 59.38 mW for the signoff-17
layout by the same method. The clock tree's 0.69 mW less than 2.1 is most
of the difference. The method leaves out glitches, leakage at 125 C, scan
shift, other workloads and dynamic IR drop.

6. Metal Density
================

``make metal-fill`` filled a copy of the 3.0 layout, and ``make
density-windows`` measured both (signoff-21, and a run of ``make
density-windows`` on the unfilled GDS). Without fill, 27 of the 60 windows
of Metal1 to Metal5 are short of 25 % (Metal5 12 of 15, lowest 7.5 %). With
the fill every window passes, the lowest per layer being Metal1 33.1 %,
Metal2 28.0 %, Metal3 29.2 %, Metal4 31.4 % and Metal5 33.0 %. The fill
costs 161 ps of setup on sign-off's Liberty (+0.457 to +0.295 ns) and
102 ps on the kit's (+0.241 to +0.139 ns), with the fill extracted as
grounded metal. Both worst losses are on the enable of counter 27's clock
gate, whose 0.69 mm input net gains the fill's capacitance. The mean loss over
the 200 worst endpoints is 12 ps on sign-off's Liberty. On the signoff-17
layout the fill cost 35 ps. The kit's DRC deck was not run on the filled
copy, and its hold and shift timing were not checked.

7. Every Release from a Fresh Clone
===================================

``make signoff`` ran on a fresh clone of commit c6d0689 in 76 minutes,
with release 1.0 built first and then two streams side by side, beside
drc-extra-7 and a CI run. Every final DEF and GDS of 1.0 to 2.1 equalled
its released sha256, and 3.0 rebuilt the final DEF ``8978bba9...`` and GDS
``875c6913...`` of the working build byte for byte. Its ``--record`` left
runs/signoff.csv unchanged. The lock is not applicable outside the project
folder, where it has nothing to compare::

    SIGNOFF PASS ddsfw_compact: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS ddsfw_133-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ddsfw_133: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS ddsfw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS ddsfw-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check of every release passed, with its bad cases (signoff-22 to
signoff-24, signoff-rel-13 and signoff-rel-14). The same run on a clone of
fde95e0, before the change of the hold repair, took 68 minutes and rebuilt
the signoff-17 layout (signoff-18 to signoff-20, signoff-rel-11 and
signoff-rel-12).
