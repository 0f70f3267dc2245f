==========================================
Release 4.0 RTL Mends: Layout and Sign-off
==========================================

1. Runs
=======

Four faults of the released RTL were mended in one change for both table
sizes (a bad ``tkeep`` that did not stop the payload, a signature written
at the start of the power-up clear, cut frames that were not DDS passing
uncounted, and SRAM inputs that a core reset could change between clock
edges). The cases of commit 5e137cc failed on the RTL of 7178922 and pass
on the mended RTL (bench-mend-1, below). The layout of ``ddsfw_large`` was
then run again from synthesis. All runs used 8 threads with ``build/`` a
link under ``/var/cache``.

================  ========  ==========================================================
Run               Commit    What
================  ========  ==========================================================
bench-mend-1      5e137cc   on the RTL of 7178922: parse, config and cut fail at both
                            sizes, and the 24 pins runs of the unit benches; with the
                            trial mends all twelve runs pass at both sizes
route-mend-1      (trial)   ports masked by gates with the asynchronous reset: final
                            +0.337 ns; the four-state check saw both ``tlast`` unknown
                            for two cycles after the assertion, and the hand-off
                            check stopped on a path to a test multiplexer input
route-mend-2      (trial)   ``tlast`` masked too, masks without the test bypass: the
                            balance stage refused a round for 64 ps of shift setup
route-mend-3      (trial)   final +0.475 ns; the typical model of
                            ``m_axis_reply_tvalid`` 37 ps later than the block, with
                            two registers behind the mask gate
route-mend-4      4795870   port copies of the output registers: the balance stage
                            refused a round for 1 ps of fast hold
route-mend-5      f9ca60c   balance allowances of f9ca60c: final +0.568 ns
signoff-37        f9ca60c   SIGNOFF PASS, but requirement 11 failed (one path at
                            6.73 %) and the timer comparison of the output ports
                            (77 ps in fast hold)
route-mend-6      f0afb5d   drive 2 on nets over 150 um (425 gates): final +0.445 ns
signoff-38        f0afb5d   SIGNOFF PASS, every own check passing but the density
                            windows of the filled copy; a control mutant that
                            disables the ingress pause survived
bench-mutant-1    bb25b4b   the lease run's flood in frames that fit the IPv4 total
                            length; fails at both sizes on a copy with that mutant
signoff-39        b66464d   ``--record``: SIGNOFF PASS, 30 checks; mutants 27 of 30
                            and 17 of 20
release-9         b66464d   ``--release``: SIGNOFF PASS, 31 checks
drc-extra-10      f0afb5d   the kit's extra rules: 0 markers in 862 rules
power-runs-9, 10  b66464d   discovery 47.50 mW over 831,675 ns, lease 40.14 mW over
                            3,347,143 ns
================  ========  ==========================================================

2. Reset Change
===============

The registers that drive the SRAM pins had no reset, but their inputs came
from registers with an asynchronous clear, so a core reset falling between
edges changed those inputs between edges. The unit bench ``pins`` records
every such change during a scrub clear, an install and an SPDP write; on
the old RTL it saw the participant, endpoint and permit tables' ``next_*``
signals move at the reset in every case, at both sizes and four seeds.

The logic now takes a clocked copy of the reset, two flops after the
synchronizer's second stage, so it asserts and releases on clock edges,
and the ports take copies of their registers that the asynchronous reset
clears. A first version masked the ports with gates instead. Its ``tlast``
outputs stayed unknown for two cycles after an assertion from an unknown
state, which the four-state check failed, and its mask gate without the
test bypass left the typical Liberty of ``m_axis_reply_tvalid`` 37 ps off
the block; with the port registers both checks pass. The core logic acts
two edges later than before, so ``tready`` rises 528 and 1,040 cycles
after ``rst_core_n`` for a clear (base and large) and 1,298 and 2,578 or
more for a warm refresh.

3. Requirement 11
=================

On signoff-37 one of the 200 worst paths, a prefix compare into
``u_checker.dr_known``, read 6.7 % fast at global route::

   correlate: layer_rc.tcl paths 200 within 5% 199 worst 6.73% median 1.82%

Three of its nets, 154 to 237 um behind ``nor4_1``, ``nand2_1`` and
``nor2_1``, had global routes mostly on Metal4 and Metal5 and were laid by
the detailed router on Metal2 and Metal3 at the same length, with 35, 52
and 59 fF extracted against 28, 39 and 35 fF estimated. A global route of
a copy with the Metal5 adjustment at 0.30 and 0.50 (0.10 in the flow)
left the path at 6.31 and 6.20 %, so the layer choice was not a capacity
effect. The placement repair now gives nets over 150 um a drive-2 gate of
the same function where the kit has one, and 425 gates were raised.

4. Figures
==========

The figures before and after are listed below.

========================================  ================  ================  ================
Figure                                    signoff-35        signoff-37        signoff-38
========================================  ================  ================  ================
Setup, sign-off's Liberty (func slow)     +0.570 ns         +0.811 ns         +0.761 ns
Setup, kit's Liberty                      +0.362 ns         +0.568 ns         +0.445 ns
Hold, slow and fast                       +0.113, +0.035    n/r, +0.064       +0.172, +0.054
Paths within 5 %, worst error             200, 3.83 %       199, 6.73 %       200, 2.32 %
Placement net of margin vs sign-off       0.535 / 0.570     0.575 / 0.811     0.578 / 0.761
Tree net of margin vs sign-off            0.194 / 0.570     0.405 / 0.811     0.358 / 0.761
Global route net of margin vs sign-off    0.339 / 0.570     0.467 / 0.811     0.516 / 0.761
Clock spread                              0.173 ns          0.171 ns          0.171 ns
Cells, synthesis / placed                 48,629 / 60,030   48,154 / n/r      48,154 / 60,628
Power on the workload                     48.066 mW         48.87 mW          48.60 mW
Metal4 windows of the filled copy short   3                 0                 2
========================================  ================  ================  ================

signoff-35 is the layout of 40108ee before the mends. signoff-39 judged
the layout of signoff-38 with the bench of b66464d and gave the same
layout figures. "n/r" marks a figure
not read from that run. The power figure is sign-off's estimate at the
typical corner with the kit's typical SRAM Liberty. The setup gained
because the worst path of signoff-35, the extractor's prefix match, placed
differently; the new worst path is the permit read into ``rd_q[64]``.

5. Not Checked
==============

The density windows of the filled copy stay listed in ``tb/pending``.
``make metal-fill-timing``, run on its own after the own checks had
stopped at the windows, gave the fill's cost on signoff-38's layout: 13 ps
of func slow setup and 5 ps of fast hold on sign-off's Liberty (+0.747 and
+0.049 ns filled), and on the kit's Liberty setup +0.445 to +0.415 ns and
fast hold +0.027 to +0.022 ns. ``make fill-drc`` was not run. The worktree
releases 1.0 to 3.1 were not built again.
