=====================================
Wire RC fit and stage setup margins
=====================================

1. Run
======

The routed block of the layout at 16:49 (final DEF sha256 92083f8c...,
54,460 placed cells, 4.08 m of wire) was used as it stood. Copies of its
detail_place, cts and grt databases, the final DEF and the slow-corner
SPEF were taken into ``build/ddsfw/rc``, and no stage of the flow was run
again in place. The signed-off slack comes from the sign-off run of 16:50,
whose input hash names the same final DEF, so no new sign-off run was made.
Everything was timed at the slow corner (1.08 V, 125 C) in func mode, one
corner a session, with the functional constraints and their 5% derates.

The fit was made with::

    python3 flow/rc_fit.py --def build/ddsfw/rc/final.def \
      --spef build/ddsfw/rc/final_slow.spef \
      --via-spef build/ddsfw/rc/signoff_slow.spef --via-ohms 2 \
      --out flow/layer_rc.tcl --run rc-fit-1

The correlation and the margin check ran in the router with the layout
variables of ``flow/layout.mk`` set by hand, ``LAYOUT_DIR`` pointing at
the copies. Each global-route figure comes from a new global route on a
copy of ``grt.odb``, with the stage's layers and adjustments::

    CORRELATE_DIR=build/ddsfw/rc CORRELATE_STAGE=final $(PNR) -exit -no_init flow/rc_correlate.tcl
    CORRELATE_DIR=build/ddsfw/rc CORRELATE_STAGE=grt CORRELATE_RC=flow/layer_rc.tcl \
      $(PNR) -exit -no_init flow/rc_correlate.tcl
    MARGIN_DIR=build/ddsfw/rc MARGIN_STAGE=grt MARGIN_RC=flow/layer_rc.tcl \
      MARGIN_SIGNOFF=build/ddsfw/rc/signoff_func_slow.tsv $(PNR) -exit -no_init flow/margin_check.tcl

``CORRELATE_RC=kit`` and ``MARGIN_RC=kit`` give the kit's fit instead. The
sign-off table is a copy of ``sta.tsv`` from
``build/signoff/layout/timing/func/slow_1p08V_125C``.

2. Fitted wire RC
=================

Per net, the routed length on each layer was taken from the DEF and the
total capacitance and total resistance from the SPEF. Least squares over
the 31,605 nets of at least 20 um (29,056 signal, 2,549 clock), with
relative residuals, gave the values below beside the kit's published fit.
The capacitance is that of the slow corner, which is the nominal
extraction scaled by 1.12.

=======  ==============  ==============  ==============  ==============
Layer    Kit R (ohm/um)  Fit R (ohm/um)  Kit C (fF/um)   Fit C (fF/um)
=======  ==============  ==============  ==============  ==============
Metal1   8.546           0.676           0.000           0.123
Metal2   2.535           0.438           0.169           0.172
Metal3   1.543           0.439           0.183           0.181
Metal4   0.631           0.439           0.166           0.163
Metal5   0.684           0.439           0.086           0.137
Signal   1.543 (Metal3)  0.439           0.183 (Metal3)  0.174
Clock    0.631 (Metal4)  0.438           0.166 (Metal4)  0.145
=======  ==============  ==============  ==============  ==============

The fit explains total resistance to 0.4% at the median and total
capacitance to 10.9% (24.9% at the 90th percentile). The kit gives Metal1
no capacitance and Metal5 half of what the extraction shows, and its
resistance of Metal2 and Metal3 is three to six times the extracted value.

The flow's SPEF carries no via resistance. ``flow/extract.tcl`` passes the
kit's via value, which is in kohm, to a field in ohms, so each cut gets
0.002 ohm. Sign-off's extraction of the same DEF gives 20.1 ohm a cut on
Via1 to Via4, the technology LEF's value. A table with 20 ohm vias made the
global-route arrival 2.7% late on average and left one path at 5.3%, so
the table keeps the kit's 2 ohm a cut, which correlates with both
extractions. ``set_wire_rc`` takes the wire resistance alone, because the
global-route estimate reads it too. With the vias spread into it (0.67
ohm/um at 2 ohm a cut) one path went to 6.3%.

3. Correlation at global route
==============================

The 200 worst setup paths of the extracted design were timed again, start
pin to end pin, on the global route. Path delay is the data arrival at the
endpoint from the launching clock edge. Both clocks rise at 0 with no
source latency, so this is the arrival itself, launch clock tree and
clock-to-output included. The delay from the startpoint's output pin is
given beside it as the data delay. The table compares the kit's fit with
``flow/layer_rc.tcl`` against the flow's extraction.

