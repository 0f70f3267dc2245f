================================================
ddsfw: DDS Discovery Pinhole Filter, Flow Notes
================================================

1. Flow
=======

The block is built by make in one flat run, from the SystemVerilog RTL
through synthesis and the layout stages to a routed GDS and its hand-off
views. Synthesis maps the RTL at the slow corner. The router then runs the
Tcl stages of ``flow/``, each on the database that the stage before it saved,
and the sign-off command judges the result. tools/README.rst names the tools
and the steps that each one runs, and README.md lists the make targets.

The stages are listed below in the order in which they run. ``make layout``
runs them up to ``detail_place``, and ``make finish`` runs the rest.

=============  ================  ========================================================
Stage          Script            Work
=============  ================  ========================================================
floorplan      floorplan.tcl     frozen outline, rows and tracks
macros         macros.tcl        SRAM columns, halos and blockages at the channel mouths
pins           pins.tcl          pins on their edges
scan_replace   scan_replace.tcl  every flop swapped for its scan twin
power_grid     power_grid.tcl    supply nets and grid
global_place   global_place.tcl  constraint checks and global placement
scan_stitch    scan_stitch.tcl   eight chains by placed location
spares         spares.tcl        spare cell clusters for metal-only ECOs (section 13)
repair         repair.tcl        electrical and setup repair
detail_place   detail_place.tcl  legal placement
cts            cts.tcl           port buffers, clock trees, SRAM clock branches, repair
grt            route.tcl         global route, repair and antenna repair
route          route.tcl         detailed route on Metal1 to Metal5
final          finish.tcl        fill cells and the final database
extract        extract.tcl       SPEF at the slow, typical and fast corners
timing         extract.tcl       func and shift timing at the slow and fast corners
eco            eco.tcl           repair on the routed database, after a violation only
GDS            gds_merge.py      the final DEF streamed with the kit's layouts
hand-off       finish.tcl        abstract, netlist, constraints and timing models
=============  ================  ========================================================

Each stage writes a stamp that holds the sha256 of its script, of the common
scripts (``layout_setup.tcl``, ``layout_settings.tcl``, ``layer_rc.tcl`` and
``margins.tcl``), of its own inputs and of the stamp of the stage before it,
with the router's version and the thread count. A stamp is rewritten only
when that text changes, so make restarts from the first stage whose inputs
changed, and a new date alone redoes nothing.

2. Rebuilding the Layout
========================

The routed database is not committed. make rebuilds it from a clean
checkout, because every stage depends on the one before it, back to the kit
lists and synthesis. The two targets that produce it are listed below.

=================  ===========================================================
Target             Result
=================  ===========================================================
``make finish``    ``build/ddsfw/layout/final.odb``, ``final.def`` and
                   ``final.gds``, the SPEF and timing summaries beside them,
                   and the hand-off views in ``build/ddsfw/handoff/``
``make signoff``   ``make finish``, then the whole sign-off into
                   ``build/signoff/full``, then the project's own checks
=================  ===========================================================

``BUILD=DIR`` builds into another folder, and ``build/`` may be a link to a
scratch disk. The closing run, signoff-5, was ``make signoff`` as one
command from a fresh clone of commit 5bbaf9d with ``build/`` an empty link
under ``/var/cache`` (runs/signoff_closing.rst). A failing sign-off still
lets the own checks run, and ``make signoff`` then fails at the end.

3. Kit
======

3.1 Kit as Installed
--------------------

The flow uses the IHP SG13G2 kit as installed in ``$PDK_ROOT/ihp-sg13g2``
(``/opt/pdk`` by default) and copies none of its files. The stamps of the
cell lists, synthesis and the layout stages hold the sha256 of the kit files
that they read, so a new installation of the kit redoes the stages whose
files changed. The kit files read are listed below, and ``Makefile``,
``flow/layout.mk`` and ``flow/finish.mk`` name them.

====================================  ==============================================
Kit files                             Used by
====================================  ==============================================
cell Liberty, slow, typical and fast  cell lists, synthesis (slow), layout, hand-off
SRAM Liberty, slow, typical and fast  synthesis (slow), layout, hand-off
technology, cell and SRAM LEF         synthesis, layout, GDS merge
cell and SRAM GDS                     GDS merge
cell and SRAM Verilog models          testbench, scan shift and reset checks
layout technology and layer map       GDS merge
extraction rules                      extraction
====================================  ==============================================

The flow relies on the following properties of the installed kit:

* The technology LEF names the vias of the top metals by the rules
  ``viaTop1Array`` and ``viaTop2Array``, which other copies of the LEF name
  differently. The fill stage therefore writes every via made by a rule into
  ``final.def`` as plain shapes, and ``signoff/ddsfw.toml`` reads the
  installed kit's technology LEF.
* The extraction rules are nominal only and hold no via resistance. The
  extraction stage sets a resistance on each cut layer itself and makes the
  slow and fast SPEF by scaling the nominal capacitance.
* The kit's decap cells break rule M1.b of its DRC deck, so the fill stage
  places plain fill cells only.
* The kit marks the clock gate ``sg13g2_slgcp_1`` as ``dont_use``. The RTL
  places it behind ``ddsfw_clock_gate`` on purpose, and synthesis keeps it.
* The fast SRAM models are characterized at -55 C, the fast cell models at
  -40 C.

3.2 Cell Lists
--------------

``flow/kit_setup.tcl`` only removes cells. It reads every standard-cell
Liberty file of the kit and writes lists of cell names, each a subset of the
kit's cells, and it adds nothing to the kit and changes no kit file.
``make kit`` runs it as ``tclsh flow/kit_setup.tcl KIT_DIR build/<build>/kit``
and runs it again when the script or any standard-cell Liberty file changes.
A README beside the lists gives the count of each kind. The lists are given
below, with their sizes in the build of signoff-5 (84 cells read).

===================  ============================================================  =====
List                 Contents and use                                              Cells
===================  ============================================================  =====
``barred.txt``       the weakest and strongest drive of each family with three        22
                     drives or more (8), the delay cells (3) and the cells that
                     the kit marks ``dont_use`` (11), barred from synthesis and
                     from every layout repair but hold
``barred_hold.txt``  ``barred.txt`` without the delay cells                            19
``hold_cells.txt``   the delay cells, allowed in hold repair only                       3
``clock_cells.txt``  buffers, inverters and clock gates, the only cells allowed        12
                     on clock nets
===================  ============================================================  =====

Hold repair (in the ``cts``, ``grt`` and ``eco`` stages) lifts the bar on the
cells of ``hold_cells.txt`` and sets it again afterwards, which leaves the set
of ``barred_hold.txt``, so that file is written for reference and read by no
stage. The clock tree takes the buffers of ``clock_cells.txt`` that are not
barred, and no inverters, so that every node of the tree carries the rising
edge and can feed an SRAM branch. Some barred cells are placed on purpose:
the clock gate above, the delay cells in hold repair, the antenna diode
``sg13g2_antennanp`` in antenna repair and the fill cells in the fill stage.

4. SRAM Clock Advance
=====================

The SRAM read sets the clock, and the SRAM inputs need up to 1.04 ns of hold
at the slow corner. Every SRAM clock is therefore scheduled 0.80 ns ahead of
the mean clock arrival at the registers, which gives the read path that much
more time and takes it from the SRAM input hold (plan.rst, section 10.2).
``flow/cts.tcl`` builds the advance in the clock-tree stage as follows:

* The SRAM clock pins (``A_CLK``) are taken off ``clk_core`` before the tree
  is built, so that the tree builder does not balance them with the
  registers.
* After the tree is built, each SRAM clock pin gets a buffer of its own
  (``sg13g2_buf_8``), driven from the tree node whose rising arrival at the
  slow corner comes nearest to the mean register arrival less the advance
  and less the delay of the branch. Only nodes within 900 um of the SRAM and
  with a free load slot are taken. A first pass takes 0.30 ns as the branch
  delay, and a second pass takes the measured delay and chooses again.
* The branch buffers are kept by ``dont_touch``, and hold repair follows
  at the slow and fast corners. Releases 1.0 to 2.1 pad to a margin of
  0.10 ns here and at the global route. Release 3.0 mends only the ends
  that miss hold here and pads to 0.05 ns at the global route
  (section 15.5).

