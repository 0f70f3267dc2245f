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

4. Second Trial (eco-trial-2)
=============================

The stage ran again on the same trial layout at commit 8ddc491, which
repeated eco-trial-1 exactly, and a second round was then started by hand.
The log of each round shows two causes. Setup repair stopped with most of
the core free, because the area that each further step cost outweighed the
period that it gained at the repair's default price. The routed and
extracted result of each round read worse than the repair's own estimate of
its new nets, by 6 ps in the first round (-0.008 to -0.014 ns) and 9 ps in
the second (-0.000 to -0.009 ns). The hold round also added 737 hold
buffers to ends that met hold, since the margin of 0.05 ns asked for it.

==========================  ==========  ==========  ==========
Figure, func, 7.2 ns        start       round 1     round 2
==========================  ==========  ==========  ==========
setup slack, slow           -0.042 ns   -0.014 ns   -0.009 ns
failing setup endpoints     6           3           4
hold slack, slow            +0.178 ns   +0.269 ns   +0.269 ns
hold slack, fast            +0.056 ns   +0.081 ns   +0.081 ns
cells resized               \-          14          3
hold buffers added          \-          737         not kept
==========================  ==========  ==========  ==========

5. Fix
======

Three changes went into the stage together (commit b289471). Setup repair
aims at +0.02 ns, which covers the 6 to 9 ps by which the routes read worse
than the estimate. The repair may spend more area for a gain in period,
which suits an ECO that resizes a few cells in a core that is 60% free
(tools/README.rst, section 8). Hold repair runs only when an end misses
hold, and then to a margin of zero. ``make layout-eco`` repeats the stage,
extraction and timing while a violation remains, up to three rounds
(``ECO_ROUNDS``), and prints the miss that is left for sign-off.

6. Trials of the Changed Stage (eco-trial-3, eco-trial-4)
=========================================================

Both trials start from a copy of the grade's final layout, as before, with
``clk_core`` at 7.2 ns (eco-trial-3) and at 7.1 ns (eco-trial-4) in a copy
of the functional constraints. At 7.2 ns one round closed setup by
resizing 27 cells, with no buffer and no hold cell. At 7.1 ns three rounds
took setup from -0.142 to -0.078 ns and left 31 endpoints failing.

===========================  =============  ===========  ===========
Figure, func                 7.2 ns, start  7.2 ns, end  7.1 ns, end
===========================  =============  ===========  ===========
setup slack, slow            -0.042 ns      +0.009 ns    -0.078 ns
setup TNS, slow              -0.118 ns      0.000 ns     -1.107 ns
failing setup endpoints      6              0            31
hold slack, fast             +0.056 ns      +0.056 ns    +0.056 ns
rounds                       \-             1            3
router violations            \-             0            0
===========================  =============  ===========  ===========

The rounds of eco-trial-4 read -0.093, -0.094 and -0.078 ns. The ten
worst paths that the timing report lists at 7.1 ns all start at
``u_extractor.hash_high`` and end at a hash or CRC register of the
extractor, with the launch clock 0.25 ns later
than the capture clock (0.19 ns of it returned by reconvergence). That is
the clock tree imbalance of doc/flow_notes.rst, section 11.1, which the
stage cannot change, and the long XNOR chain of the hash update, whose
cells have a single drive. A miss of this size needs the tree balanced on
extracted arrivals, which stays open for the next layout.

The trial layouts were not signed off, and the netlists of the trials were
not proved equal to the RTL. The stage resized cells only, and the flow's
own timing reads the kit's cell Liberty, which is about 0.3 ns harder than
sign-off's on these paths.
