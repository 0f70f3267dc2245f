==================================================
Flow timer against sign-off on release 1.0
==================================================

1. Runs
=======

The ECO of release 1.1 judges its repairs on ``ddsfw_top`` (IHP SG13G2,
clk_core 8.333 ns, clk_pt 8.0 ns) with the flow's own timer, so that timer
was first brought into agreement with sign-off on the released layout. Run
timer-1 compared the two on the release 1.0 database, the build of commit
5bbaf9d that sign-off run signoff-5 judged: ``final.odb`` and ``final.def``
of that build, its final timing report ``final_timing_func.rpt``, and the
sign-off tables ``sta.tsv`` and reports of ``timing/func/slow_1p08V_125C``
and ``timing/func/fast_1p32V_m40C``. The layout folder was copied to a
scratch build, where every run wrote, and no file of the release build
changed. Every run used 4 threads and the functional constraints.

Setup is compared at the slow corner (1.08 V, 125 C) and hold at the fast
corner (1.32 V, -40 C). Slack differences are given as flow minus sign-off,
so a negative difference is pessimism of the flow.

2. The worst path
=================

The final timing step of the flow (``flow/extract.tcl``, timing step) gives
+0.242 ns of setup slack at the slow corner, on the path from
``u_extractor.hash_high`` to ``u_extractor.type_crc[14]``. Sign-off gives
+0.660 ns on the same path. In short, with the flow's step run again at
four digits, the two reports give::

    flow      9.5348 data required time   9.2925 data arrival time   0.2423 slack (MET)
    sign-off  9.5428 data required time   8.8830 data arrival time   0.6598 slack (MET)

The path was compared pin by pin in the table below. The path has 41
stages, and a representative part of them is listed. Each gap was split
between its causes by timing the path again with one setting changed at a
time: first the sign-off Liberty in place of the kit's, then sign-off's
extraction in place of the flow's. What neither explains is under 2 ps.
Loads are in fF, times in ns and gaps in ps.

==========================================  ===========  ======  =======  ======  =======  ======  =======  =========
Pin (cell)                                  Load flow /  Flow    Flow     Sign-   Sign-    Gap     Liberty  Extrac-
                                            sign-off     incr    arrival  off     off                       tion
                                                                          incr    arrival
==========================================  ===========  ======  =======  ======  =======  ======  =======  =========
Launch clock to ``hash_high/CLK``           \-           2.1360  2.1360   2.1105  2.1105   +25.5   +18.8    +6.3
``hash_high/Q`` (sdfrbpq_1)                 12.2 / 10.6  0.4027  2.5388   0.3922  2.5027   +10.5   +9.7     +0.6
``_39809_/Y`` (inv_4)                       44.5 / 40.0  0.1046  2.6433   0.0955  2.5982   +9.1    +8.5     +0.6
``rebuffer14681/Y`` (inv_4)                 40.6 / 35.3  0.0969  2.7403   0.0866  2.6847   +10.3   +9.2     +1.1
``remap17920/Y`` (xnor2_1)                  13.3 / 12.4  0.2606  3.3285   0.2443  3.2317   +16.3   +10.3    +6.0
``remap18691/Y`` (xnor2_1)                  13.9 / 12.4  0.2325  6.6280   0.2156  6.3603   +16.9   +10.6    +6.3
``remap18850/Y`` (xnor2_1)                  12.5 / 11.0  0.2407  7.8096   0.2227  7.4749   +18.0   +16.2    +1.8
``remap18997/Y`` (xnor2_1)                  21.7 / 19.3  0.3007  8.6192   0.2806  8.2351   +20.1   +15.3    +4.7
``rebuffer15904/X`` (buf_2)                 24.7 / 23.6  0.2214  9.2890   0.2151  8.8797   +6.3    +1.7     +4.6
``type_crc[14]/D`` (sdfrbpq_2)              \-           0.0035  9.2925   0.0033  8.8830   +0.2    +0.1     +0.1
Data path, ``hash_high/Q`` to ``D``         \-           7.1565  \-       6.7725  \-       +383.9  +311.5   +71.3
Capture clock at ``type_crc[14]/CLK``       \-           \-      10.0734  \-      10.0836  -10.2   -15.7    +5.3
Clock reconvergence pessimism               \-           0.0412  \-       0.0373  \-       +3.9    +4.3     -0.4
Library setup time                          \-           0.3298  \-       0.3281  \-       +1.7    +1.0     +0.6
Slack                                       \-           \-      0.2423   \-      0.6598   -417.5  -343.2   -73.1
==========================================  ===========  ======  =======  ======  =======  ======  =======  =========

Every load on the path is 4 to 17% larger in the flow, and every stage is 3
to 12% slower. That is what makes the data path 5.7% longer.

3. Cause
========

3.1 Cell Liberty
----------------

