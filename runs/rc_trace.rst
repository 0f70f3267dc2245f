======================================
Via resistance, refit and lookup paths
======================================

1. Runs
=======

All figures are at the slow corner (1.08 V, 125 C) in func mode. Three
layouts were used, each named by its folder under ``build/h_rc``.

==========  =================================================================
Layout      Origin
==========  =================================================================
rel2        Copy of ``build/rel2/layout`` (commit 3870823), the layout of
            the second sign-off. ``final.odb`` extracted again with the
            corrected ``flow/extract.tcl``.
base        The netlist of rel2, laid out again by the flow of commit
            73af516 with the corrected extraction and the table of
            section 3, through extraction.
ndr         As base, with the clock trunks built without a non-default
            rule (section 5). The change was taken back afterwards.
==========  =================================================================

Global-route figures come from ``flow/rc_correlate.tcl``, which routes
``grt.odb`` again with the stage's layers and adjustments, against the
200 worst setup paths of the layout's own extraction.

2. Via resistance
=================

The database keeps the resistance of a routing layer in ohm per square and
that of a cut layer in ohm per cut. ``set_layer_rc`` writes both fields, so
every stage database carries the table's values on the cut layers (rel2's
``final.odb`` held 2 ohm on Via1 to Via4, where the tech LEF gives 20).
OpenRCX takes the wire resistance from its rules (0.44 ohm/um on Metal2 to
Metal5, 0.6875 on Metal1) and the via resistance from the cut layers of the
database. Setting every metal layer of the database to 1 ohm per square
left the SPEF unchanged, and the cut values moved it as expected.

The old script read the kit's set-up file, whose via values are in kohm
(``Via1 res 2.0E-3``), and wrote them unscaled, so each cut got 0.002 ohm.
Scaling by 1000 would give 2 ohm, still a tenth of the tech LEF's 20 ohm
for one cut, which is what sign-off's extraction uses. The script now sets
each cut layer from the tech LEF's one-cut vias in the same database and
prints the values (Via1 to Via4 20 ohm, TopVia1 4, TopVia2 2.2).

The total resistance of sampled nets from the corrected flow SPEF and from
sign-off's SPEF of the same DEF are compared below (rel2, slow corner).

=================================  ========  ========  ==========
Net                                Old flow  New flow  Sign-off
=================================  ========  ========  ==========
``_27353_``                        4.45      84.45     84.68
``net15457``                       7.50      87.50     87.73
``_17886_``                        25.37     125.40    126.73
``net20503``                       48.25     188.28    188.88
``u_tables.u_endpoints.rd_q[4]``   78.50     258.49    260.40
``net4221``                        73.18     513.29    517.22
=================================  ========  ========  ==========

3. Fit
======

``flow/rc_fit.py`` now fits the via resistance from the same SPEF as the
wires, in one least-squares solve with the per-layer lengths, and spreads
the via resistance into the placement estimate, which has no vias. The
table in ``flow/layer_rc.tcl`` comes from rel2's corrected extraction
(29,100 signal and 1,779 clock nets of 20 um or more).

================  ========  ========  ========  ========  ========
Value             Metal1    Metal2    Metal3    Metal4    Metal5
================  ========  ========  ========  ========  ========
R (ohm/um)        0.683     0.438     0.439     0.440     0.440
C (fF/um)         0.125     0.175     0.180     0.163     0.135
Via below (ohm)   \-        19.9      20.0      20.0      20.2
================  ========  ========  ========  ========  ========

The placement estimate is 1.770 ohm/um and 0.173 fF/um for signal nets,
2.061 ohm/um and 0.145 fF/um for clock nets. The residual of total
resistance is 0.1% at the median, that of total capacitance 10.7%.

The equal resistance of Metal2 to Metal5 is real. The rules give those four
layers the same sheet resistance at minimum width, and the fit finds the
rules' values. The kit's 2.5, 1.5, 0.63 and 0.68 ohm/um are close to the
wire and via resistance together per um of route (1.77 here), but that
origin was not checked.

4. Trace of the lookup paths
============================

4.1 The seven misses
--------------------

The seven paths over 5% on rel2 as signed off (old table and old
extraction) are listed below. Six start at
``u_tables.u_participants.rd_q[126]``, the read register at the east end
of the channel between participant SRAMs 0 and 1. ``sp_slots[18]`` starts
at ``u_parser.lk_valid`` and is estimated short, not long.

======================================================  =======  =======  ======
Endpoint                                                Extract  Grt      Error
======================================================  =======  =======  ======
``u_tables.u_participants.pr_index[1]``                 8.401    9.030    +7.5%
``u_tables.u_participants.pr_index[5]``                 8.415    9.043    +7.5%
``u_tables.u_participants.cap_index[2]``                8.474    9.090    +7.3%
``u_tables.u_participants.cap_index[0]``                8.483    9.099    +7.3%
``u_tables.u_participants.cap_index[6]``                8.472    9.083    +7.2%
``u_tables.u_participants.sp_slots[18]``                8.460    8.002    -5.4%
``u_counters.g_counter[25].u_gate.u_cell/GATE``         8.120    8.538    +5.1%
======================================================  =======  =======  ======

With the corrected extraction and the new table the same layout still
gives 186 of 200 (worst 5.77%), and the same endpoints lead.

4.2 Nets of one path
--------------------

The path to ``pr_index[3]`` (8.490 ns extracted, 8.979 ns at global route,
new table) was followed pin by pin. 0.158 ns of its 0.489 ns comes from the
launch clock and 0.33 ns from the data path. The data path runs from the
channel at y 812 um down past participant SRAM 2 to y 540, back up, east
through the spine to x 1,290 and north to the register at y 1,115. Its
long nets compare with their routed nets as below (lengths in um, C in pF
with the slow scale, vias counted on the route).

