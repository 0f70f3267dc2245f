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
  with a margin of 0.10 ns at the slow and fast corners.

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
  a whole sign-off must run first.

Each margin covers the stage's worst-slack excess over sign-off, with a
further 0.05 ns for the change from run to run, rounded up to a multiple of
0.05 ns. At the tree and global route it also covers the largest excess on
a single endpoint of the stage's 200 worst. At placement it does not: with
ideal clocks, the tick synchronizer's input and the clock-gate enables read
up to 2.07 ns over their signed-off slack, because their slack follows the
clock tree (runs/rc_margins_closing.rst).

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
does not start it. The stage removes the fill cells and repairs setup with no
margin and hold with a margin of 0.05 ns, the delay cells allowed. It keeps
every standing cell in place, so that only new and resized cells move,
routes the changed nets again up to Metal5, places the fill cells again and
fails on any router or antenna violation. The vias are then written as
shapes, and extraction and both timing runs follow.

The stage is part of ``make finish`` (target ``make layout-eco``), which runs
it after the final timing when either summary lacks ``violations 0``, and
then makes extraction, timing, the GDS and the routed picture again before
the hand-off views are written. On a routed database it can be run by hand
with ``make layout-eco-run`` followed by ``make layout-final``. The stage
has not run on any layout so far, because none had a violation in the
flow's own timing.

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