The flow reads the kit's cell Liberty
(``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4). Sign-off reads the copy
in the platform of the open flow (``$FLOW_HOME/platforms/ihp-sg13g2/lib``,
revision 0.1.3). The delay tables of the two differ only in the last digit,
and their nominal pin capacitances are the same. Revision 0.1.4 adds a
``rise_capacitance_range`` and ``fall_capacitance_range`` to each of the
412 input pins, whose upper bound is 8.9% above the nominal at the median
and up to 65% above it, while revision 0.1.3 gives each range as the
nominal alone. Both timers take the upper bound on late paths and the lower
bound on early ones. On sign-off's extraction, with the ranges deleted from
a copy of the kit's file, the router's timer gave the same worst slack as
with the platform's file (0.6580 ns), and openroad, which is sign-off's own
timer, gave 0.3130 ns with the kit's file as it stands. This is 343 ps of
the 418 ps on the worst path, and it makes the capture clock early as well
as the data late.

The macro Liberty is the kit's in both (sign-off's copies are byte for
byte the kit's files).

3.2 Extraction
--------------

The flow extracts with the router's own engine. Sign-off extracts in
openroad from the layout's DEF, with the same rules file, the tech LEF's
via resistance and the same capacitance scale of each corner (1.12 slow,
0.88 fast, in the unit line of the SPEF). The router's engine gives the
nets 4.7% more capacitance at the median (0.6% less at the 10th
percentile, 17.6% more at the 90th), with the same resistance to within
1%. This is 73 ps of the worst path. The router offers older versions of
its engine, and the closest of them still put the worst setup endpoints up
to 56 ps below sign-off. An extraction in openroad from the DEF of the
1.0 build gave a SPEF identical to sign-off's but for its date line.

3.3 Reference registers of the port budgets
-------------------------------------------

The port constraints count from a reference register, the one whose clock
arrival is nearest the mean, which the constraints find from the timer
when they are read. The final timing step reads them before the SPEF and
with both corners in one session, so it finds the clock arrivals without
wires and one register for both corners. It chose
``u_counters.g_counter[20].value[26]`` for clk_core, whose clock arrives
50.6 ps (slow) and 30.9 ps (fast) after the register that sign-off chose
in each corner's own session (``u_config.g_permit[7].prefix[49]`` and
``u_config.g_permit[0].eid[8]``). Port paths move by that much: setup of
``u_checker.done_count[4]`` from ``m_axis_verdict_tready`` reads 54 ps
worse and hold of ``u_checker.g_queue[0].entry[0]`` from ``scan_in[2]``
30 ps better than sign-off. Register-to-register paths are not affected.

3.4 Settings found equal
------------------------

The following were compared and agree between the flow and sign-off, and
none of them moves the worst path: the derates (5% early and late, on cells
and nets, data and clock, from ``constraints/ddsfw_ports.sdc``), clock
reconvergence pessimism (same pin), on-chip variation, propagated clocks,
recovery, removal and gated-clock checks, the driving cell and output load
of the ports, the macro LEF and Liberty, the via resistance and the corner
scale of the capacitance. The per-layer RC that ``read_constraints`` sets
has no effect once a SPEF is read (slack 0.2423 ns with and without it).

4. Set-up of the ECO
====================

``flow/eco_timing.tcl`` holds the timing set-up of the ECO in two procs.

``extract_signoff_parasitics DEF FOLDER`` runs in openroad. It reads the
tech, cell and macro LEFs and the layout's DEF, extracts with the kit's
rules and writes ``signoff_slow.spef`` and ``signoff_fast.spef`` with the
capacitance scale of each corner. Openroad stands in for the router here
because the router's extraction was seen to miss sign-off by 56 to 107 ps
(section 3.2), and because openroad cannot read the router's database, it
works from the DEF that each stage writes beside it.

``read_signoff_timing CORNER DATABASE SPEF`` runs in the router, one
corner a session. It reads the Liberty files named by ``ECO_LIBS_SLOW`` or
``ECO_LIBS_FAST`` (the platform's cell Liberty and the kit's macro
Liberty), the database and the SPEF, stops if any net with a load lacks
parasitics, then reads the constraints with the clock tree marked as
built, sets propagated clocks, on-chip variation and the recovery, removal
and gated-clock checks, and reads the SPEF again. The second read follows
sign-off, because the timer keeps the reduced nets of the search that the
constraints make, which a later ``set_load`` would not reach. It sets no
dont-use list and no per-layer RC, which repairs need and which do not
change the timing of annotated nets.

With this set-up the clk_pt reference registers are sign-off's own. For
clk_core the router's timer chose ``u_extractor.ep_record[17]`` (slow) and
``u_counters.g_counter[31].value[20]`` (fast), whose sign-off clock
arrivals lie 0.8 ps and 0.1 ps from those of sign-off's choice.

``flow/extract.tcl`` was not changed. Its timing step would need the
platform's Liberty from the Makefile, one session for each corner and the
extraction in openroad, which are changes to ``flow/finish.mk`` and the
Makefile. Until then its report reads up to 438 ps pessimistic in setup and
decides ``layout-eco`` on that.

