===================================
Timing ECO Stage on a Violation
===================================

1. Cause
========

The flow's timing ECO stage (``flow/eco.tcl``) runs only when the final
timing step finds a violation, and no layout had one, so the stage had
never run. It also read the constraints before the parasitics with two
corners loaded, which the final timing step no longer does.

2. Change
=========

The stage now runs in two sessions, each timed as sign-off times one
corner, with the kit's cell Liberty: setup repair at the slow corner on the
final layout and its slow SPEF, with the parasitics read before the
constraints, then incremental and detailed routing of the change; openroad
extracts that layout again; then hold repair at the fast corner on the new
fast SPEF, routing, fill and the final database. Kept cells are locked in
legalization, so only new and resized cells move.

3. Trial (eco-trial-1)
======================

The stage ran on a copy of the grade's final layout (the layout of
signoff-7) with ``clk_core`` cut to 7.2 ns in a copy of the functional
constraints, which gives a violation on the kit's Liberty. It is a trial of
the stage, not part of any release. The results are listed below, from the
flow's final timing step on the layout's own extraction.

==========================  ================  =================
Figure, func, 7.2 ns        before the stage  after the stage
==========================  ================  =================
setup slack, slow           -0.042 ns         -0.014 ns
failing setup endpoints     6                 3
hold slack, fast            +0.056 ns         +0.081 ns
router violations           0                 0
==========================  ================  =================

The stage's own log read -0.008 ns after setup repair, on estimates of the
new nets, and the routed and extracted result read -0.014 ns. One round did
not close the violation, so a layout that misses by more than about 30 ps
needs a second round, which the stage does not run by itself. The hold
round repaired to its 0.05 ns margin with delay cells although hold was
met. Sign-off was not run on the trial layout.
