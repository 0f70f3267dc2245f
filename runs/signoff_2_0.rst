===========================================
Sign-off of Release 2.0, the 133 MHz Grade
===========================================

1. Runs
=======

Both runs are ``make signoff-2.0`` from a fresh clone with ``build/`` an
empty link under ``/var/cache``, started in the background as one command.
Each builds synthesis, the layout to GDS with its ECO check and hand-off
views, the layout of release 1.0 in its worktree (the start of the frozen
check), then runs ``signoff run signoff/ddsfw_133.toml --record`` and the
project's own checks, all at 8 threads.

===========  =======  ===================================================
Run          Commit   Result
===========  =======  ===================================================
signoff-6    550738b  frozen check failed on pins and pin order; stopped
signoff-7    6aee46e  SIGNOFF PASS, own checks pass but the hand-off
                      read-back, fixed in 3317cad
===========  =======  ===================================================

2. signoff-6: Pins of the Release Slot
======================================

The frozen check held 2 of its 4 items. Outline and ports were unchanged,
and the pins and their order were not::

    FAIL  frozen       2 of 4 items passed, 492 s
            fail pins: 292 changes: clk_pt (was Metal4 1129.34 1579.32 1129.54 1580.04,
                       is Metal4 1131.26 1579.32 1131.46 1580.04), ...
            fail pin_order: 142 changes: ...

The pin placer keeps each port on its edge and the buses in order, but
places the pins from the netlist, which the grade shares with 1.1 and not
with 1.0. The pins stage now places every signal pin at the layer, centre
and size of 1.0's final DEF, from ``flow/pins_release.tcl``, which
``flow/pin_list.py`` writes from that DEF (commit 6aee46e). The run was
stopped once the cause was known. The other checks that it had finished
passed.

3. signoff-7: Closing Run
=========================

``make signoff-2.0`` ended after 32 min 46 s, of which the sign-off command
took about 24 minutes. The verdict reads::

    PASS  frozen       4 of 4 items passed, 433 s
    PASS  drc          3 of 3 items passed, 1422 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ddsfw_133: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote the 17 main figures to runs/signoff.csv. The main
figures, in func mode with 5% derates on extracted parasitics, are listed
below.

==============================================  ===========================
Figure                                          signoff-7
==============================================  ===========================
Setup slack, func, slow                         +0.560 ns
Setup slack, func, slow, kit's cell Liberty     +0.258 ns (kit-timing)
Hold slack, fast / slow                         +0.068 ns / +0.199 ns
Worst setup slack, shift, slow                  +22.617 ns
Clock latency, skew, port skew (clk_core)       1.994, 0.340, 0.090 ns
Power on the workload, typical (estimate)       59.98 mW
Static IR drop (estimate, ideal supplies)       0.17%
Cells, synthesized and placed                   43,081, 56,908
Cell area                                       1,126,579 um2
Routed wire                                     4.19 m
DRC markers (main rules), LVS                   0, pass
Line and branch coverage                        98.9%, 98.2%
Mutants caught, whole draw and control          90%, 85%
Ingress, checks, verdict latency                8.53 Gb/s, 3.23 cycles, 11
==============================================  ===========================

The rtl check compared 32,543 points and left 99 of them, all hash
registers of the extractor, to 20,000 random cycles. The equivalence check
of the project (``make equiv`` on the final netlist, run beside on an
identical build) proved the final netlist equal to the RTL in full.

4. Own Checks
=============

The own checks ran after the sign-off in the same command. Every check
passed except the hand-off read-back, and every bad case failed as it must.

================================  ==========================================================
Check                             Result on signoff-7
================================  ==========================================================
unit benches                      32 runs pass; 7 bad runs fail on their own checks
scan shift                        8 chains (1,377, 1,378, 1,377, 1,378, 1,377, 1,378,
                                  1,378, 290), 0 of 9,933 scan flops unknown; broken
                                  chains 3 and 7 fail
four-state check                  RTL and netlist pass; the run without a core reset fails
floorplan and scan targets        utilization 52.06% on the frozen outline, 560 spare
                                  cells in 40 clusters (1.07%); both bad cases fail
