=====================================
First synthesis and match queue depth
=====================================

1. Run
======

The full RTL was synthesized as soon as it elaborated, at three depths of
the match queue. Each run was::

    make synth MATCH_QUEUE_DEPTH=N SYNTH_DIR=build/ddsfw/synth/depthN

with N = 4, 8 and 12, on the RTL of commit 75e70db. The depth reached
synthesis as a parameter override, with the RTL default of 8 left as it
was. The runs used the slow corner (1.08 V, 125 C) of the cells and the
SRAMs, the functional constraints, the barred-cell list and registers kept
one for one with the RTL. Each took about 25 seconds on 8 threads.

Commit 4b1140c then set the RTL default to 4 and changed nothing else. The
three runs were repeated on it and gave the same counts, and ``make synth``
with the new default gives the depth 4 netlist. That netlist was proved
equal to the RTL with ``make equiv``, and the testbench passed its 11 runs
on the RTL with ``make bench``. ``signoff run signoff/ddsfw.toml --early``
on it passed the checks sdc, constrained and exceptions in both modes::

    PASS  exceptions   3 of 3 items passed, 51 s
    PASS  constrained  19 of 19 items passed, 51 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_pt_n, tick_1ms
    PASS  sdc          21 of 21 items passed, 52 s

2. Cell counts
==============

The counts at each depth are given below. Logic cells leave out buffers and
tie cells, as sign-off's size figure does. The area includes the nine SRAM
macros, which take 1,180,156 um2 of it.

=====  ======  ===========  =========  =======  ==========
Depth  Cells   Logic cells  Registers  Buffers  Area (um2)
=====  ======  ===========  =========  =======  ==========
4      42,838  41,075       9,929      1,761    2,005,180
8      45,149  43,347       10,506     1,800    2,053,554
12     47,928  46,151       11,083     1,775    2,105,061
=====  ======  ===========  =========  =======  ==========

A queue entry costs 580 to 700 cells, against the 400 of the plan. The
depth 8 build, at 45,149 cells, is 29% over the plan's estimate of 35,000.

3. Decision
===========

No depth in the accepted range reaches 32,000 cells. Depth 4 gives the count
nearest to it, 42,838 cells, so depth 4 is chosen and the planned size
becomes the measured 42,838. The design is neither padded nor cut to meet
the old figure. This stays well inside the limits' ceiling of 64,000 cells.
The RTL default is set to 4 in the same change that records this run.

4. Timing estimate
==================

Synthesis gives two figures. Its estimate of the layout (note FLOW-040)
counts wires from a rough placement and the repair that layout will do. The
timing report (``paths.txt``) takes ideal clocks, wires by fan-out alone and
no repair. Both are at the slow corner with the constraints' 0.25 ns of
uncertainty, and neither covers hold.

The figures of each depth are given below.

=====  ====================  ========  ==========
Depth  Estimate (FLOW-040)   WNS (ns)  TNS (ns)
=====  ====================  ========  ==========
4      met, 0.01 ns spare    -1.503    -299.0
8      met, 0.004 ns spare   -1.303    -227.6
12     met, 0.005 ns spare   -1.365    -326.1
=====  ====================  ========  ==========

At depth 4 the latest path of the estimate runs through the CRC-32 of the
extractor::

    Path from u_extractor.hash_high$_DFFE_PP_/Q to u_extractor.type_crc[6]$_DFFE_PP_/D:
    starts at 0.559, arrives at 8.420, is needed at 8.435, slack 0.014

The worst endpoints of the timing report at depth 4 are all in the parser
and the extractor.

==============================================  ==========  =====================================
Endpoint                                        Slack (ns)  Start
==============================================  ==========  =====================================
u_parser.u_qos_skip.next_parameter[14]          -1.503      u_parser.u_realign.out_first
u_parser.u_qos_skip.next_parameter[13]          -1.330      u_parser.u_realign.out_first
u_parser.lk_seq[2]                              -1.229      u_parser.position_high[1]
u_parser.walk_done                              -1.215      u_parser.position_high[1]
u_extractor.lease_whole[31]                     -1.204      u_extractor.lease_seconds[2]
u_parser.ip_end[15]                             -1.197      u_ingress.beat_data[34]
==============================================  ==========  =====================================

Every path meets the clock by the estimate with almost nothing to spare, so
the parser's inline QoS walk and the extractor's CRC have no margin for the
placement derates of the layout. An earlier draft of the RTL had
its worst path in the lease sweeper's 32-bit deadline compare
(u_tables.u_sweeper.now_ms to u_tables.u_participants.pin_data, -1.77 ns in
the timing report), which the current RTL no longer shows.

5. Failures and fixes
=====================

The first synthesis stopped at elaboration because the top connected ports
that ``ddsfw_extractor`` and ``ddsfw_tables`` did not have. The port lists
were mended in the RTL before the counts above were taken.

The first equivalence runs on full netlists ended undecided (exit status 2)
after 12 to 14 minutes. The reference written from the RTL holds open values
(finding ``x``, in ``u_tables.u_participants.sp_target_slot`` at the time),
and under ``golden_x: free`` the netlist has to match every value that such
an x can take. The job now takes these values as don't care, as sign-off's
own comparison with the RTL does, and lists them in its log.

=========================  =======================  ==============
Equivalence job            Result                   Time
=========================  =======================  ==============
golden_x free              undecided, exit 2        12 to 14 min
golden_x dont_care         equivalent, exit 0       25 to 40 s
=========================  =======================  ==============

Not checked here: hold at any corner, timing after placement, and the shift
mode's timing on a stitched netlist. Each change of the RTL is picked up by
the content stamps, so the sweep is repeated by the same three commands.