The tree itself has ``sg13g2_buf_8`` at its root, at most 8 loads on a net
and a skew bound of 0.20 ns. The skew bound is an option of the router's
own, so the hook file tools/cts_hook.tcl adds it. ``cts_clock.rpt`` in the
layout folder gives the clock arrival of every SRAM and its advance at both
corners. Section 10 gives the advance that signoff-5's layout reached.

5. Grid and Pin Layers
======================

``flow/power_grid.tcl`` builds the grid in four levels, which are listed
below. The core grid carries the block's supply pins on TopMetal2 and leaves
the rest of TopMetal2 to the chip.

==============================  =========  ==========  ========  ==========
Level                           Layer      Width (um)  Pitch     Offset
==============================  =========  ==========  ========  ==========
cell rails                      Metal1     0.44        rows
stripes over each SRAM          Metal5     1.8         30 um     6 um
core stripes                    TopMetal1  2.4         80 um     20 um
supply pins                     TopMetal2  8.0         320 um    60 um
==============================  =========  ==========  ========  ==========

The rails reach TopMetal1 through via stacks, and TopMetal1 reaches
TopMetal2. The SRAMs bring ``VDD!``, ``VDDARRAY!`` and ``VSS!`` up on Metal4
and block Metal1 to Metal4, so the Metal5 stripes join them to TopMetal1.
``VDD!`` covers only the 38.8 um next to the pin edge of a macro, and a
stripe pitch below that puts a ``VDD`` stripe over it in either orientation.
The stage fails when either net is not connected throughout.

``flow/pins.tcl`` places the pins by the edges that ``pin_sides`` in
``flow/layout_settings.tcl`` names. West and east pins are on Metal3, the
horizontal pin layer, and north and south pins on Metal2 and Metal4, the
vertical ones. Signals route on Metal2 to Metal5 in global route, and the
detailed router may also use Metal1. A change to the grid, the pin sides or
the pin layers changes what doc/integration.rst, sections 3 and 4, gives
the chip, and the floorplan check (``make check-floorplan``) holds the pins
to their sides.

6. Wire RC and Stage Margins
============================

6.1 Role
--------

The placement, clock-tree and global-route stages estimate wire delay from
``flow/layer_rc.tcl``, a per-layer resistance and capacitance with a via
resistance, fitted to an extraction of this block. Repair in each of these
stages aims past zero slack by the setup margin of the stage in
``flow/margins.tcl``, because its estimate differs from the signed-off
timing. Both files are common inputs of every layout stage, so a change to
either redoes the layout from the floorplan.

6.2 Fit and Checks
------------------

``flow/rc_fit.py`` writes ``flow/layer_rc.tcl``. It takes the routed length
of every net on each layer from a final DEF and its total resistance and
capacitance from the flow's slow-corner SPEF, fits the values by least
squares over the nets of 20 um or more, and names the run in the file's
header. runs/rc_fit.rst gives the commands of the first fit. Two own checks
judge the table on a finished layout:

* ``make rc-correlate`` times the 200 worst setup paths of the extracted
  design again on the global route with the table. It passes when all 200
  lie within 5% of their extracted delay.
* ``make margin-check`` times the databases of the ``place``, ``cts`` and
  ``grt`` stages with the table. A stage fails when its worst slack less its
  margin is above sign-off's worst slack on the same endpoints. The check
  reads sign-off's slow-corner timing table from ``build/signoff/full``, so
  a whole sign-off must run first. From release 2.0 on it times every stage
  with sign-off's copy of the cell Liberty, so that the comparison is not
  moved by the Liberty difference (section 11.3).

Each margin covers the stage's worst-slack excess over sign-off, with a
further 0.05 ns for the change from run to run, rounded up to a multiple of
0.05 ns. At the tree and global route it also covers the largest excess on
a single endpoint of the stage's 200 worst. At placement it does not. On
release 1.0, with ideal clocks and without the port buffers, 94 endpoints
read more than the margin over their signed-off slack, up to 2.07 ns at the
tick synchronizer's input (section 11.2 and runs/rc_margins_closing.rst).
On the layout of release 2.0, with the port buffers and the planned clock
offsets, 46 endpoints did, up to 1.92 ns at the same input, and the stages
net of their margins read 0.433, 0.071 and 0.196 ns against 0.560 ns signed
off (runs/signoff_2_0.rst). The table of ``flow/layer_rc.tcl`` is still the
fit of release 1.0's layout; on the 2.0 layout its 200 worst paths lie
within 4.68% of extraction, so it was not fitted again.

6.3 When to Fit Again
---------------------

The table must be fitted again, and the margins derived again, after any
change to the floorplan, to the layer adjustments of global route
(``flow/route.tcl``) or to the routing layers (``flow/layout_settings.tcl``),
and whenever ``make rc-correlate`` misses. A new table redoes the whole
layout, so the table is judged only on the layout that it helped to make.
After a refit, the layout, the whole sign-off and both checks must run again
on the new layout.

7. ECO Stage
============

``flow/eco.tcl`` repairs timing on the routed and filled database. It runs
only when the flow's own timing of the extracted design shows a violation
in either mode: a failing setup or hold endpoint at the slow or fast corner,
or a slew, capacitance or fanout limit. A violation that only sign-off sees
does not start it. The stage removes the fill cells and repairs setup at
the slow corner to a margin of 0.02 ns, which covers the 6 to 9 ps by which
the routed nets of a round read worse than the repair's estimate. The
layout of that round is routed and extracted again, and hold is repaired at
the fast corner only when an end misses it, to a margin of zero, the delay
cells allowed. The stage keeps every standing cell in place, so that only
new and resized cells move, routes the changed nets again up to Metal5,
places the fill cells again and fails on any router or antenna violation.
The vias are then written as shapes, and extraction and both timing runs
follow.

The stage is part of ``make finish`` (target ``make layout-eco``), which runs
it after the final timing when either summary lacks ``violations 0``, and
then makes extraction, timing, the GDS and the routed picture again before
the hand-off views are written. While a violation remains the round is
repeated, up to ``ECO_ROUNDS`` rounds (3), and a miss after the last round
is printed and left to sign-off. On a routed database one round can be run
by hand with ``make layout-eco-run`` followed by ``make layout-final``.

No release layout has needed the stage, because none had a violation in
the flow's own timing. Its trials cut ``clk_core`` on a copy of the grade's
final layout (runs/eco_stage_trial.rst). At 7.2 ns one round closed setup
from -0.042 ns by resizing 27 cells (eco-trial-3). At 7.1 ns three rounds
took setup from -0.142 to -0.078 ns and stopped on the hash paths of the
extractor, whose launch and capture clocks differ by 0.25 ns (eco-trial-4).
The stage can therefore close a near miss of a few tens of picoseconds, but
not a miss that comes from the clock tree. A functional change on a
released database takes the steps of section 12 instead.

8. Threads and Run Time
=======================

The thread count is ``THREADS`` in the Makefile, 8, which both synthesis
and the router take. It is written into the stamps, so a different count
redoes synthesis and every layout stage. The time of each layout stage is
appended to ``stage_seconds.txt`` in the layout folder. The seconds of the
closing build, signoff-5 (commit 5bbaf9d), are listed below.

================================  =========
Stage                             Seconds
================================  =========
floorplan                                 1
macros                                    0
pins                                      1
scan_replace                              0
power_grid                                1
global_place                              8
scan_stitch                               1
repair                                    7
detail_place                              2
cts                                      17
grt                                      16
route                                    27
final                                     3
extract                                   3
timing, func and shift                3 + 2
hand-off views and SDC                0 + 3
timing models, slow, typ, fast    7 + 7 + 8
total                                   117
================================  =========

The file does not time synthesis, the GDS merge or the pictures. The whole
of ``make signoff`` took 27 minutes in that run, most of it in
the sign-off command, whose DRC and RTL simulation checks are the longest
(runs/signoff_closing.rst).

9. What Sign-off Left Out or Estimated
======================================

