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
their own signed-off slack, and 94 of them lie over the margin (section 5).
The margin holds the stage's worst slack below sign-off's, as requirement 12
asks, and not every endpoint.

5. Endpoints over the placement margin
======================================

Run margin-place-1 repeated the placement check of ``make margin-check`` on
the placement database of signoff-5 (``detail_place.odb``, copied to a
scratch folder), with ``flow/margin_check.tcl``, ``flow/layer_rc.tcl`` and
sign-off's ``sta.tsv`` of that run unchanged and four threads. It gave the
line of the closing run::

    margin: place layer_rc.tcl endpoints 537 worst 0.788 margin 0.300 net 0.488 signoff 0.659 | endpoint optimism max 2.074, 94 over the margin

The same run timed the setup path of each of the 94 endpoints again in the
router's timer on the tree-stage database (placement estimates) and on the
routed database with the flow's slow SPEF, and compared the cells on each
path with the placement netlist. The endpoints are listed below by group,
with their optimism (placement slack less signed-off slack, in ns).

==================================================  =====  =============
Endpoints                                           Count  Optimism
==================================================  =====  =============
``pt_out_data[*]``                                  38     0.300 - 0.516
``u_passthrough.stage_one[*]/D``                    33     0.300 - 0.372
``scan_out[7]``                                     1      0.301
``u_parser.g_prefix[0..2].u_gate.u_cell/GATE``      3      0.664 - 0.906
``u_counters.g_counter[25].u_gate.u_cell/GATE``     1      0.972
``u_parser.g_prefix[0].prefix_part[*]/D``           9      0.300 - 0.362
``u_parser.next_header[2]`` and ``[6]``             2      0.310 - 0.329
``u_parser.sub_last[15]`` and ``[16]``              2      0.350 - 0.570
``u_parser.window_last_word[14]``                   1      0.415
``u_extractor.hash_count[1]`` and ``[2]``           2      0.456 - 0.491
``u_extractor.reliable``                            1      0.410
``u_tick_sync.stage1/D``                            1      2.074
==================================================  =====  =============

The bits of the three wide groups are these:

* ``pt_out_data``: 1, 15, 17, 26 to 28, 43, 45, 52, 55, 67, 68, 75 to 79,
  84, 91, 93, 95, 98, 99, 106, 107, 111, 115, 116, 118, 120, 124, 127, 128,
  134, 135, 137, 141 and 143.
* ``u_passthrough.stage_one``: 0, 1, 5, 13 to 16, 22 to 24, 26, 30, 31, 40,
  50, 54, 55, 64, 71, 80, 81, 89, 92, 94, 96, 123, 124, 126, 127, 130, 132,
  134 and 135.
* ``u_parser.g_prefix[0].prefix_part``: 9, 13, 17, 20, 23, 26, 28, 29 and
  31.

No endpoint of the 94 is an SRAM pin, and no path to them starts at an SRAM.
The SRAM clock advance is therefore not their cause. It shows the other way,
since the 136 endpoints of the set that capture SRAM read data (the ``rd_q``
registers of ``u_tables.u_permits`` and ``u_tables.u_endpoints``) read 0.65
to 0.87 ns below their signed-off slack at placement.

The path comparison gives four causes. The mean slack of each group at
placement, at the tree stage and on the routed database (router's timer) is
listed below beside the signed-off mean, in ns.

=======================  =========  ==========  ======  ==========
Group                    Placement  Tree stage  Routed  Signed off
=======================  =========  ==========  ======  ==========
``pt_out_data``          3.352      2.977       2.968   3.016
``stage_one`` inputs     3.570      3.361       3.243   3.240
gate enables             1.640      0.800       0.531   0.812
parser and extractor     1.244      0.866       0.537   0.879
``u_tick_sync.stage1``   3.482      1.207       1.341   1.408
=======================  =========  ==========  ======  ==========

* Pass-through ports (72). The tree stage inserts the port buffers, so
  placement times ``stage_two`` to ``pt_out_data`` and ``pt_in_data`` to
  ``stage_one`` without them. Every one of these paths gains an
  ``sg13g2_buf_4`` at the port, and every input path also gains an
  ``sg13g2_buf_2`` from hold repair after global route. Their data delay
  grew by 0.33 ns (outputs) and 0.43 ns (inputs), while the clock terms
  nearly cancel, because both budgets count from the reference register of
  ``clk_pt`` and the stage registers lie within 0.03 ns of it.
* Clock-gate enables (4). A gate's clock pin is reached 0.5 to 0.7 ns
  before the registers that launch its enable (the 117 gates at 1.03 to
  1.63 ns late, the registers at 2.05 ns on average), and ideal clocks give
  both the same edge.
* Parser and extractor registers (17). No cell was added on these paths,
  which start at ``u_ingress.beat_data`` and ``u_parser.u_qos_skip``. With
  1.06 to 1.53 ns of slack at placement, they gave up 0.26 ns on average to
  the tree stage's setup repair, which resized 1,249 cells, 993 of them
  down, and 95 resized cells lie on these paths, counted once a path. The
  tree then adds about 0.25 ns between a late launch and an early capture
  through the 5% derates on some 2 ns of insertion delay. The tree stage's
  estimate (0.866 ns mean) was already within 0.013 ns of sign-off.
* Tick synchronizer (1). The input delay of ``tick_1ms`` counts from the
  reference register once the tree is built (1.928 ns at sign-off) and from
  the ideal edge before it, while its ``set_max_delay -ignore_clock_latency``
  bound ignores the capture clock. It keeps 1.408 ns signed off.

Run margin-place-2 repeated the check with what the tree stage adds given
to the timing session alone, without placing again: ``set_clock_latency``
of -0.80 ns on the nine SRAM clock pins, -0.60 ns on the clock pins of the
117 clock gates and 0 on every register clock pin, and the port buffers by
``buffer_ports`` as in the tree stage. The results are listed below.

==============================  =========  ===============  ===========
Timing session                  Endpoints  Over the margin  Worst slack
==============================  =========  ===============  ===========
as run                          537        94               0.788
clock offsets                   425        92               0.788
port buffers                    536        22               0.788
clock offsets and port buffers  424        20               0.788
==============================  =========  ===============  ===========

With the offsets, the SRAM read endpoints read -0.07 to +0.15 ns against
sign-off. The 20 left with both changes are the 17 register paths, the
gate enables of ``u_parser.g_prefix[0]`` (0.306 ns) and
``u_counters.g_counter[25]`` (0.372 ns) and the tick synchronizer
(1.948 ns). The fix belongs to the next full layout, because it changes the
1.0 layout, and doc/flow_notes.rst, section 11.2, gives it. The margin
check, the stage scripts and ``flow/margins.tcl`` were not changed.

Only the slow corner in func mode was compared. The what-if sessions placed
nothing again, so the effect of the offsets and the earlier port buffers on
placement's own repair, and the hold buffers that the input paths will still
need, were not measured.

6. Not checked
==============

Only the slow corner in func mode was compared. Hold, the fast corner and
shift mode were not. The table was fitted on the layout of 425f7f0 and
checked on that of 5bbaf9d, which is the same RTL and flow with the table
in place; it was not fitted again on the closing layout.
