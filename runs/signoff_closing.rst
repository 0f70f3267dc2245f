===========================
Closing whole sign-off runs
===========================

1. Runs
=======

Three runs of ``make signoff`` closed the block, each from a fresh clone
with ``build/`` an empty link under ``/var/cache``, started in the
background as one command. Each builds synthesis, the layout to GDS with
its ECO check and hand-off views, then runs ``signoff run
signoff/ddsfw.toml --record`` and the project's own checks.

===========  =======  ===================================================
Run          Commit   Result
===========  =======  ===================================================
signoff-3    ae2ac3c  SIGNOFF PASS, own checks fail on scan-sim
signoff-4    43701e1  SIGNOFF PASS, every own check passes
signoff-5    5bbaf9d  SIGNOFF PASS, every own check passes (closing run)
===========  =======  ===================================================

signoff-3 ran on an earlier machine, signoff-4 and signoff-5 on the
present one. The RTL and the flow did not change between them, and every
stage runs at 8 threads. The main figures of all three runs agree, and the
final DEF and GDS of signoff-4 and signoff-5 are identical files (sha256).

2. signoff-3: scan shift
========================

The sign-off command passed its 29 checks. The scan shift simulation then
failed on chains 3 and 6, which held 1,378 flops where the bench expected
1,377. The chains were whole. The bench held the chain lengths of the netlist of
the RTL freeze as constants, and the fragment rule in the parser added two
flops. The lengths now come from the listing that the stitch stage writes
(``scan_chains.txt``), and each chain must match the plan, the trace of the
netlist and the shifted length (commit 43701e1). The broken-chain bad case
still fails on chains 3 and 7 alone.

3. signoff-4: first run with every check passing
================================================

signoff-4 gave SIGNOFF PASS and every own check passed. The RC correlation
met requirement 11 on this layout, so its pending row was removed, and the
comments of ``flow/margins.tcl`` were restated from this run's margin check
(commit 5bbaf9d). The testbench of commit cdf01d6 was not in this run:
its bench, coverage and mutant checks ran on the earlier bench, and the new
bench is first judged whole in signoff-5.

4. signoff-5: closing run
=========================

signoff-5 is the run that the README's figures come from. ``make signoff``
ended with exit status 0 after 1,639 s (27 minutes), of which the sign-off
command took about 24 minutes. The longest checks were DRC (1,411 s), LVS
(1,274 s) and the RTL simulation check (1,177 s), which run side by side.
The verdict reads::

    PASS  drc          3 of 3 items passed, 1411 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ddsfw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures, in func mode with 5% derates on extracted parasitics,
are given below beside those of signoff-4.

=========================================  ===============  ===============
Figure                                     signoff-4        signoff-5
=========================================  ===============  ===============
Setup slack, func, slow                    +0.659 ns        +0.659 ns
Hold slack, func and shift, fast           +0.053 ns        +0.053 ns
Hold slack, func, slow                     +0.124 ns        +0.124 ns
Worst setup or recovery slack, shift       +22.619 ns       +22.619 ns
Power on the workload, typical (estimate)  53.80 mW         53.80 mW
Static IR drop, VSS (estimate)             0.29%            0.29%
Cell area                                  1,091,138 um2    1,091,138 um2
Cells, synthesized and placed              41,707, 54,516   41,707, 54,516
Routed wire                                4.08 m           4.08 m
DRC markers (main rules), router faults    0, 0             0, 0
Line and branch coverage                   97.5%, 96.6%     98.6%, 98.1%
Mutants caught, whole draw and control     90%, 85%         90%, 85%
Bench check time                           248 s            141 s
Mutant check time                          1,145 s          803 s
=========================================  ===============  ===============

The coverage and the check times differ because signoff-5 holds the bench
of commit cdf01d6. runs/signoff.csv is the file that ``--record`` wrote in
signoff-5, and a later run's record check compares its main figures with it.

The own checks closed with::

    units: 20 runs ended as expected, summary in build/ddsfw/units/units.txt
    units-bad: 4 runs ended as expected, summary in build/ddsfw/units/units_bad.txt
    scan-sim: pass
    scan-sim-bad: failed as expected
    xcheck rtl: pass
    xcheck netlist: pass
    xcheck-bad: failed as expected
    check_floorplan: 0 failed
    check-floorplan-bad: failed as expected
    correlate: layer_rc.tcl paths 200 within 5% 200 worst 2.54% median 0.45% ...
    margin: place layer_rc.tcl endpoints 537 worst 0.788 margin 0.300 net 0.488 signoff 0.659 ...
    margin: cts layer_rc.tcl endpoints 431 worst 0.549 margin 0.200 net 0.349 signoff 0.659 ...
    margin: grt layer_rc.tcl endpoints 419 worst 0.403 margin 0.150 net 0.253 signoff 0.659 ...
    handoff-check-bad: fast_model failed as expected
    handoff-check-bad: no_scan_out_7 failed as expected

The RC correlation and the margins are in runs/rc_margins_closing.rst, and
the hand-off read-back in runs/handoff_views.rst.

5. Not run or estimated
=======================

The kit's extra DRC rules are left out of the whole run (``[decks]
extra_rules = false``) and were run once on the GDS of signoff-5 on their
own (runs/drc_extra.rst). Metal density was not checked. Static IR drop is
computed with ideal supplies at the block's TopMetal2 pins. Power is
computed at the typical corner from the activity of the workload run,
which has no cell delays, so glitch power is left out.
