==========================================
Release 1.1: functional ECO on release 1.0
==========================================

1. Change
=========

Release 1.1 is release 1.0 with two functional changes, made as an ECO on
the routed database of 1.0 (build of ``make signoff-1.0``, final DEF sha256
``f3fc718c...8ec706``). The specification, RTL, model and testbench change is
``eco/release_1_1.patch``.

* A valid static permit whose writer entity ID is ``32'h00000000`` matches a
  DATA or DATA_FRAG from every writer of its GUID prefix at its IPv4 source
  address and UDP source port. It ranks and counts as an exact static
  permit (interface.rst of the patched copy, sections 5.3 and 8.2). The
  change is combinational in the checker's static compare.
* Counter 10 counts a malformed frame once. In 1.0 an SEDP announcement
  whose parameter or inline QoS list runs past its DATA, in a frame that
  also has a bad ``tkeep``, was counted twice: once by the extractor and once
  at the frame end. The parser now counts an announcement frame at its first
  malformed event and ignores later ones, with a sticky bit
  (``announce_counted``) cleared one cycle after the next announcement
  starts, by a delayed copy of ``frame_await`` (``await_delayed``). No
  combinational form exists, because the extractor's count lands from 6
  cycles before to 8 cycles after the frame end, and the next frame can start
  at once. The first form of this change read the parser's view decode and
  was 38 gates deep (section 3).

The new cases of the testbench pass on the changed RTL and fail on the
released RTL (``make eco-bench-old``)::

    BENCH ERROR 32419260 cycle 3890: frame 45 (wildcard permit, first user writer): expected {tag 664 pass 1 reason 4}, seen {tag 664 pass 0 reason 5}
    eco-bench-old: run config fails on the released RTL, as it must
    BENCH ERROR 53312598 cycle 6397: SEDP parameter past its DATA, bad tkeep in the DATA: counter 10 moved by 0, stated 1
    eco-bench-old: run parse fails on the released RTL, as it must

2. Size of the Change
=====================

The equivalence sweep of the released and the changed synthesized netlists
lists 13 register inputs that change function and 2 new registers. The
changed synthesis restructured 5,458 of the 10,048 register inputs, so the
list is taken from the proof. The cone script then copied 1,137 cells and
reused 1,453 nets of the layout. The table gives the figures of each step of
run eco-7, the run of the release.

=================  ==============================================================
Step               Result
=================  ==============================================================
eco_netlist        1,137 cells and 2 registers added, 400 dead gates taken out,
                   13 register inputs moved, 2,604 nets touched
eco_place          new cells legalized alone, largest move 110.3 um
eco_route          2,604 nets routed again, 0 router and 0 antenna violations
eco_repair1        setup -1.926 ns on 7 endpoints before, met after; 559 cells
                   added and 20 of the change's own resized, 920 nets routed
eco_repair2        0 failing endpoints, nothing changed
eco_hold           hold +0.053 ns on a 1.0 path, above the margin of 0.02 ns,
                   so no repair
final_eco          2,302 of 79,041 fill cells taken out, the gaps filled again
=================  ==============================================================

The routed layout of release 1.1 is ``runs/ddsfw_eco_routed.png``, drawn by
``flow/layout_image.tcl`` in ``make eco-final``. It cannot be told from that
of 1.0 at this scale.

The new registers join chain 4 after ``u_extractor.ex_malformed`` and chain 1
after ``u_parser.frame_await``, with those registers' clock leaves and scan
enables. Chains 0 to 6 hold 1,377 or 1,378 flops, as in 1.0.

3. Trial Runs
=============

Six trial runs came before eco-7. Each decided something. Only eco-6 was
judged by sign-off in full.

========  =====================================  ==========================================
Run       Patch and flow                         Outcome
========  =====================================  ==========================================
eco-1     wildcard permit alone, cones chosen    5,834 register inputs differed in structure
          by structure                           (25,916 cells): the changed inputs are taken
                                                 from a proof since; with inverter pairs and
                                                 De Morgan forms folded the copy fell from
                                                 2,041 to 961 cells
eco-2     wildcard permit, three repair rounds   setup -3.257 ns before repair (flow timer),
          of default effort                      -0.252 ns after three rounds; the repair
                                                 stopped because further steps cost more
                                                 area than they gained
