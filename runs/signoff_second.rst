=====================================
Second whole sign-off run: PASS
=====================================

1. Run
======

The layout of commit 3870823 (fitted wire RC, written stage margins and
buffered outputs) with the bench of commit 67ec1c4 and the RTL frozen at
b2783c8 was built with ``make BUILD=build/rel2 finish`` and judged with::

    signoff run signoff/ddsfw.toml -D build=build/rel2 --record --out build/signoff/full2

The run took 25 minutes and wrote ``runs/signoff.csv``. The verdict
lines are given below::

    PASS  gatesim      22 of 22 items passed, 634 s
    PASS  electrical   19 of 19 items passed, 334 s
    PASS  slack        39 of 39 items passed, 336 s
    PASS  power        4 of 4 items passed, 868 s
    PASS  ir           2 of 2 items passed, 981 s
    PASS  rtl          7 of 7 items passed, 1198 s
    PASS  lvs          11 of 11 items passed, 1330 s
    PASS  drc          3 of 3 items passed, 1475 s
    SIGNOFF PASS ddsfw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The three causes of the first run's failures are gone: the outputs carry
port buffers, the bench no longer judges ``scan_out`` in function mode,
and the record file now exists.

2. Figures
==========

The main figures of the run are listed below, at the slow (1.08 V, 125 C),
typical and fast (1.32 V, -40 C) corners with 5% derates.

======================================  ==============
Figure                                  Value
======================================  ==============
Setup slack, func, slow                 +0.701 ns
Hold slack, func, fast                  +0.068 ns
Setup slack, shift, slow                +22.674 ns
Hold slack, shift, fast                 +0.068 ns
Clock latency of clk_core (slow)        1.94 ns
Clock skew (slow)                       0.41 ns
Port skew                               0.21 ns
Clock slew (typical)                    72 ps
Power on the workload (typical)         53.9 mW
Static IR drop                          0.22 % (2.6 mV)
Router violations, DRC markers          0, 0
Cells synthesized, placed               43,148, 54,363
Die                                     2053.92 x 1580.04 um
======================================  ==============

3. Own checks on the same layout
================================

The scan shift through all eight chains passed on the routed netlist, and
its broken copy failed on chains 3 and 7 alone. The four-state reset check
passed on the RTL and the synthesized netlist, and its bad case failed.
The floorplan and scan targets passed (utilization 52.00%, aspect 1.2999).

The margin check against this run's slow-corner setup report passed for
every stage::

    margin: place endpoints 550 worst 0.794 margin 0.300 net 0.494 signoff 0.701
    margin: cts   endpoints 431 worst 0.623 margin 0.200 net 0.423 signoff 0.701
    margin: grt   endpoints 464 worst 0.399 margin 0.150 net 0.249 signoff 0.701

The RC correlation missed its target. On this layout 193 of the 200 worst
setup paths lie within 5% of their extracted delay at global route (worst
7.49%, median 0.97%), where the fit's own layout gave 200 of 200::

    correlate: layer_rc.tcl paths 200 within 5% 193 worst 7.49% median 0.97%

The seven misses end in the participant table's lookup registers
(``pr_index``, ``cap_index``, ``sp_slots``), where the global-route
estimate is up to 0.63 ns longer than the extracted delay. The cause has
not been traced. A refit on this layout is the next step, and the miss
stands in ``signoff/pending``.

4. Not checked
==============

The kit's extra DRC rules and metal density were not run. The IR drop is
static, fed at the block's TopMetal2 pins with ideal supplies, and the
power comes from a zero-delay workload without glitches. Sixteen of the
rtl check's compare points rest on random cycles rather than proof. The
ECO stage did not run, because the routed design had no violation. Six
mutants survive (27 of 30 and 17 of 20 caught): four change state that the
design overwrites before any port can show it, and two (the extractor's
overflow discard and an endpoint write-back that meets the scrub) were not
reached by a short run.