The sign-off command checks the layout in the func and shift modes at the
slow, typical and fast corners. The parts that signoff-5 left out or only
estimated are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - In signoff-5
     - Next step
   * - Kit's extra DRC rules
     - left out (``[decks] extra_rules = false`` in ``signoff/ddsfw.toml``)
     - run alone on the closing GDS by ``make drc-extra``
       (runs/drc_extra.rst)
   * - Metal density
     - not checked, and the block holds no metal fill
     - left to the chip's fill and density checks
   * - IR drop
     - static only, with ideal supplies on the five TopMetal2 pin shapes of
       each net
     - no dynamic analysis is part of the flow
   * - Power
     - activity from a workload run without cell delays, so glitch power is
       left out
     - an estimate
   * - Typical-only figures
     - power, IR drop (from that power) and clock slew
     - estimates
   * - SRAM macros
     - black boxes in DRC and LVS
     - the kit's layouts, not checked by the project
   * - RTL comparison
     - 36 of 32,537 compare points rest on 20,000 random cycles, not proof
     - the globally placed and stitched netlist is proved equal to the RTL
       in CI (``make equiv``)
   * - Routing check
     - some ``LEF58_ENCLOSURE`` rules of the LEF skipped by the router's
       checker
     - the DRC of the GDS applies the kit's own rules

10. Figures of signoff-5
========================

The figures below come from the closing build, signoff-5 (commit 5bbaf9d,
runs/signoff_closing.rst, runs/runs.csv). The last column names the file of
that build or the record that holds each figure. The signed-off slack,
power and IR drop are given in doc/integration.rst, section 10.

=================================================  ===========================================  ===========================
Figure                                             Value                                        Source
=================================================  ===========================================  ===========================
SRAM clock advance, slow                           0.753 to 0.908 ns (target 0.80 ns)           ``cts_clock.rpt``
SRAM clock advance, fast                           0.265 to 0.385 ns                            ``cts_clock.rpt``
Register clock arrival, ``clk_core``, slow         1.970 to 2.108 ns                            ``cts_clock.rpt``
Global route, after repair                         5 tracks over the adjusted capacity          ``grt.log``
Router violations, antenna violations              0, 0                                         ``route.log``
Margin check, place                                worst 0.788, margin 0.30, net 0.488 ns       runs/rc_margins_closing.rst
Margin check, cts                                  worst 0.549, margin 0.20, net 0.349 ns       runs/rc_margins_closing.rst
Margin check, grt                                  worst 0.403, margin 0.15, net 0.253 ns       runs/rc_margins_closing.rst
RC correlation, 200 worst paths                    200 within 5%, worst 2.54%, median 0.45%     runs/rc_margins_closing.rst
Table in use                                       ``flow/layer_rc.tcl`` of run rc-fit-2        runs/rc_margins_closing.rst
=================================================  ===========================================  ===========================

The table was fitted on the layout of commit 425f7f0, which has the same
RTL and flow as the closing build, and the correlation was then measured on
the closing layout, which the table itself produced. The paths into the
participant table's lookup registers that missed on the layout of signoff-2
are not among the 200 worst paths of the closing layout. A new fit is due
whenever the extraction rules, the layer adjustments or the floorplan
change (section 6.3).

11. Timing Notes on the Closing Layout
======================================

11.1 Clock Skew on the Worst Setup Path
---------------------------------------

The worst setup paths of signoff-5 start at ``u_extractor.hash_high`` and
end at the 93 hash registers of the extractor (``type_crc``, ``topic_crc``
and ``hash_state``), which lie 100 to 390 um from it. On the path to
``type_crc[14]`` the launch clock arrives at 2.136 ns and the capture clock
at 1.740 ns in the flow's timing (``final_timing_func.rpt``), and at 2.111
and 1.751 ns at sign-off. The path therefore loses 0.40 ns to the clock
(0.36 ns at sign-off) before reconvergence credit, and still meets with
0.659 ns signed off. Run tree-1 traced both clock paths in the router's
timer, on the routed database with the flow's slow SPEF and on the
tree-stage database (``cts.odb``) with placement estimates. Neither register
is behind a clock gate.

The launch clock path of ``hash_high`` is listed below, from the root
buffer down. Places are cell centres, "Net" is the routed length of the
whole net that the cell drives, and arrivals are those of the rising edge
at the cell's output at the slow corner. "Tree stage" is the late arrival
that the tree stage estimated.

=============================  =========  ===========  =====  ========  ======  ======  ==========
Cell                           Type       Place (um)   Loads  Net (um)  Late    Early   Tree stage
=============================  =========  ===========  =====  ========  ======  ======  ==========
``clkbuf_0_clk_core``          buf_8      892, 618     4      1037      0.390   0.348   0.441
``clkbuf_2_3_0_clk_core``      buf_8      1413, 792    2      22        0.613   0.548   0.654
``clkbuf_3_6_0_clk_core``      buf_2      1427, 796    2      10        0.745   0.663   0.784
``clkbuf_4_10_0_clk_core``     buf_2      1424, 796    1      7         0.868   0.771   0.905
``clkbuf_5_13__f_clk_core``    buf_4      1430, 796    2      17        1.018   0.903   1.054
``clkbuf_leaf_7_clk_core``     buf_8      1422, 799    3      557       1.175   1.043   1.223
``clkbuf_7_31_0_clk_core``     buf_8      1157, 693    4      633       1.386   1.231   1.443
``clkbuf_8_80_0_clk_core``     buf_2      1127, 803    1      19        1.554   1.381   1.605
``clkbuf_9_76_0_clk_core``     buf_4      1122, 819    3      132       1.724   1.533   1.774
``clkbuf_10_5__f_clk_core``    buf_2      1074, 822    5      95        1.923   1.709   1.963
``clkbuf_leaf_762_clk_core``   buf_2      1048, 841    5      61        2.134   1.893   2.161
``hash_high`` clock pin        sdfrbpq_1  1039, 864                      2.136   1.895   2.162
=============================  =========  ===========  =====  ========  ======  ======  ==========

The capture clock path of ``type_crc[14]`` is listed below in the same
form. It shares only the port and the root buffer with the launch path.

=============================  =========  ===========  =====  ========  ======  ======  ==========
Cell                           Type       Place (um)   Loads  Net (um)  Late    Early   Tree stage
=============================  =========  ===========  =====  ========  ======  ======  ==========
``clkbuf_0_clk_core``          buf_8      892, 618     4      1037      0.390   0.348   0.441
``clkbuf_2_1_0_clk_core``      buf_8      679, 849     2      208       0.609   0.544   0.662
``clkbuf_3_3_0_clk_core``      buf_8      549, 894     4      918       0.798   0.711   0.873
``clkbuf_4_5_0_clk_core``      buf_8      605, 894     3      1026      1.030   0.918   1.151
``clkbuf_5_7_0_clk_core``      buf_8      545, 1272    2      730       1.298   1.158   1.441
``clkbuf_6_11_0_clk_core``     buf_8      863, 1257    7      1142      1.529   1.365   1.704
``clkbuf_7_25__f_clk_core``    buf_2      905, 1087    3      83        1.763   1.574   1.946
``clkbuf_leaf_51_clk_core``    buf_2      915, 1079    6      59        1.954   1.740   2.140
``type_crc[14]`` clock pin     sdfrbpq_2  911, 1071                      1.956   1.740   2.140
=============================  =========  ===========  =====  ========  ======  ======  ==========

The launch branch runs 520 um east of the root buffer to a stack of five
buffers within 20 um of each other, which spends 0.56 ns in one spot, one
of its stages with a single load. The stack also feeds the SRAM branch of
``u_tables.u_permits.g_way[2]`` and, at ``clkbuf_leaf_7``, the clock gates
``u_key0_gate`` and ``u_key1_gate`` of ``u_tables.u_participants``. The
branch then returns 265 um west to ``clkbuf_7_31_0`` and runs north to the
register, eleven buffers from the port in all. The capture branch runs west
and north to the upper half of the die on nets of 730 to 1,150 um and comes
back east and south to the register through eight buffers. Counting whole
nets from the port, 5.9 mm of clock net lie on the capture path and 3.2 mm
on the launch path. Of the 93 hash registers, 90 hang on the capture
branch and three on the launch branch.

The four branches of the root buffer are compared below (late arrivals at
the register clock pins, routed database, run tree-1). They are not regions
of the die. Each spans more than half of the core in both directions,
because the tree builder joins distant cells in twos to fours on a deep
tree, so registers that sit side by side can part at the root. The extractor's 972 registers hang on three of
the four branches.