=============================  ======  ======  ======  ======  ====  ====  ======  ======
Net                            Grt     Routed  Est C   Extr C  Vias  Vias  M2+M3   M2+M3
                               length  length                  grt   rtd   grt     rtd
=============================  ======  ======  ======  ======  ====  ====  ======  ======
``rd_q[126]``                  1224    1220    0.212   0.192   26    24    36%     1%
``net9374``                    1210    1082    0.215   0.174   25    30    32%     3%
``net15618``                   1145    1073    0.208   0.173   16    26    48%     4%
``net14965``                   698     556     0.122   0.098   26    24    49%     10%
``net17597``                   554     640     0.121   0.113   10    12    88%     1%
``net14826``                   533     490     0.092   0.076   12    8     36%     6%
``net15042``                   504     439     0.092   0.085   20    18    34%     11%
=============================  ======  ======  ======  ======  ====  ====  ======  ======

Over the eleven data nets of the path the estimate is 16% above the
extraction. The global route is 8% longer than the routed nets and puts a
third of them on Metal2 and Metal3, where the router uses Metal4 and
Metal5 (the guides of ``net15618`` go round SRAM 2 through the spine on
Metal3 and Metal2, and the router follows them on Metal5 and Metal4). The
estimate adds another 10% over the route's length times the table, and the
table is 11% low for these nets, about as for long nets in general (9.5%).
The launch clock runs through the trunks ``clknet_2_3_0`` and
``clknet_5_10_0``, which carry the tree's non-default rule. The 37 ruled
trunks extract 17% under the table and are estimated 16% over their
extraction, against 9% for the other clock nets.

4.3 Layer adjustments tried
---------------------------

On rel2, a route with less capacity kept back on Metal2 and Metal3 (0.15
and 0.10) gave 199 of 200, but only because ``rd_q[126]`` then took a
route of 900 um, shorter than its routed 1,220 um, so the error cancelled.
Region adjustments of 0.8 on Metal2 and Metal3 over the channels and the
pin edges gave 186 (worst 10.9%), and 0.5 and 0.45 on the whole of Metal2
and Metal3 gave 186 (worst 7.6%). None of these went into the flow.

5. Correlation
==============

The figures of each run are given below.

====================================  ==========  ===========  ===========  ===========
Figure                                rel2, old   rel2, new    base         ndr
====================================  ==========  ===========  ===========  ===========
Extraction vias (ohm a cut)           0.002       20           20           20
Table                                 rc-fit-1    section 3    section 3    section 3
Paths within 5%                       193         186          200          199
Worst error                           7.49%       5.77%        -4.90%       -5.15%
Median error                          0.97%       1.53%        1.13%        0.97%
Mean signed error                     +1.14%      +1.61%       +1.08%       +0.38%
Data delay within 5%                  194         195          196          188
====================================  ==========  ===========  ===========  ===========

On base the lookup paths are within 2.4% (``pr_index[5]`` -2.4%), and the
worst paths are estimated short::

    correlate: layer_rc.tcl paths 200 within 5% 200 worst 4.90% median 1.13% mean signed 1.08% | data path within 196 worst 8.53% median 0.53% | slack shift median 0.022 worst 0.030 ns
    u_tables.u_participants.sp_slots[22]$_DFFE_PP0P_/D    8.585    8.165   -4.9%   -8.5%

Building the trunks without the non-default rule (``-apply_ndr none``)
took the mean error from +1.08% to +0.38%, but left one path at -5.15%
(``u_checker.stage[0][4]``), so the change was taken back.

6. Margins
==========

The margin check on rel2 with the new table and sign-off's table of that
layout passes at every stage::

    margin: place layer_rc.tcl endpoints 543 worst 0.674 margin 0.300 net 0.374 signoff 0.701
    margin: cts   layer_rc.tcl endpoints 444 worst 0.473 margin 0.200 net 0.273 signoff 0.701
    margin: grt   layer_rc.tcl endpoints 454 worst 0.289 margin 0.150 net 0.139 signoff 0.701

The placement estimate now carries the vias and reads 0.12 ns worse than
with the old table. The margins can stay, but the comments of
``flow/margins.tcl`` give the old figures and must be measured again on
the final run.

7. Refit on a new layout
========================

With the layout variables of ``flow/layout.mk`` and ``flow/finish.mk`` set
for the build folder ``B``, the table is fitted and checked with::

    make BUILD=B B/layout/final_slow.spef
    python3 flow/rc_fit.py --def B/layout/final.def --spef B/layout/final_slow.spef \
      --out flow/layer_rc.tcl --run NAME
    make BUILD=B finish
    make BUILD=B rc-correlate

The table is in ``LAYOUT_COMMON``, so the last two steps lay the block out
again with it. The margin check needs sign-off's ``sta.tsv`` of that same
layout (``make BUILD=B margin-check``).

8. Not checked
==============

No cause of the long lookup estimate on rel2 was found that a change of
the flow removes on that layout. On base the paths are within 5% without
one, so the miss may follow the layout that the old table produced. The
estimate-short paths (``sp_slots``, ``lk_slot2``, ``u_checker.stage``,
data delay 8 to 9% short) were not traced, and base's worst is 0.1% inside
the bar. Base and ndr were not signed off, and only the flow's own
extraction was compared there. The parser change in progress was not in
these netlists. The fast corner, hold and shift mode were not compared.