=========================  ===========  ===========
Figure                     Kit fit      Block fit
=========================  ===========  ===========
Paths within 5%            167 of 200   200 of 200
Worst error                9.86%        4.29%
Median error               0.82%        1.58%
Mean signed error          -1.80%       +1.41%
Data delay within 5%       131 of 200   198 of 200
Worst data delay error     15.44%       6.64%
Median slack shift (grt)   +0.191 ns    +0.028 ns
=========================  ===========  ===========

Against sign-off's extraction of the same DEF the block fit gives 200 of
200 within 5% (worst 4.14%), and the kit's fit 154 of 200 (worst 9.81%).
The worst paths of each run read::

    kit:       u_tables.u_sweeper.parity_backlog[3]$_DFF_PP0_/D   8.725   7.864   -9.9%  -15.4%   0.780   1.733
    block fit: u_extractor.prefix_match[1]$_DFFE_PP0P_/D          8.890   9.272    4.3%    3.4%   0.708   0.505

With the kit's fit the estimate is early, by up to 0.86 ns on one path.
The missing Metal1 capacitance and the low Metal5 capacitance of the kit
are the likely cause, but the nets were not traced. With the block fit the
estimate is late by 1.4% on average. Clock nets carry 0.145 fF/um against 0.174 on signal nets,
and ``set_layer_rc`` has no separate clock value, so the estimated clock
tree is a little slow.

4. Setup margins
================

``flow/margin_check.tcl`` times each stage's database with its own
estimate and takes the union of sign-off's 200 worst setup endpoints and
the stage's 200 worst. The stage fails when its worst slack less its margin
is above sign-off's worst on that set. The margins in ``flow/margins.tcl``
are the larger of the stage's worst-slack excess over sign-off and the
largest excess on one of its own 200 worst endpoints, plus 0.05 ns,
rounded up to 0.05 ns. The table gives the figures with the block fit.

=======  =====  ============  ============  ======  =====  ======
Stage    WNS    Over signoff  Endpoint max  Margin  Net    Result
=======  =====  ============  ============  ======  =====  ======
place    0.789  +0.102        +0.210        0.30    0.489  pass
cts      0.492  -0.195        +0.116        0.20    0.292  pass
grt      0.401  -0.286        +0.078        0.15    0.251  pass
=======  =====  ============  ============  ======  =====  ======

The margin check of global route closes with::

    margin: grt layer_rc.tcl endpoints 452 worst 0.401 margin 0.150 net 0.251 signoff 0.687 | endpoint optimism max 0.252, 20 over the margin

Sign-off's worst setup slack is 0.687 ns, on a clock gate enable
(``u_counters.g_counter[27].u_gate.u_cell/GATE``). With the kit's fit the
stages read 0.747, 0.456 and 0.523 ns and pass with the same margins. The
note that global route reads about 0.6 ns worse than the tree does not hold
on this block: with the block fit it reads 0.09 ns worse, with the kit's
fit 0.07 ns better.

The router's timer reads about 0.3 ns worse than sign-off on the same
extraction. With sign-off's SPEF loaded it gives 0.439 ns against 0.687,
and the arrival at ``u_extractor.hash_state[19]$_DFFE_PP_/D`` is 9.290 ns
against 8.960. That is why the routed and global-route stages sit well
below sign-off. No credit is taken for it in the margins.

5. Change to the flow
=====================

The table is used once ``set_layer_parasitics`` in
``flow/layout_setup.tcl`` starts with these two lines::

    set table [file join [file dirname [info script]] layer_rc.tcl]
    if {[file exists $table]} { source $table; return }

A copy of the flow with that change gave the global-route correlation of
section 3. ``flow/layer_rc.tcl`` also has to join ``LAYOUT_COMMON`` in
``flow/layout.mk``, or a new table will not rerun the stages.

6. Not checked
==============

No stage was rebuilt with the block fit. Repair at the tree and at global
route will act on different slack once it is in, so the correlation and
the margins must be measured again on the next full run. Only the slow
corner in func mode was compared, not the fast corner, hold or shift mode.
The cause of the 0.3 ns difference between the router's timer and sign-off
was not found. The via resistance of ``flow/extract.tcl`` was not
corrected. The run-to-run spread of stage slack, for which the margins keep
0.05 ns, was not measured.