===========================  ===========  =====  =======  ======================  =========
Branch buffer                Place (um)   Sinks  Buffers  Late min / mean / max   Extractor
===========================  ===========  =====  =======  ======================  =========
``clkbuf_2_0_0_clk_core``    958, 751     2015   9 - 11   1.946 / 2.036 / 2.133   204
``clkbuf_2_1_0_clk_core``    679, 849     1516   8 - 11   1.923 / 2.023 / 2.112   654
``clkbuf_2_2_0_clk_core``    873, 766     3669   9 - 11   1.879 / 2.018 / 2.103   0
``clkbuf_2_3_0_clk_core``    1413, 792    2450   10 - 12  1.991 / 2.108 / 2.182   114
===========================  ===========  =====  =======  ======================  =========

The 0.396 ns between the late launch and the early capture is made up as
listed below (router's timer, run tree-1).

=====================================================  ======
Part                                                   ns
=====================================================  ======
skew between the two branches at the tree stage, late  0.022
skew added by routing                                  0.158
early and late derates on the capture path             0.216
launch late less capture early                         0.396
reconvergence credit on the port and the root buffer   -0.041
cost to the path's slack                               0.355
=====================================================  ======

Routing added its part because the capture clock came out 0.185 ns earlier
than the tree stage estimated and the launch clock only 0.026 ns earlier.

Three causes follow from these figures:

* The two registers part at the root, so only 0.39 ns of their 2.0 ns of
  insertion delay is shared. The 5% early and late derates act on the rest,
  and reconvergence credit gives back 0.041 ns of the 0.22 ns that they
  cost.
* The tree was balanced on the placement estimate, which prices long clock
  nets slower than the extraction does. Over all 9,650 clock sinks the
  routed arrival is 0.115 ns earlier than the tree stage estimated, 0.097 ns
  for the 1,545 sinks with 3 to 4 mm of clock net on their path and
  0.173 ns for the 388 with 5 to 6 mm. The tree builder reported a skew of
  123 ps, and the routed register arrivals spread 0.286 ns without derates
  (1.773 to 2.059 ns, signoff-5). The launch branch is mostly buffers and
  the capture branch mostly wire, so routing moved them apart.
* The skew bound of 0.20 ns (section 4) holds the builder's own skew and
  not the derates. The builder's log notes that its reserve for routing took
  the whole bound, so no skew was spent on purpose, and that the registers
  lay 0.358 ns apart with derates included.

The SRAM clock advance is not the cause. The one SRAM branch on the launch
path delays the clock of ``hash_high`` by 0.021 ns (tree-1, with that
branch's pin taken off), and the three SRAM branches on the capture path
make the capture later, which helps. The tree is left as it is for 1.1. The
next block owner can try the following, and judge each by the launch less
capture arrival of this pair, the spread of the routed register arrivals and
the worst signed-off setup slack:

* Put ``hash_high`` and the 93 hash registers that it feeds below one node
  well down the tree, for example on a clock net of their own that the tree
  builder is given to build on. They lie within 390 um of it, and
  reconvergence credit then covers most of the 0.22 ns of derate.
* Balance the tree on extracted arrivals, either by fitting the estimate
  of clock nets to the routed clock nets of this layout before the tree is
  built or by balancing the routed tree again in an ECO round. Either would
  have taken back the 0.158 ns that routing added on this pair.
* Let the builder move ``hash_high`` early on purpose. Its log gives about
  0.32 ns as the bound that would leave room for that, but a wider bound
  moves the port registers off the mean arrival, to which sign-off holds
  them (tools/cts_hook.tcl).

11.2 What Placement Timing Does Not See
---------------------------------------

The placement stages time the design with ideal clocks and before the tree
stage inserts the port buffers. The margin check of signoff-5 found 94
endpoints whose placement slack lies more than the stage's 0.30 ns margin
above their signed-off slack, while the stage's worst slack net of its
margin stayed below sign-off's, as requirement 12 asks. Run margin-place-1
repeated the placement check on the placement database of signoff-5 with the
same result, and timed each of the 94 paths again on the tree-stage and
routed databases. The groups are listed below. Optimism is the placement
slack less the signed-off slack, and runs/rc_margins_closing.rst, section 5,
names every endpoint.

=========================  =========  =============  ===================================================
Group                      Endpoints  Optimism (ns)  Cause
=========================  =========  =============  ===================================================
``pt_out_data`` outputs    38         0.300 - 0.516  output port buffer, inserted by the tree stage
``stage_one`` inputs       33         0.300 - 0.372  input port buffer, and a hold buffer after global
                                                     route
``scan_out[7]``            1          0.301          output port buffer
clock-gate enables         4          0.664 - 0.972  gate clock 0.5 to 0.7 ns ahead of the launching
                                                     register
parser and extractor       17         0.300 - 0.570  derates on the insertion delay, and slack given up
                                                     to the tree stage's sizing
``u_tick_sync.stage1``     1          2.074          input delay counted from the reference register,
                                                     bound ignoring the capture clock
=========================  =========  =============  ===================================================

The ``stage_one`` inputs are the ``u_passthrough.stage_one`` registers fed
by ``pt_in_data``. The gate enables are three in ``u_parser`` and one in
``u_counters``, and the parser and extractor group holds 14 registers of
``u_parser`` and three of ``u_extractor``.

None of the 94 is an SRAM pin or a path launched by an SRAM. The SRAM clock
advance works the other way at placement. The 136 SRAM read endpoints of the
check's set read 0.65 to 0.87 ns worse at placement than at sign-off,
because placement does not give the read its 0.80 ns.

Run margin-place-2 repeated the placement check with what the tree stage
adds given to the timing session, without placing the design again. The
planned clock offsets were set by ``set_clock_latency`` on pins: -0.80 ns on
the nine SRAM clock pins, -0.60 ns on the clock pins of the 117 clock gates
(their mean advance on the registers of the 1.0 tree) and 0 on every register
clock pin. An ideal latency on a gate's clock pin also reaches the
registers behind the gate, so the register pins must be set as well. The
port buffers were inserted by ``buffer_ports`` as in the tree stage. The
results are listed below.

==============================  =========  =================  ===========
Timing session                  Endpoints  Over the margin    Worst slack
==============================  =========  =================  ===========
as run (margin-place-1)         537        94                 0.788
clock offsets                   425        92                 0.788
port buffers                    536        22                 0.788
clock offsets and port buffers  424        20                 0.788
==============================  =========  =================  ===========

With the offsets the 136 SRAM read endpoints read -0.07 to +0.15 ns against
sign-off and leave the stage's 200 worst. With both changes the 17 register
paths, two gate enables (0.306 and 0.372 ns) and the tick synchronizer
(1.948 ns) stay over the margin. The next full layout should change the
following, which alters the 1.0 layout and so was not made for 1.1:

* Insert and keep the port buffers before global placement instead of in the
  tree stage, so that placement and its repair time the pass-through ports
  as they are built.
* Give the placement stages the planned clock offsets on pins as above.
  Each stage reads its constraints afresh, so the offsets do not reach the
  tree stage. The gate advance should be taken from the previous tree and
  checked again on the new one.
* Judge single endpoints at placement by group. The register paths keep
  about 0.25 ns of derate on the insertion delay, which no ideal clock
  shows, and the slack that later sizing takes from paths that meet. With
  both changes above, a single-endpoint limit of 0.60 ns, with
  ``u_tick_sync.stage1`` left out because its bound ignores the clock
  (1.408 ns signed off), would have held every other endpoint of the 1.0
  layout (largest 0.570 ns at ``u_parser.sub_last[15]``).

Only the slow corner in func mode was compared. Hold, the fast corner and
the effect of the offsets on placement's own repair were not checked.


11.3 Changes Made for Release 2.0
---------------------------------

The layout of the 133 MHz grade takes up the changes above. Each is judged
below by the figures that sections 11.1 and 11.2 name, on the grade's
closing layout (runs/signoff_2_0.rst) unless another run is named.

* Timing method. The final timing step extracts the final DEF in openroad
  as sign-off does and times one mode and corner a session, with the SPEF
  read before the constraints. The cell Liberty stays the kit's, and the
  timer comparison, the stage margins and the grade's own check on the
  kit's Liberty (``make kit-timing``) swap in sign-off's. On release 1.0 the
  step now reads +0.312 ns on the kit's Liberty and +0.658 ns on sign-off's,
  against +0.659 ns signed off, where the old step read +0.242 ns.
* Port buffers and clock offsets at placement. The port buffers are
  inserted and kept before global placement (scan inputs after stitching),
  and every placement stage sets -0.80 ns on the SRAM clock pins, -0.60 ns
  on the clock-gate pins and 0 on the register pins. On the grade's tree the
  gates lead their registers by 0.570 ns on average at the slow corner, so
  the planned 0.60 ns stands.
* Clock tree. The launch and capture registers of the worst family, the
  name hash of the extractor (``hash_*``, ``type_crc``, ``topic_crc`` and the
  delayed word, 186 registers), hang below one buffer of their own, placed
  at their centre before the tree is built, and the builder may not copy
  that buffer (``-no_gate_clones``). The ten worst pairs all run from
  ``hash_high`` to hash registers and keep 0.192 ns of reconvergence
  credit; their launch less capture arrival is 0.224 to 0.248 ns late less
  early, and the cost to slack after the credit is 0.032 to 0.056 ns,
  against 0.355 ns in 1.0. The routed register arrivals of ``clk_core``
  spread 0.361 ns (1.993 to 2.354 ns, late, slow), and the mean, which is
  the insertion delay, is 2.113 ns (``clock_report.rpt``).
* Balance on extracted arrivals was tried by fitting the estimate and not
  made. Run exp-clk-1 halved the clock wire resistance of the estimate and
  got the same tree and layout, byte for byte, because the tree builder
  balances on a model of its own and not on the timer's estimate. The
  routed register arrivals of base11 came 0.093 ns earlier than the tree
  stage estimated, with a standard deviation of 0.033 ns and a range of
  -0.175 to +0.013 ns, which widened the spread from 0.117 to 0.214 ns. A
  second balancing round on the routed tree, as an ECO, was not built; the
  group keeps the worst family out of that error.
* Spare cells, section 13.
* The outline, the pins and the pin order are those of release 1.0. The
  pins stage places every signal pin from a table of 1.0's final DEF
  (``flow/pins_release.tcl``, written by ``flow/pin_list.py``), because the
  pin placer follows the netlist, and the first whole run of the grade
  failed the frozen check on 292 pin shapes. Sign-off's frozen check holds
  ports, pins, pin order and outline against 1.0's final DEF.
* The timing ECO stage (``flow/eco.tcl``) did not run on the grade's
  layout, because no violation remained after routing. It now repairs setup
  at the slow corner and hold at the fast corner in sessions of their own,
  with the parasitics read before the constraints and an extraction
  between, and ran once on a violation in a trial at 7.2 ns: one round took
  setup from -0.042 to -0.014 ns and did not close it
  (runs/eco_stage_trial.rst). The stage was changed after that trial, as
  section 7 describes, and then closed it in one round (eco-trial-3).

12. Functional ECO
==================

12.1 Steps
----------

Release 1.1 is made as a functional ECO on the routed database of release
1.0 (``flow/eco.mk``). The released RTL and scripts stay as they are, so
``make signoff-1.0`` still rebuilds release 1.0, and every change to RTL,
model, testbench and specification is one patch in ``eco/`` that make
applies to a copy in ``build/ddsfw_eco/src``. The steps are listed below.
Each layout step saves a database and a DEF under ``build/ddsfw_eco/layout``
with a content stamp, as the layout stages do.

=================  ==========================================================
Step               Work
=================  ==========================================================
copy and patch     ``build/ddsfw_eco/src``, design.json pointed into the copy
synthesis          the changed RTL with the released synthesis script
changed inputs     equivalence sweep of the released and changed netlists
cones              ``flow/eco_cone.py``: gates to add, nets of the layout to reuse
``eco_netlist``    gates added, register inputs moved, dead gates taken out
``eco_place``      new cells at the mean of their pins, legalized alone
``eco_route``      wires of the touched nets taken off, incremental route
``eco_repair1/2``  setup on extracted parasitics, start cells untouchable
``eco_hold``       hold at the fast corner with the scan enable free, on a miss
``final_eco``      fill put back where nothing new stands
=================  ==========================================================

The changed register inputs come from a proof, not from the netlists'
text: synthesis of the changed RTL restructured 5,458 of the 10,048
register inputs, and 13 of them change function. A new register is named
by the sweep through a placeholder in the released netlist (tools/README.rst,
section 6). ``eco_cone.py`` gives every net of both netlists a signature,
the cell's function with its output inversion split off and the signatures
of its inputs, with buffers passed through, inverter pairs cancelled, AND
and OR forms folded by De Morgan and symmetric inputs sorted. It copies the
changed inputs' cones from the changed netlist up to the first net whose
signature the layout netlist itself carries, and adds an inverter where the
layout carries only the complement. A new register becomes the scan flop of
its kind, takes the clock leaf and scan enable of a register of its cone in
a chain that is not the longest, and follows that register in its chain.
The chain listing is written again.

12.2 What the Runs Showed
-------------------------

The points below were learned on the trial runs recorded in
runs/eco_release_1_1.rst.

* A net must be taken by the signature that the layout gives it. The first
  script matched a layout net by the name of its driver in the released
  synthesized netlist, and the layout's own repairs had rebuilt some of
  those cones under the same gate names, so five register inputs changed
  function. make eco-equiv now sweeps the ECO's netlist against the changed
  netlist before the proof against the RTL.
* The copied cones come from synthesis unrepaired, and the first repair of
  default effort stopped 0.25 ns short because further steps cost more area
  than they gained. ``set_opt_config -effort high -area_per_period 20``
  lets the repair rebuild the new logic, and one round then meets setup.
* The repair shifts standing cells to make room even with cell moves off.
  Every start cell is held with ``set_dont_touch``, and any that still moved
  is put back before legalization, so that the frozen placement holds.
* A new register whose input reads the parser's view decode was 38 gates
  deep and missed setup by 1.9 ns, which no repair of copied logic closed.
  The RTL change was written again so that every new register input reads
  registers through a few gates.
* The hold repair pads paths beyond its margin, and holding the start cells
  does not keep it off their nets: in eco-6 it added 58 delay cells, 1.0
  paths that met sign-off among them. It now runs only when a path misses
  0.02 ns, and on release 1.1 it does not run.
* A make call in the ECO's build must be given every setting that the
  layout files export, or it inherits 1.0's (the hand-off folder, once), and
  it must not take the final database with ``make -o``, which stops every
  file made from it, the GDS among them, from being made again.


13. Spare Cells
===============

The layout carries 40 clusters of spare cells for a later metal-only ECO.
The spares stage (``flow/spares.tcl``) adds them after ``scan_stitch`` and
before ``repair``, so that no scan chain holds them and the legalizer of the
repair stage places them with the rest of the logic. Every spare cell is
named ``spare_<row>_<column>_<kind>``, with row 0 to the south, and its tie
nets ``spare_<row>_<column>_low_<n>``. The checks know the spares by the
prefix ``spare_`` alone, so no other cell may take it.

13.1 Cluster
------------

Each cluster holds the 14 cells listed below, 159.7 um2 in all.

==================  ===============  =====  ========
Kind                Master           Count  Tie
==================  ===============  =====  ========
inv_0, inv_1        sg13g2_inv_2     2      tie_0
nand2_0, nand2_1    sg13g2_nand2_1   2      tie_0
nor2_0              sg13g2_nor2_1    1      tie_0
nor2_1              sg13g2_nor2_1    1      tie_1
a21oi               sg13g2_a21oi_1   1      tie_1
o21ai               sg13g2_o21ai_1   1      tie_1
mux2                sg13g2_mux2_1    1      tie_2
buf                 sg13g2_buf_2     1      tie_2
flop                sg13g2_dfrbpq_1  1      tie_2
tie_0 to tie_2      sg13g2_tielo     3
==================  ===============  =====  ========

Every input is tied low and every output is open. A tie drives at most 8
inputs, the fanout limit of the kit's Liberty, so the 23 inputs of a cluster
take three ties. In a first trial with one tie for all 23, repair reported
every tie as holding too many pins and left it so. The flop's data, clock and
reset inputs are tied low as well, so it takes no clock and holds 0.

The gates and ties are ``dont_touch``, so that repair neither sizes nor
removes them. The flop is left free, because the tree builder stops on a
``dont_touch`` flop. In run spares-1 (section 13.3) all 560 spare cells
reached the final database with their masters and connections unchanged,
through the tree, routing and fill stages.

A flop with its clock tied low is counted in two ways. Sign-off takes the
clock pin as constant, and the early run of spares-1 passed with 0 register
clock pins without a clock. The router's ``check_setup -no_clock``, which
``check_constraints`` in ``flow/layout_setup.tcl`` runs, lists the 40 clock
pins as unclocked. That check runs only in ``global_place`` and
``scan_stitch``, before the spares exist, and must pass over spare clock
pins if a later stage is to run it.

13.2 Grid and Places
--------------------

The core, 10.08 to 2043.84 um by 11.34 to 1568.70 um, is divided into 7
columns and 6 rows of tiles of 290.5 by 259.6 um, and each tile takes one
cluster. The cluster is packed in rows 24 um wide and goes to the centre of
its tile. Where a macro, a halo, a channel mouth or a pass-through region
comes within 10 um of that place, the cluster goes to the nearest free place
inside the tile instead. Tiles 2_1 and 2_2 lie under the participant SRAMs
of the west column and have no free place, which leaves 40 clusters.

The places after detailed placement in run spares-1 are listed below. The
clusters of columns 0 to 6 are centred at x = 152, 444, 735, 1024, 1315,
1607 and 1897 um, except cluster 2_0, which stands in the west side strip at
x = 30 um. The lower channel runs from 811 to 923 um in the west column and
from 739 to 851 um in the east column, and the upper channel of both columns
from 1261 to 1373 um.

====  ============  ==========  ====================================================
Row   y (um)        Columns     Place
====  ============  ==========  ====================================================
0     132 to 151    0 to 6      logic band
1     389 to 412    0 to 6      logic band
2     654 to 764    0, 3 to 6   west side strip, spine, east lower channel
3     828 to 930    0 to 6      west lower channel, spine, east lower channel
4     1172 to 1285  0 to 6      upper channels, spine
5     1350 to 1448  0 to 6      upper channels, spine
====  ============  ==========  ====================================================

Every free point of the core lies within 259 um of a cluster centre, and
nearest clusters stand 79 to 291 um apart. Legalization moved a spare cell
by 2.5 um on average and 14.6 um at most, and no cluster cell lies more than
22 um from its cluster's centre.

13.3 Effect on the Layout
-------------------------

The runs of this section used an intermediate form of the name-hash RTL
that the grade did not adopt (runs/speed_grade_trials.rst, section 3), and
the pins of the pin placer. Their slack figures therefore do not compare
with the grade's closing layout, which carries the same 40 clusters.

Run spares-1 is ``make layout`` and ``make layout-final`` with the spares
stage (``BUILD=build/h_spares``, four threads). Run spares-0 is the same
sources and settings with the stage left out, so that repair reads
``scan_stitch`` directly. Their figures are listed below.

============================================  ==========  ============
Figure                                        spares-0    spares-1
============================================  ==========  ============
cells after detailed placement                52,618      53,111
spare cells                                   0           560
cell area after detailed placement (um2)      1,062,465   1,068,134
share of the free core (1,871,778 um2)        56.76 %     57.07 %
placed worst setup slack, slow (ns)           +0.453      +0.380
worst setup slack after the tree, slow (ns)   +0.203      +0.084
final func setup, slow (ns)                   +0.032      -0.071
final func setup endpoints failing            0           20
final func hold, fast (ns)                    +0.026      +0.028
============================================  ==========  ============

The spares take 6,387 um2, 1.05 % of the placed cells and 0.34 % of the free
core. The floorplan check's utilization is taken at the floorplan stage and
reads 52.34 % in both runs. The spares stage took 1 s. The placed worst
slack lies on the same endpoint in both runs
(``u_extractor.topic_crc[26]``), on a path without a spare cell, and both
stay above the placement margin of 0.30 ns.

The 20 failing endpoints of spares-1 all start at ``u_extractor.hash_high``
and end on the CRC registers of ``u_extractor``, the family that is also
worst in spares-0 (+0.032 ns on ``hash_state[4]``). Its cells lie in the
spine, and the flop of cluster 3_3 stands within 33 um of one of them. Three
variants, each changing only the stage's settings in a build of its own,
were run to the final timing to tell a cost of the spares from the
variation of the repairs. The results are listed below.

=========================================  ========  =====  ===========  ===========
Run                                        Clusters  Cells  Placed (ns)  Final (ns)
=========================================  ========  =====  ===========  ===========
spares-0, no spares                        0         0      +0.453       +0.032
spares-1, 7 x 6 tiles                      40        560    +0.380       -0.071
spares-2, 8 x 6 tiles                      46        644    +0.340       +0.027
spares-3, 7 x 6 tiles without column 3     34        476    +0.392       +0.020
spares-4, 7 x 6 tiles, rows 26 um wide     39        546    +0.438       +0.055
=========================================  ========  =====  ===========  ===========

Among the four layouts with spares the family's final slack ranged from
-0.071 to +0.055 ns, and the layouts with the most and the fewest spare
cells both passed. The miss of spares-1 is therefore taken as the variation
of the repairs on a family that met by only 0.02 to 0.06 ns in every run
that passed, not as a cost of the spares. That family needs a margin of its own before a cost of
a few tens of picoseconds can be judged on it. In spares-4 the wider cluster
no longer fits in the west side strip, so tile 2_0 has none.

13.4 Checks
-----------

``make check-floorplan`` reports the spares in three items of their own, and
the scan chain item no longer counts a cell named as a spare. A flop is a
cell with a ``CLK`` and a ``D`` pin, and a scan flop one that also has
``SCD``. The limits are listed below.

=============  ==============================================================
Item           Passes when
=============  ==============================================================
spare cells    0.5 to 2 % of the cells, fill left out, are spares, every
               cluster holds the same mix, and every spare that is not listed
               as used has each input on a tie of its own cluster and its
               output open
spare use      each spare that a metal-only change lists as used is of the
               listed master in its place, drives a load and has an input
               off the tie (item added for release 2.1)
spare spread   every point of the core outside the macro halos, sampled every
               20 um, lies within 300 um of a cluster centre, no two cluster
               centres stand closer than 50 um, and no cell lies more than
               40 um from its cluster's centre
spare flops    no spare is a scan flop, no spare lies on a chain (traced from
               each ``scan_in`` through buffers and inverters), and every flop
               without ``SCD`` is a spare
=============  ==============================================================

On run spares-1 the three items read as follows.

.. code-block:: text

   PASS  spare cells            560 in 40 clusters of {1 a21oi_1, 1 buf_2, 1 dfrbpq_1, 2 inv_2, 1 mux2_1, 2 nand2_1, 2 nor2_1, 1 o21ai_1, 3 tielo}, 6387 um2, 1.05 % of 53111 cells, inputs tied, outputs open
   PASS  spare spread           free core within 259 um of a cluster (limit 300), nearest clusters 79 to 291 um apart (at least 50), cells within 22 um of their cluster (limit 40)
   PASS  spare flops            40 plain spare flops, no spare in a chain, every other flop a scan flop

``make check-floorplan-bad`` runs a second bad case,
``tests/cases/spares_bad.def``, which ``tests/cases/spares_bad.py`` cuts
from the placed DEF of spares-1. It keeps the macros, blockages, spare cells
and chain 0, turns ``spare_2_3_flop`` into a scan flop stitched between
``scan_in[0]`` and ``scan_out[0]``, and adds the plain flop
``u_counters.stray_q``. The target demands that the spare flops item fail on
both points. The first bad case now also fails the spare cells and spare
spread items, having no spares, and still fails on its own two points.

13.5 Using a Spare
------------------

A spare serves an ECO that must leave the base layers as they are. A change
that may place new cells takes the steps of section 12 instead. The rules
are these:

* Take the cells from the nearest cluster. Every cluster holds the whole
  mix, and the cell names give the tile.
* Take a used input off its tie net and connect it to the logic, and connect
  the output. A tie stays in place, with its remaining loads or none.
* A spare flop is held in reset. Connect its reset to the reset net of its
  domain, its clock to a leaf net of the tree with a free load slot (at most
  8 loads), and its data, before it is used.
* Keep the names of used cells, list them in the ECO's list of used spares
  (``eco_spares.txt``: gate, spare, master, row, column and centre) and in
  the run record. The floorplan check and the hand-off read-back take that
  list (``CHECK_SPARES_USED``, ``HANDOFF_SPARES_USED``), require each
  listed spare to be wired and every other one to stay free, and fail on a
  used spare that is not listed (``make check-floorplan-eco-bad``,
  ``make handoff-check-eco-bad``).
* Never name another cell ``spare_*``, and never swap a spare flop for a scan
  flop or stitch it into a chain.

The equivalence check proved both the stitched netlist (``scan_stitch.v``,
as CI runs it) and the placed netlist with the spares (``detail_place.v``)
equal to the RTL, and the scan shift simulation (``make scan-sim``) passed
on the placed netlist. The whole sign-off has since judged layouts with
spares, free in release 2.0 (signoff-7) and one used in release 2.1
(signoff-9, section 14).


14. Metal-Only ECO
==================

14.1 Steps
----------

Release 2.1 is made on the final database of release 2.0 in its metal and
via layers alone (``flow/eco21.mk``, ``make eco21``). Release 2.0 was built at
the root as it is and keeps its final DEF and GDS. Since release 3.0 both are
built in a worktree of commit 8664fec, whose files this section names. The 2.1 RTL, model and
testbench are one patch, ``eco/release_2_1.patch``, applied to a copy in
``build/ddsfw_133_eco/src``, and the gate-level change is written by hand in
``eco/release_2_1_gates.tcl`` in the names of the 2.0 final database. Each
layout step saves a database and a DEF under ``build/ddsfw_133_eco/layout``
with a content stamp. The steps are listed below.

=====================  ========================================================
Step                   Work
=====================  ========================================================
copy and patch         ``build/ddsfw_133_eco/src``, design.json pointed into it
reference netlist      the 2.1 RTL with the released synthesis script; its
                       registers must be exactly those of 2.0
                       (``make eco21-registers``)
``eco_patch``          nearest free spare of each kind, used inputs off the
                       tie, output net made, pins moved; every cell and its
                       place compared before and after
tap report             ``flow/eco_taps.tcl`` on the 2.0 DEF and parasitics,
                       once with sign-off's and once with the kit's cell
                       Liberty; the route waits for both
``eco_route``          wires of the touched nets taken off, incremental global
                       route, detailed route, antenna check; nets with a
                       branch over 100 um kept to Metal4 and Metal5
``final``              copy of the routed step, vias written as shapes
views and proof        extraction, timing, GDS and hand-off views as for 2.0;
                       the patched netlist proved equal to the 2.1 RTL
=====================  ========================================================

The gate-level change is found by reading the cones of the register inputs
that the RTL change moves, in the 2.0 final netlist, and is proved by the
equivalence checker afterwards. A tool that computes a functional patch is
not used. The nearest spare is the one closest, in Manhattan distance, to
the mean of the drivers of the nets that it taps and of the pins that it
will drive.

The cost of a branch is the driver's resistance from its Liberty times the
capacitance that the branch adds: the input pin and the wire, taken as the
Manhattan length from the nearest pin of the net times 1.25 for detours, at
the most capacitive signal layer of the RC fit. A tap passes when it is a
register output or its worst setup slack exceeds that cost. The new paths
through the spare are not costed there. They are judged by the timing of the
routed layout as sign-off times it and by ``make kit-timing``.

14.2 Which ECO Stage Serves Which Change
----------------------------------------

The project has three ECO stages, and each serves one kind of change. The
timing ECO of section 7 sizes, adds and moves cells, and so can never serve
a metal-only change. The functional ECO of section 12 places new cells. The
metal-only ECO of this section changes wires and vias alone.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Stage
     - Change
     - What it may touch
   * - ``flow/eco.tcl`` (section 7)
     - timing repair on a new layout
     - sizes, buffers and hold cells, moved or added; wires of their nets
   * - ``flow/eco.mk`` at the commit of release 1.1 (section 12)
     - functional change before the base layers are made
     - new cells placed beside the old, dead gates taken out, fill moved
   * - ``flow/eco21.mk`` (this section)
     - functional change after the base layers are made
     - wires and vias alone; spare cells and the pins of standing cells
       change their nets, no cell is added, removed, moved or resized

A metal-only change that misses timing has three remedies, each of which
keeps the base layers: another tap or spare, a spare buffer as a repeater,
and other routing layers. An antenna fault is mended by a change of layer,
because a diode is a new cell.

14.3 What the Runs Showed
-------------------------

The points below were learned on the runs recorded in
runs/eco_release_2_1.rst.

* The two register inputs could each be mended by moving one pin, with no
  spare at all, but the counter's pin move would have changed the function
  of a net with three other loads. The spare NOR2 keeps the change inside
  the counter's own cone, and the frame-end length term, its one logic tap
  with little margin, still keeps 0.69 ns above its branch cost on the kit's
  Liberty.
* Spare cells carry ``dont_touch``, which also forbids a change of their
  connections. The step lifts it for the edit of the chosen spare and sets
  it again, so that no later repair takes the spare.
* Only the 7 touched nets lose their wires, but the detailed router moves
  short segments of neighbouring nets near the new connections: 7 in
  eco21-1, so 14 nets differ from 2.0. The bound of the goal is three times
  the touched nets.
* The layer range of the long nets is a per-net command of the router's
  own, held in a hook file in tools/. The routed step reports each touched
  net's wire by layer, so the range can be read back whatever tool routes.
* A global route made afresh on a routed and filled placement is not the
  estimate that the layout was routed from, and reads 2 of the 200 worst
  paths beyond 5% on 2.0 and 2.1 alike. Requirement 11 on a metal-only
  change is read on the global route stage of the base layout.

15. Compact Derivative
======================

15.1 Stages
-----------

Release 3.0 runs the stages of release 2.0 with the changes listed below.

=====================  ========================================================
Stage                  Change
=====================  ========================================================
``floorplan``          the die is the slot, 1,955 x 1,504 um; the level's own
                       starting utilization of 62 %
``macros``             columns 10.08 um from the core edges
                       (``column_strip``); channel mouths blocked at their
                       spine end alone
``pins``               the pins of the release table moved with the spine,
                       west and east pins at their height; the stage fails
                       when a pin leaves its stretch
``regions``            new, after the grid: the pass-through stages a third
                       and two thirds down the spine's height, in boxes
                       160 um wide at half density
``global_place``       target density 0.64; the stage boxes come from
                       ``regions``
``clock_balance``      new, between ``route`` and ``final``: the routed tree
                       balanced on sign-off's extraction
``final``              fills the database of ``clock_balance``
                       (``FINISH_SOURCE``)
=====================  ========================================================

Every other setting, the setup margins of section 6 and the per-layer RC of
``flow/layer_rc.tcl`` are those of release 2.0. The hold repair is that of
section 15.5. The RC fit was not made again. A fit to a 3.0 layout (trial
hold-10) moved the capacitance of no layer by more than 7 %, and on the
released 3.0 layout the 200 worst paths lie within 5 % of extraction
(runs/signoff_3_0.rst, section 3).

15.2 Floorplan Trials
---------------------

The placement of 2.1 held 58 % of its cell area in the band. In the smaller
outline only the spine carries routes from the band north and south, over
1,266 tracks. Fences that held the table units in the channels, their
foot and the spine's sides (with or without the counters and the
extractor), or one region over all the space above the band, each pushed
the units that they left out into the band, and the global route failed
with 1,612 to 2,256 nets to cross. With no fence the band starts at 62.4 %
and 882 nets cross (runs/compact_floorplan.rst). ``make region-report``
gives the area by unit and region and the crossing nets of the global and
detailed placement.

15.3 Clock Balance
------------------

The stage reads ``route.odb``, extracts it in openroad as
``flow/extract.tcl`` does, times both modes at both corners, and measures
the late register arrivals of ``clk_core`` at the slow corner as
``flow/clock_report.tcl`` does, with SRAM and clock-gate pins left out. It
then plans, for a window as wide as the bound less a small aim, which
subtrees to make later (a ``sg13g2_buf_2`` before the subtree's top buffer,
or that buffer resized down) or earlier (resized up, or joined to the net
above its driver), checks each move against the paths near the worst
slack with both of their ends moved, places only the new and resized
cells, routes only the changed nets and measures again. It fails when the
spread stays over ``CLOCK_SPREAD_LIMIT`` (0.20 ns), when setup at the slow
corner or hold at either corner ends worse, when the mean rises by more
than ``CLOCK_BALANCE_MEAN_RISE`` (0.060 ns), or when an SRAM clock moves
away from its lead by more than 0.015 ns. Held to a rise of 3 ps it failed
on both the 2.0 and the 3.0 layout. On 3.0 one round took about 130 s.

The strict rules stopped three trials of the hold repair (runs/runs.csv):
hold-1 on 2 ps of setup, hold-5 on 1 ps of slow hold, and hold-8 on an SRAM
clock that a shared buffer's resize moved by just over 0.010 ns, the
tolerance then, with setup and hold unchanged.

15.4 Fill of a Copy
-------------------

``make metal-fill`` copies the final database and DEF into
``build/ddsfw_compact/metal_fill`` and fills the copy with
``density_fill`` by the rules of ``flow/fill_metal.json``, with keep-outs
made by query: the SRAMs' obstructions, 1 um around every pin shape and
every clock net, and 1 um from the die edge. It writes the DEF with its
fill as grounded wires for extraction (``final_fill_wires.def``) and adds
the fill to the copy's GDS in a cell of its own, since the GDS merge stops
at the cell that the DEF reader makes for fill. The signed-off layout is not
touched.


15.5 Repair Over Synthesis
--------------------------

The tree stage mends only the ends that miss hold, since the global-route
stage times them again on routed estimates and pads to its margin. That
margin is 0.05 ns. From the global-route estimate to sign-off the SRAM data
inputs within 0.05 ns of the margin lost up to 0.045 ns of hold slack, and
register inputs up to 0.018 ns, and the margin covers the larger. Both
stages pad only the ends under the margin, and only to it, which is an
option of the router's own that tools/repair_hook.tcl adds. At 0.10 ns and
with the default padding the two stages had placed 1,906 hold cells, and
they now place 882.

Setup repair keeps the router's default, which sizes every cell of the
stage's paths together, met or not. Repair of the failing paths alone was
tried at the tree stage, where it changed no cell and left a clock-gate
enable at -0.773 ns on placement estimates, and at the global-route stage.
At either stage it left long nets on weak drivers, whose global-route
estimate reads up to twice their extracted capacitance, and requirement 11
then failed at 7.9 % to 10.6 % (runs/signoff_3_0.rst, section 4). At the placement stage the failing paths
miss by 4 ns, and repair of those paths alone took the target as out of
reach.
16. Low-Power Derivative
========================

16.1 Power Estimate
-------------------

The flow judges a change of the RTL for power before any layout. ``make
power-activity`` runs the workload on the RTL with a module bound into the
top that writes each register's and SRAM pin's toggles and time at 1, and
``flow/power_activity.py`` maps them onto the netlist of a stage by the
registers' names. ``flow/power_estimate.tcl`` then times the synthesis
netlist or the placed database at the typical corner and reports the power
by group and by unit. There is no tree before the tree stage, so the clock
network is the gates and the registers' clock pins scaled by factors taken
from 3.0's routed tree. The router's timer prices a register's clock pin at
about half of sign-off's, so the estimate reads 3.0 at 44.65 mW at
synthesis and 48.15 mW placed against 59.28 mW; it ranks changes and
gives no sign-off figure. It stops when a name of the activity is missing
from the netlist or under 99 % of the register outputs are annotated.

16.2 Clock Balance After a Hold Miss
------------------------------------

The balance stage fails where it makes setup or hold worse. It used to fail
also whenever hold ended below zero, and the first 3.1 layouts stopped
there on misses of 1 to 19 ps that routing had left before the stage. The
stage now fails only where it makes hold worse, and a miss that routing
left goes to the timing ECO stage after extraction. On the released layout
the balanced tree itself took hold from -0.004 to +0.084 ns at the slow
corner and from -0.019 to +0.019 ns at the fast one.

A tree built with fanouts of 8 throughout, where 3.0's had many of 2 to 5,
came 0.46 ns later and spread 0.35 ns when routed, beyond what the stage's
moves can bring into a 0.17 ns window. That tree came with 32 counter event
registers in the counter bank, whose layout overflowed the east strip by
1,459 tracks at placement. Without them the tree came 0.13 to 0.25 ns
later than 3.0's and its routed arrivals spread 0.25 to 0.31 ns, which the
stage balanced to 0.16 to 0.18 ns. A bound on the tree's slew gave a tree
like 3.0's at placement but did not keep the routed spread in bounds, and
was not kept (runs/power_3_1.rst, section 3).

16.3 Estimate on the Stage's Own Routes
---------------------------------------

``make rc-correlate`` and ``make margin-check`` estimate the global-route
stage on the routes that it saved in ``grt.odb``, which the detailed router
follows. They routed the database again before, and the new route sent
other long nets round the SRAM columns through the full spine and east
strip: on 3.0, 16 of the 20 long nets whose estimate was off by more than
1.6 times had a global length 1.4 times off their routed length. With that
mended, the global-route stage repairs the failing setup paths alone
(``-few_cells`` in tools/repair_hook.tcl), since the sizing of met paths
was kept only for requirement 11: on 3.1 it resizes 30 cells instead of
2,666, and requirement 11 holds at 4.35 %. What remains of the error is the
detailed router's own choice of Metal4 and Metal5 for critical nets, where
the global route leaves a third of their length on Metal2 and Metal3, about
10 % of their capacitance.

17. Large-Table Derivative
==========================

17.1 Drive of Long Nets
-----------------------

The placement repair gives every net of more than 150 um a drive-2 gate
where synthesis left a drive-1 gate of a function that the kit has in
drive 2 (``flow/repair.tcl``); flip-flops and functions without a drive-2
cell keep theirs. The global route puts some nets of 150 to 250 um on
Metal4 and Metal5 that the detailed router lays on Metal2 and Metal3 at the
same length, with 25 to 70 % more capacitance, and a drive-1 gate passes
that error almost whole into its delay. On the first layout of the RTL
mends of 4.0 one path of the 200, through three such nets behind
``nor4_1``, ``nand2_1`` and ``nor2_1``, read 6.7 % fast at global route. A
higher Metal5 adjustment on a copy of the global route (0.30 and 0.50
against 0.10) left it at 6.3 and 6.2 %, so the layer choice is not a
capacity effect, and the table was not fitted again (section 6.3): its
median error over the 200 paths was 1.8 %. With 425 gates raised, all 200
paths lie within 2.32 % (runs/rtl_mends_large.rst).

17.2 What the Balance Stage May Spend
-------------------------------------

The balance stage holds func setup at the slow corner strictly while it is
within 0.25 ns of zero (section 16.2). Elsewhere the worst setup path is a
port budget, and its launch register moves with its own branch, anywhere
in the balancing window, so such a mode and corner may lose the mean rise
(0.060 ns) and the window's width (0.20 ns). Hold may lose up to the
planner's guard of 3 ps where it stays at or above zero, because the fast
corner's share of a shift is an estimate. Before, a loss of 64 ps of shift
setup (23.6 ns) and one of 1 ps of fast hold (0.025 ns) each refused a
round that took the spread from 0.30 to 0.17 ns.

17.3 Clear Arcs and the SRAM Inputs
-----------------------------------

The timer leaves the arcs from a register's clear or preset pin to its
output out of every path, so the flow and sign-off time the clocked
reset's recovery and removal at the clear pins but not what the cleared
registers drive after it. The flow therefore assumes that no register
with a clear pin on the reset lies behind an SRAM input: those registers
take the reset on the clock edge (plan.rst, section 7.2). ``make
reset-timing`` holds the final layout to it with the arcs enabled, at the
slow and fast corners, and ``make reset-timing-synth`` holds each size's
synthesized netlist to it. A register with a clear pin added behind an SRAM
input fails both. On the layout of the released RTL the slow corner read
-2.264 ns at 405 SRAM inputs, after a reset tree of 17 buffers
(runs/reset_timing_large.rst).
