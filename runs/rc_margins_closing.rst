==================================================
Wire RC and stage margins on the closing run
==================================================

1. Runs
=======

Requirements 11 and 12 are judged on the closing run, signoff-5: ``make
signoff`` from a fresh clone of commit 5bbaf9d with an empty build folder.
Its own checks ``make rc-correlate`` and ``make margin-check`` ran on that
run's databases, with the table ``flow/layer_rc.tcl`` that the layout itself
used. The table came from run rc-fit-2 (commit ae2ac3c). Earlier fits and
their misses are in runs/rc_fit.rst (rc-fit-1) and runs/rc_trace.rst.

Everything below is at the slow corner (1.08 V, 125 C) in func mode, with
the functional constraints and their 5% derates.

2. Fit
======

rc-fit-2 fitted the table on the layout that ``make finish`` gave at commit
425f7f0: the RTL with the fragment rule, the flow as frozen, and the
extraction with the tech LEF's via resistance. ``flow/rc_fit.py`` read the
routed length of every net on each layer and its via count by cut layer
from ``final.def``, and its total resistance and capacitance from the
flow's OpenRCX extraction ``final_slow.spef``. It then solved one weighted
least-squares problem for the resistance of the five layers and the four
cut layers, and one for the capacitance of the five layers, each residual
taken relative to the net's extracted value. The nets were the 28,600
signal and 1,834 clock nets of at least 20 um. The residual of total
resistance is 0.1% at the median (0.2% at the 90th percentile) and that of
total capacitance 10.9% (24.9%). The values are given below beside the
kit's published fit, which the flow no longer uses. The capacitance is that
of the slow corner, the nominal extraction scaled by 1.12.

=======================  ==============  ==============  ==============  ==============
Layer                    Kit R           Fit R           Kit C           Fit C
=======================  ==============  ==============  ==============  ==============
Metal1 (ohm/um, fF/um)   8.546           0.682           0.000           0.128
Metal2                   2.535           0.438           0.169           0.173
Metal3                   1.543           0.439           0.183           0.183
Metal4                   0.631           0.440           0.166           0.160
Metal5                   0.684           0.441           0.086           0.137
Via1 (ohm a cut)         2.0             19.9            \-              \-
Via2                     2.0             20.0            \-              \-
Via3                     2.0             20.0            \-              \-
Via4                     2.0             20.2            \-              \-
=======================  ==============  ==============  ==============  ==============

The placement estimate, which has no vias, takes the fitted via resistance
spread over the route: 1.733 ohm/um and 0.175 fF/um on signal nets, 1.903
ohm/um and 0.144 fF/um on clock nets. The equal resistance of Metal2 to
Metal5 is the extraction rules' own: they give those layers the same sheet
resistance at minimum width (runs/rc_trace.rst, section 3).

3. Correlation at global route
==============================

``flow/rc_correlate.tcl`` takes the 200 worst setup paths of the extracted
design and times each again, start pin to end pin, on a new global route of
``grt.odb`` with the table. Path delay is the data arrival at the endpoint,
launch clock included. The check passed::

    correlate: layer_rc.tcl paths 200 within 5% 200 worst 2.54% median 0.45% mean signed 0.50% | data path within 200 worst 1.60% median 0.56% | slack shift median 0.068 worst 0.161 ns

The ten paths with the largest error are listed below (delays in ns).

===================================================  ========  ========  ========  ========  ========  ========
Endpoint                                             Extract   Grt       Error     Data      Slack x   Slack g
===================================================  ========  ========  ========  ========  ========  ========
``u_tables.u_match.fifo_count[2]$_DFF_PP0_/D``       8.901     9.127     2.5%      1.3%      0.669     0.558
``u_counters.g_counter[25].u_gate.u_cell/GATE``      8.613     8.826     2.5%      1.2%      0.578     0.453
``u_extractor.prefix_match[0]$_DFFE_PP0P_/D``        8.880     9.072     2.2%      1.0%      0.621     0.534
``u_checker.credit_ok$_DFF_PP0_/D``                  8.940     9.110     1.9%      0.9%      0.586     0.533
``u_checker.reserved[5]$_DFF_PP0_/D``                8.810     8.977     1.9%      0.9%      0.698     0.648
``u_extractor.reliable$_DFFE_PP_/D``                 8.985     9.146     1.8%      1.0%      0.512     0.562
``u_checker.done_count[4]$_DFF_PP0_/D``              8.785     8.933     1.7%      0.1%      0.695     0.654
``u_extractor.hash_state[11]$_DFFE_PP_/D``           8.951     9.101     1.7%      0.3%      0.659     0.631
``u_parser.window_pending$_DFFE_PP0P_/D``            9.134     9.270     1.5%      0.4%      0.511     0.458
``u_tables.u_participants.pin_data[190]$_DFF_P_/D``  8.885     9.012     1.4%      0.7%      0.630     0.680
===================================================  ========  ========  ========  ========  ========  ========

"Data" is the error of the delay from the startpoint's output pin, and the
slack columns give the extracted and the estimated slack. The estimate is
late on average (mean signed error +0.50%, median error 0.45%).

No path of the participant lookup (``pr_index``, ``cap_index``,
``sp_slots``), which missed on the layout of signoff-2, is among the 200
worst paths of this layout, so their estimate was not measured here.

4. Stage margins
================

``flow/margin_check.tcl`` times the database of each stage with its own
estimate and takes the union of sign-off's 200 worst setup endpoints and the
stage's 200 worst. On that set it compares the stage's worst slack, less
the margin of ``flow/margins.tcl``, with the worst slack that sign-off gave
on the same endpoints. All three stages passed.

The figures of each stage are given below, in ns. The signed-off slack is
sign-off's worst setup slack on the stage's endpoint set, which is the
block's worst (0.659 ns at ``u_extractor.topic_crc[7]``) for every stage.

=======  =========  ======  ===========  =====  ================  ======
Stage    Endpoints  Margin  Worst slack  Net    Signed-off slack  Result
=======  =========  ======  ===========  =====  ================  ======
place    537        0.30    0.788        0.488  0.659             pass
cts      431        0.20    0.549        0.349  0.659             pass
grt      419        0.15    0.403        0.253  0.659             pass
=======  =========  ======  ===========  =====  ================  ======

The stage's worst endpoint is ``u_extractor.topic_crc[29]`` at placement
(0.723 ns signed off) and ``u_extractor.type_crc[27]`` at the tree and at
global route (0.701 ns signed off), so each stage's net slack also lies
below the signed-off slack of its own worst endpoint.

The check closed with::

    margin: place layer_rc.tcl endpoints 537 worst 0.788 margin 0.300 net 0.488 signoff 0.659 | endpoint optimism max 2.074, 94 over the margin
    margin: cts layer_rc.tcl endpoints 431 worst 0.549 margin 0.200 net 0.349 signoff 0.659 | endpoint optimism max 0.170, 0 over the margin
    margin: grt layer_rc.tcl endpoints 419 worst 0.403 margin 0.150 net 0.253 signoff 0.659 | endpoint optimism max 0.057, 0 over the margin

At placement, with ideal clocks, single endpoints read up to 2.07 ns over
their own signed-off slack: the tick synchronizer's input and the
clock-gate enables, whose slack depends on the clock tree. The margin holds
the stage's worst slack below sign-off's, as requirement 12 asks, and not
every endpoint.

5. Not checked
==============

Only the slow corner in func mode was compared. Hold, the fast corner and
shift mode were not. The table was fitted on the layout of 425f7f0 and
checked on that of 5bbaf9d, which is the same RTL and flow with the table
in place; it was not fitted again on the closing layout.