eco-3     as eco-2, repair at high effort        setup met in one round, 923 cells added
eco-4     both changes, first counter form       1,854 cells; ``announce_counted`` 38 gates
                                                 deep, -1.94 ns after repair; frozen trial:
                                                 247 start cells shifted by one site by the
                                                 repair
eco-5     both changes, second counter form      setup and hold met, but the ECO's netlist
                                                 differed from the changed netlist at five
                                                 inputs of ``u_checker.stage[0]``
eco-6     as eco-7, hold repair always run       SIGNOFF PASS (signoff-eco-1), but the hold
                                                 repair added 58 delay cells, 1.0 paths
                                                 among them that met hold: the worst 1.0
                                                 hold endpoint went from +0.053 to +0.134 ns
========  =====================================  ==========================================

The fixes that followed were: the changed inputs from the sweep (eco-1),
``set_opt_config -effort high -area_per_period 20`` in the repair (eco-3), the
RTL change rewritten so that new register inputs read registers (eco-5), every
start cell held with ``set_dont_touch`` and put back if moved (eco-5),
layout nets matched by the layout's own signatures (eco-6), and the hold
repair run only when a path misses its margin (eco-7). The hold repair pads
paths beyond its margin, and ``set_dont_touch`` on the start cells does not
keep it off their nets. In eco-5 the cone
script had taken a net of the layout by the name of its driver in the released
synthesized netlist, and the layout's repairs had rebuilt that cone under the
same gate names. The frozen trial of eco-4 gave ``cells_added=3137
cells_removed=392 cells_resized=0 cells_moved=247 nets_rerouted=7385``; the
goals of section 5 were set by the rule written in the configuration, from
the cone report of eco-6, before its sign-off run, and eco-7 has the same
cone.

4. Timing
=========