RC correlation (req. 11)          200 of 200 worst paths within 5%, worst 4.68%
stage margins (req. 12)           place 0.733 - 0.30 = 0.433, tree 0.271 - 0.20 = 0.071,
                                  global route 0.346 - 0.15 = 0.196, all under 0.560
timer comparison                  3.8 ps (setup, slow) and 0.4 ps (hold, fast) over 100
                                  endpoints; both bad cases fail
kit-timing                        +0.2581 ns at ``u_extractor.topic_crc[21]``; the same
                                  timer on sign-off's Liberty +0.5608 against +0.5601;
                                  period cut reads -0.100 ns; moved figure fails
hand-off read-back                failed: 40 spare flop clocks listed as unclocked
================================  ==========================================================

At placement 46 endpoints read more than the 0.30 ns margin over their
signed-off slack, against 94 in release 1.0 (largest 1.916 ns, the tick
synchronizer's input, whose bound ignores the clock).

The read-back failed on its constraint check, which takes every unclocked
register as a fault, while the spare flops have their clocks tied low on
purpose. The check now passes over clock pins of cells named
``spare_<row>_<column>_flop`` alone (commit 3317cad). Run on the layout of
signoff-7, rebuilt byte for byte in the working build (final DEF
``68e65f39...``), every view passed and the three bad cases failed as they
must. The layout does not depend on that script, so signoff-7 stands for
the commit that holds the fix.

5. Release Run and the Kit's Extra Rules
========================================

release-2 is ``make release-2.0`` in the clone of signoff-7, checked out at
commit 3adce74, which changes no input of the layout: make rebuilt nothing,
and the final DEF and GDS kept their hashes. The command ran
``signoff run signoff/ddsfw_133.toml --release`` with its own out folder, in
about 25 minutes, and gave SIGNOFF PASS ddsfw_133 with 31 checks passed,
the record check among them (the figures equal the row that signoff-7
wrote), and nothing pending.

drc-extra-4 is ``make drc-extra`` on the same GDS (``c64ad9f5...``): the
kit's deck with its extra rules, PASS with no marker in 3,315 s, beside the
release run (runs/drc_extra.rst).

6. Rerun on a Replaced Machine
==============================

The machine was replaced after release-2, so the grade was built and judged
again from a fresh clone of commit f5b4eeb, whose inputs to the layout are
those of signoff-7, with ``build/`` an empty link under ``/var/cache``. The
runs are listed below.

===========  =======  ===========================================================
Run          Commit   Result
===========  =======  ===========================================================
ci-6         f5b4eeb  ``.ci/run`` on a fresh clone with an empty HOME: pass in
                      217 s
signoff-8    f5b4eeb  ``make signoff-2.0``: SIGNOFF PASS ddsfw_133, 30 checks,
                      with ``--record``; every own check passed and every bad
                      case failed; 1,021 s
release-3    f5b4eeb  ``make release-2.0`` in the same clone, nothing rebuilt:
                      SIGNOFF PASS ddsfw_133, 31 checks incl. record; 776 s
===========  =======  ===========================================================

The final DEF and GDS equal those of signoff-7 byte for byte (sha256
``68e65f3965fe5350741b1d4cd8460983b06ad9a32ee051fe2ffda31efe9e627c`` and
``c64ad9f515d3dc63114869a24d727ffa26d1f292c8cfbda4852efdcf01897de5``), and
the record check rewrote runs/signoff.csv with no change. The own checks
read the same figures as in section 4 (kit-timing +0.2581 ns, the same timer
on sign-off's Liberty +0.5608 against +0.5601). The kit's extra DRC rules
were not run again on this machine, since the GDS is the file that
drc-extra-4 judged.

7. Not Checked
==============

The kit's extra DRC rules and metal density are not part of the run; the
extra rules were run apart (drc-extra-4, no marker), and density was
checked by neither. Dynamic IR drop is not analysed,
and the static drop assumes ideal supplies at the block's pins. Power rests
on a run without cell delays and the typical corner.