5. Agreement
============

The table below gives the largest slack difference against sign-off over
the worst 100 setup endpoints at the slow corner and the worst 100 hold
endpoints at the fast corner, each list taken from both the flow and
sign-off (hence more than 100 endpoints where they differ). Each row adds
one change to the row above. All figures are from timer-1. Rows 1 to 3 were
timed by hand with the final timing step's own commands, row 4 by
``flow/timer_compare.tcl``.

===  ==========================================================  ==============  ==============
Row  Set-up                                                      Setup, slow     Hold, fast
===  ==========================================================  ==============  ==============
1    Final timing step as released                               438.4 ps (113)  24.3 ps (127)
2    Row 1 with the platform's cell Liberty                      106.9 ps (105)  33.0 ps (109)
3    Row 2 with sign-off's extraction                            54.0 ps (102)   29.5 ps (102)
4    ECO set-up, also parasitics first and a corner a session    1.5 ps (100)    0.4 ps (100)
===  ==========================================================  ==============  ==============

In row 1 the flow reads every endpoint of the setup list 195 to 438 ps
worse than sign-off (mean 380 ps). The largest setup difference of row 2 is
the extraction's, on the clock gate ``u_parser.g_prefix[1].u_gate.u_cell``
(-106.9 ps), and those of row 3 and of row 2 in hold are on port paths. In
row 4 the largest are on ``u_extractor.reliable`` (setup, -1.5 ps) and
``u_extractor.waiting_record[92]`` (hold, +0.4 ps).

6. Check
========

``flow/timer_compare.tcl`` extracts the layout as sign-off does (step
``spef``, in openroad) and then, for one corner a session (step ``slack``,
in the router), times the layout with the ECO set-up. It takes the worst
100 endpoints of the timer and of the sign-off table, with every check of
the side (setup, recovery and output setup at the slow corner, and hold,
removal and output hold at the fast one), compares each endpoint's slack, writes ``compare_slow.rpt`` and ``compare_fast.rpt``
and fails if any difference exceeds 20 ps. It also fails on a missing
file, a table without its end row, a row it cannot read, an endpoint that
is missing on either side, or a SPEF that leaves a loaded net bare. The
rules ``timer-compare`` and ``timer-compare-bad`` were run from a scratch
include of the Makefile on the copied layout. ``timer-compare`` took 55 s,
of which the extraction took about 45 s, and passed::

    timer-compare: slow setup, 100 endpoints, max |difference| 1.5 ps at u_extractor.reliable$_DFFE_PP_/D, 0 over 20 ps: PASS
    timer-compare: fast hold, 100 endpoints, max |difference| 0.4 ps at u_extractor.waiting_record[92]$_DFFE_PP_/SCD, 0 over 20 ps: PASS

It passed the same way when pointed at the release build's own layout
folder, with its output in the scratch build (50 s). ``timer-compare-bad``
(7 s) ran two bad cases, which both failed as they must: the sign-off table
with the worst setup slack moved by 30 ps, and the kit's cell Liberty in
place of the platform's::

    timer-compare: slow setup, 100 endpoints, max |difference| 31.1 ps at u_extractor.topic_crc[7]$_DFFE_PP_/D, 1 over 20 ps: FAIL
    timer-compare: slow setup, 117 endpoints, max |difference| 369.8 ps at u_extractor.topic_crc[21]$_DFFE_PP_/D, 117 over 20 ps: FAIL

A SPEF with three input nets cut out stopped the set-up with
``leaves 3 loaded nets bare``.

7. On the ECO
=============

``make eco-checks`` ran the same comparison on the layout of release 1.1
(eco-7) against its sign-off run signoff-eco-2. The worst 100 setup
endpoints at the slow corner agreed within 1.6 ps (at
``u_parser.lk_seq[2]``), and the worst 101 hold endpoints at the fast corner
within 0.5 ps. Both bad cases failed again (31.1 ps with the shifted table,
369.7 ps with the kit's Liberty).

8. Not checked
==============

- The shift mode, the typical corner, setup at the fast corner and hold at
  the slow corner were not compared.
- Slew, capacitance and fanout limits were not compared.
- Only the worst 100 endpoints of each side were compared, not all 20,774
  setup and 20,771 hold endpoints.
- The ECO of release 1.1 repaired with this set-up (runs/eco_release_1_1.rst).
  Nets that a repair changes are estimated from the per-layer fit until the
  next extraction, and the round after each repair was judged on extraction
  again.
- Which revision of the cell Liberty is right for the kit was not judged.
  Synthesis, the layout stages and their margins (``flow/margins.tcl``) all
  read the kit's revision 0.1.4, and the per-layer RC fit
  (``flow/layer_rc.tcl``) was made against the router's extraction, so both
  carry part of the pessimism described above.