The ECO's repair times with the set-up of runs/timer_agreement.rst, which
agrees with sign-off within 1.5 ps on the worst 100 setup endpoints of 1.0.
The table compares the worst slack of the flow's own final timing step
(which reads the kit's Liberty and stays about 0.42 ns pessimistic) before
and after the ECO.

===========  ==================  ==================
Corner       1.0 (flow timing)   1.1 (flow timing)
===========  ==================  ==================
setup slow   +0.242 ns           +0.243 ns
setup fast   +2.550 ns           +2.548 ns
hold slow    +0.122 ns           +0.121 ns
hold fast    +0.032 ns           +0.056 ns
shift setup  +22.511 ns          +22.342 ns
===========  ==================  ==================

Sign-off of the ECO (run signoff-eco-2, section 5) times the same layout
as below, against signoff-5 on release 1.0. The new paths are not the worst
anywhere, and hold is unchanged.

=================  ===========  ===========
Figure             1.0          1.1
=================  ===========  ===========
setup, func slow   +0.659 ns    +0.654 ns
setup, func typ    +1.997 ns    +1.991 ns
setup, func fast   +2.666 ns    +2.663 ns
hold, func slow    +0.124 ns    +0.124 ns
hold, func fast    +0.053 ns    +0.053 ns
setup, shift slow  +22.619 ns   +22.441 ns
hold, shift fast   +0.053 ns    +0.053 ns
=================  ===========  ===========

5. Sign-off
===========

Run signoff-eco-2 is ``signoff run signoff/ddsfw_eco.toml --record`` on the
build of eco-7 (commit 3370dcc), as ``make eco-signoff`` runs it. It passed
in 2,029 s::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed, 793 s
    PASS  rtl          7 of 7 items passed, 1785 s
    PASS  lvs          11 of 11 items passed, 1980 s
    PASS  drc          3 of 3 items passed, 2029 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS ddsfw-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check held the ports, pin shapes, pin order, outline, clock tree
and placement of release 1.0, with the 400 gates taken out and the 2 new
registers named under ``except`` (signoff/ddsfw_eco_frozen.toml, written by
``flow/eco_frozen.py`` and compared with the ECO's lists by
``make eco-frozen``). Its figures against the goals, which were set before
the first sign-off run of this cone from its report, are listed below with
those of signoff-eco-1 on eco-6.

===============  ==============  ==============  =====================================
Figure           signoff-eco-1   signoff-eco-2   Goal
===============  ==============  ==============  =====================================
cells_added      1,754           1,696           at most 2,274 (twice the 1,137 copied)
cells_removed    400             400             at most 400
cells_resized    0               0               at most 0
cells_moved      0               0               at most 0
nets_rerouted    4,416           4,281           at most 7,812 (three times 2,604)
===============  ==============  ==============  =====================================

The other figures of signoff-eco-2 are listed below with those of signoff-5.

========================  ==========  ==========
Figure                    1.0         1.1
========================  ==========  ==========
synthesized cells         41,707      41,870
placed cells              54,516      55,812
cell area (um2)           1,091,138   1,103,966
power, workload           53.80 mW    54.08 mW
static IR drop            0.29%       0.29%
line / branch coverage    98.6/98.1%  98.9/98.2%
mutants, all / control    90/85%      90/85%
========================  ==========  ==========

Sign-off's equivalence proved the ECO's netlist equal to the changed
synthesized netlist at every output, register and macro input. Its RTL
comparison proved 9,905 of 9,933 register next states and left 28 on random
runs of the extractor's hash registers, as for 1.0. ``make eco-equiv``
proves the same netlist equal to the changed RTL with no undecided point:
first a sweep against the changed synthesized netlist, in which only the
eight ``scan_out`` points differ, then the proof of ``tools/equiv.tcl``::

    eco-equiv: the ECO's netlist equals the changed netlist at every register and output but scan_out
    equiv: build/ddsfw_eco/layout/final.v equals the RTL

signoff-eco-1 on eco-6 also passed, with 30 checks in 1,966 s. Its hold at
the fast corner read +0.063 ns because the hold repair had padded the worst
1.0 path, which eco-7 no longer does.

Run release-eco-1 is ``signoff run signoff/ddsfw_eco.toml --release`` on the
same build, with its own ``--out``, after runs/signoff.csv held the figures
of signoff-eco-2 (commit 99d8f1d). It passed with the record check
included, in 2,108 s::

    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ddsfw-eco: 31 passed; not applicable: rebuilt, levels, faults

6. Own Checks
=============

``make eco-checks`` ran the project's own checks on the build of eco-7
after signoff-eco-2, each with its bad case, and all passed. The results are
listed below.

=============================  ===============================================================
Check                          Result on release 1.1
=============================  ===============================================================
unit benches                   20 runs pass on the changed RTL, 4 bad runs fail
testbench (simulator)          12 of 12 runs pass on the changed RTL (make eco-bench)
new cases on the 1.0 RTL       config and parse runs fail on their messages (make eco-bench-old)
scan shift                     all eight chains shift through the ECO's netlist, chains 1 and
                               4 with 1,378 flops; the broken chain fails
four-state reset               no control output unknown after reset, RTL and netlist; the
                               bad case fails
floorplan and scan targets     every item passes on the ECO's placement (check-floorplan)
RC correlation (req. 11)       200 of 200 worst paths within 5%, worst 3.06%, estimate of a
                               global route of the ECO's placement against extraction
timer against sign-off         setup slow 1.6 ps, hold fast 0.5 ps over the worst 100; both
                               bad cases fail
hand-off read-back             every view of 1.1 within 10 ps, the three control ports no
                               easier than the block; three bad cases fail
frozen list                    signoff/ddsfw_eco_frozen.toml equals the ECO's lists
=============================  ===============================================================

The stage margins of requirement 12 are not judged on the ECO, because it
has no placement, tree or global-route stage of its own (section 7).

Run user-1 followed the README from a fresh clone of commit 0fc6fa5, with
``build/`` an empty link, by ``make eco-signoff`` alone. It built release
1.0 (final DEF ``f3fc718c...``, as released), the ECO and its views, and its
final DEF and GDS equal those of eco-7 byte for byte (sha256 ``39be12c5...``
and ``d2d441e1...``). Its sign-off gave SIGNOFF PASS with 30 checks. The own
checks then stopped in ``make eco-bench-old``, whose log folder only the
working build had. With that folder made by the rule (commit cb53b30),
``make eco-checks`` passed on the same build.

7. Not Checked
==============

The kit's extra DRC rules were not run on the ECO's GDS, and metal density
and dynamic IR drop were not checked, as for 1.0. The stage margins of
requirement 12 have no ECO stage to judge: the placement, clock tree and
global route of 1.1 are those of 1.0, and the ECO's repair timed extracted
parasitics. The timing ECO stage of the flow (``flow/eco.tcl``) still has not
run on a violation.
