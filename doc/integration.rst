==================================================
ddsfw: DDS Discovery Pinhole Filter, Integration
==================================================

1. Block
========

The pinhole filter is delivered as one hard block, ``ddsfw_top``, of one flat
level in IHP SG13G2. It holds about 43,000 standard cells and nine
single-port SRAMs, runs the filter on ``clk_core`` at 133 MHz (releases 2.0
to 3.0; 120 MHz in releases 1.0 and 1.1) and carries the 144-bit frame bus
through two stages on ``clk_pt`` at 125 MHz. Release 3.0 has a smaller
outline of its own, and section 17 gives what changes for the chip. The
other sections describe the outline of releases 1.0 to 2.1, which was
frozen with the RTL (plan.rst, section 13). The main properties of the
block in that outline are listed below.

================  ==========================================================
Property          Value
================  ==========================================================
Top module        ``ddsfw_top``
Kit               IHP SG13G2 as installed, cells and SRAMs of the kit
Outline           2053.92 x 1580.04 um (3,245,276 um2, aspect 1.300)
Signal pins       452, at the die edge on Metal2, Metal3 and Metal4
Supply pins       ``VDD`` and ``VSS``, five TopMetal2 stripes each
Signal layers     Metal1 to Metal5
Supply            1.20 V nominal, 1.08 V and 1.32 V at the timing corners
Clocks            ``clk_core`` 133 MHz (120 MHz in 1.x) and ``clk_pt`` 125 MHz
================  ==========================================================

2. Outline and Floorplan
========================

2.1 Outline
-----------

The die was sized for a utilization of 52%, defined as the standard-cell
area at the floorplan, with every flop counted as its scan twin, over the
core area outside the macros and their halos. The core keeps at least 10 um
to the die edge, rounded up to whole sites (0.48 um) and rows (3.78 um). The
outline was fixed at the RTL freeze from the netlist of that time (973,273
um2 of cells, 52.00%), and the floorplan takes it as given. The figures for
the netlist of the closing run, signoff-5 (commit 5bbaf9d), are listed
below. The fragment rule added after the freeze moved the utilization and
not the die.

===============================  ===========================================
Figure                           Value
===============================  ===========================================
Die                              2053.92 x 1580.04 um
Core                             2033.76 x 1557.36 um at (10.08, 11.34)
Core margin, west and east       10.08 um (21 sites)
Core margin, south and north     11.34 um (3 rows)
Rows                             412 rows of 4,237 sites
Core area                        3,167,296 um2
Macros with their halos          1,295,519 um2
Standard cells at the floorplan  958,780 um2
Utilization                      958,780 / (3,167,296 - 1,295,519) = 51.22%
===============================  ===========================================

2.2 Macros
----------

The nine SRAMs stand in two columns against the north core edge, with their
long sides east-west. Facing pairs are 120 um apart across a logic channel,
and back-to-back macros are 20 um apart. The halos are 10 um at the back and
sides of a macro and 4 um at its pin edge. The placement of each macro is
listed below, with the lower-left corner of its outline. The instances are
``u_tables.u_endpoints.g_macro[k]``, ``u_tables.u_participants.g_macro[k]``
and ``u_tables.u_permits.g_way[k]``, each followed by ``.u_sram.u_macro``.

=============  ======  ===================  ===========  =====
Table          Macro   Lower left (um)      Orientation  Pins
=============  ======  ===================  ===========  =====
endpoint 0     512x64    67.20, 1377.36     R0           south
endpoint 1     512x64    67.20, 1066.02     MX           north
participant 0  256x64    67.20,  927.24     R0           south
participant 1  256x64    67.20,  688.46     MX           north
participant 2  256x64    67.20,  549.68     R0           south
permit 0       512x64  1202.24, 1377.36     R0           south
permit 1       512x64  1202.24, 1066.02     MX           north
permit 2       512x64  1202.24,  854.68     R0           south
permit 3       512x64  1202.24,  543.34     MX           north
=============  ======  ===================  ===========  =====

The 512x64 macro (``RM_IHPSG13_1P_512x64_c2_bm_bist``) measures
784.48 x 191.34 um and the 256x64 macro
(``RM_IHPSG13_1P_256x64_c2_bm_bist``) 784.48 x 118.78 um. The columns leave
strips of 57.12 um at the west and east core edges and a spine of 350.56 um
between them (x = 851.68 um to 1202.24 um), which runs the full height of the
core and carries the pass-through bus. The logic band lies south of the
columns, about 530 um high. The macros block Metal1 to Metal4, so routes over
them use Metal5.

3. Pins
=======

3.1 Edges and Layers
--------------------

Each interface has one edge. Pins on the north and south edges are on the
vertical layers (Metal2, Metal4), and pins on the west and east edges on
Metal3. Every pin shape is 0.20 um wide and 0.72 um deep and touches the die
edge. The groups are listed below.

=================  ============================================  ====  =====  ==============
Interface          Ports                                         Pins  Edge   Layers
=================  ============================================  ====  =====  ==============
Ingress            ``s_axis_ingress_*``                            87  west   Metal3
Verdict and reply  ``m_axis_verdict_*``, ``m_axis_reply_*``        54  east   Metal3
Pass-through in    ``pt_in_data``, ``clk_pt``, ``rst_pt_n``       146  north  Metal2, Metal4
Pass-through out   ``pt_out_data``                                144  south  Metal2
Core control       ``clk_core``, ``rst_core_n``, ``tick_1ms``       3  south  Metal2, Metal4
Test               ``scan_mode``, ``scan_en``, ``scan_in``,        18  south  Metal2, Metal4
                   ``scan_out``
=================  ============================================  ====  =====  ==============

3.2 Positions
-------------

The pin stage confines each group to a stretch of its edge, which follows
from the macro positions, and places the pins inside it. The stretches, and
the spans of the pin centres in the layout of signoff-5 (commit 5bbaf9d),
are listed below. The hand-off abstract gives the exact coordinates.

=================  =====  ===================  =======================
Group              Edge   Stretch (um)         Span in signoff-5 (um)
=================  =====  ===================  =======================
Ingress            west   y 11.34 to 539.68    y 212.10 to 344.82
Verdict and reply  east   y 11.34 to 533.34    y 307.86 to 442.26
Pass-through in    north  x 861.68 to 1192.24  x 1045.92 to 1188.96
Pass-through out   south  x 861.68 to 1192.24  x 1054.56 to 1191.84
Control and test   south  x 561.68 to 861.68   x 562.08 to 861.60
=================  =====  ===================  =======================

The west and east stretches run from the core's south edge to 10 um below the
lowest macro of their column. The north and south bus stretches span the
spine less the macro halos, and the control and test pins take 300 um of the
south edge west of the spine. The two bus ports are placed in bit order on
Metal2, 0.96 um apart. In signoff-5, bit 0 of ``pt_out_data`` lies at x =
1191.84 um and bit 143 at x = 1054.56 um, and each bit of ``pt_in_data`` lies
2.88 um west of the same bit of ``pt_out_data``. The ingress and stream
pins are not placed in bit order.

4. Supply and Top Metals
========================

4.1 Supply Pins
---------------

The block takes its supply only through TopMetal2. ``VDD`` and ``VSS`` each
have five horizontal stripes, 8 um wide, from x = 10.08 um to x = 2043.84 um,
so that each stripe ends 10.08 um inside the west and east die edges. The
stripes alternate every 160 um, and their centres are listed below.

=======  ==================================================
Net      Stripe centres, y (um)
=======  ==================================================
``VDD``  231.34, 551.34, 871.34, 1191.34, 1511.34
``VSS``   71.34, 391.34, 711.34, 1031.34, 1351.34
=======  ==================================================

Below the pins, TopMetal1 stripes of 2.4 um at a pitch of 80 um run north to
south over the whole core and reach the Metal1 cell rails through via
stacks. Over each SRAM, Metal5 stripes of 1.8 um at a pitch of 30 um join the
macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) to TopMetal1.

4.2 Layers Inside the Outline
-----------------------------

The block owns every layer up to TopMetal1 inside its outline, and TopMetal2
only where its supply stripes lie. The use of each layer is listed below.

================  ==================================================
Layer             Use inside the outline
================  ==================================================
Metal1            cell rails and signals
Metal2 to Metal4  signals and pins, blocked over the SRAMs
Metal5            signals and the SRAM supply stripes
TopMetal1         block grid
TopMetal2         the ten supply stripes, the rest left to the chip
================  ==================================================

The chip may route on TopMetal2 over the block between the supply stripes,
east to west, with the kit's spacing to the stripes. A chip route that must
cross the block from north to south cannot do so on TopMetal2, because it
would cut the stripes, and every layer below belongs to the block. The chip
connects its supply to all ten stripes on TopMetal2.

4.3 IR Drop
-----------

The static IR-drop limit is 3% of the supply on each rail (``VDD`` and
``VSS`` separately), counted from the chip's supply to every cell. The drop
of the chip's grid down to the block's pins and the drop of the block's grid
below its pins add, so the limit is split between the two levels. The block's
share is its own drop from the TopMetal2 pins down, and the chip must keep
its drop at the block's pins within 3% less that share. Section 10 gives the
block's drop and what it leaves to the chip.

The block's drop was computed with every stripe held at the ideal supply
along its whole length, so the drop along the stripes themselves belongs to
the chip's share. Note that the block's sign-off judges its own drop against
the whole 3%, so a later layout whose drop grows takes the growth from the
chip's share.

4.4 Metal Density and Fill
--------------------------

The block holds no metal fill, so the chip's fill must bring every metal
layer over the outline to the kit's density rules. The rules are those of
the kit's KLayout density deck. Metal1 to Metal5 have a global rule and a
rule for every 800 x 800 um window, stepped by 400 um, and the two top
metals have a global rule only. The density of the block's own metal in
release 2.1 is listed below, over the whole die and over the 15 windows that
the deck places on the outline (run density-1, ``make metal-density`` on the
2.1 GDS). Release 2.0 differs by less than 0.02% on every layer.

=========  =====  ==============  ========================  ==============================
Layer      Die    Windows         Global rule of the kit    Window rule of the kit
=========  =====  ==============  ========================  ==============================
Metal1     31.8%  30.6 to 34.2%   35 to 60% (M1.j, M1.k)    25 to 75% (M1Fil.h, M1Fil.k)
Metal2     20.6%  15.6 to 29.4%   35 to 60% (M2.j, M2.k)    25 to 75% (M2Fil.h, M2Fil.k)
Metal3     24.3%  18.5 to 34.0%   35 to 60% (M3.j, M3.k)    25 to 75% (M3Fil.h, M3Fil.k)
Metal4     23.2%  14.5 to 35.1%   35 to 60% (M4.j, M4.k)    25 to 75% (M4Fil.h, M4Fil.k)
Metal5      9.1%   5.6 to 11.8%   35 to 60% (M5.j, M5.k)    25 to 75% (M5Fil.h, M5Fil.k)
TopMetal1   6.0%   5.8 to 6.3%    25 to 70% (TM1.c, TM1.d)  none
TopMetal2   5.0%   4.9 to 5.0%    25 to 70% (TM2.c, TM2.d)  none
=========  =====  ==============  ========================  ==============================

No layer exceeds a maximum, and every layer is below its global minimum.
Metal2 to Metal4 are below the window minimum in some windows, and Metal5 in
all of them. The global rules apply to the whole chip, but a window that
lies wholly over the block must meet the window rule with the block's metal
and the chip's fill alone.

Two fills were placed on the final DEF to show what the chip can reach. The
first uses the fill rules of the OpenROAD platform for the kit (rectangles of
2 x 5 um, 1.0 um from other metal). The second keeps the geometry of the
kit's KLayout filler (squares of 1 um and of 3.5 or 4 um, 0.42 um from other
metal), in ``flow/fill_kit.json``. The density that each reached on the
layout of release 2.0 is listed below (run fill-trial-1, a filled GDS
measured by ``flow/metal_density.py``).

=========  ==========================  ==========================
Layer      Platform fill, die          Kit filler geometry, die
           (lowest window)             (lowest window)
=========  ==========================  ==========================
Metal1     32.3% (30.8%)               33.9% (32.9%)
Metal2     23.1% (17.8%)               25.1% (20.4%)
Metal3     26.8% (21.0%)               27.1% (21.3%)
Metal4     31.0% (24.7%)               31.0% (24.9%)
Metal5     29.9% (24.6%)               28.2% (24.0%)
TopMetal1  34.1% (33.7%)               42.9% (42.0%)
TopMetal2  46.8% (46.3%)               46.8% (46.6%)
=========  ==========================  ==========================

Neither fill brings the lowest windows of Metal2 to Metal5 to 25%, because
fill only goes where the routing leaves room. With the platform fill the
lowest windows lie over the logic band in the south of the block. The
chip's density check must therefore be run with the block in place, and
windows over the block that stay below 25% on Metal2 to Metal5 need a denser
fill or a waiver.

Fill adds capacitance to the block's signal wires and to its clock tree,
and so takes setup slack. The cost was estimated on the layout of release
2.1 (``make fill-estimate``): the filled DEF was extracted as sign-off
extracts, with every fill shape taken as grounded metal, and timed with
sign-off's set-up at the slow corner in func mode, with ``clk_core`` at
7.5 ns. Without fill this timing repeats the signed-off slack within 1 ps.
The worst setup slack is listed below.

==========================  ============  =====================  =====================
Cell Liberty                Without fill  Platform fill          Kit filler geometry
==========================  ============  =====================  =====================
Sign-off's                  +0.561 ns     +0.463 ns (fill-1)     +0.454 ns (fill-2)
The kit's                   +0.258 ns     +0.247 ns (fill-3)     +0.243 ns (fill-4)
==========================  ============  =====================  =====================

On sign-off's Liberty the worst endpoint is the first stage of the
``tick_1ms`` synchronizer, whose input delay is counted from the clock
arrival at the block's registers. Of the 98 ps that it loses to the
platform fill, 63 ps come from the later clock arrival, and the port's wire
and the flop's setup time take the other 35 ps. The worst
register-to-register endpoint loses 14 ps to the platform fill and 20 ps to
the kit's filler geometry. Of the 200 worst setup endpoints without fill,
146 lose more than 1 ps to the platform fill and 35 gain more than 1 ps,
where the capturing clock is delayed more than the launching one.

The figures are pessimistic for the fills tried, because real fill floats
and the extraction grounds it. They cover setup at the slow corner in func
mode only. Hold at the fast corner, the shift mode, chip routes on
TopMetal2 over the block and a denser fill than the two above were not
timed. Fill of the kinds tried leaves the block at 133 MHz with at least
+0.45 ns of setup slack on sign-off's Liberty and +0.24 ns on the kit's.

5. Clocks
=========

The chip must provide the clocks listed below. ``clk_core`` and ``clk_pt``
are unrelated, with no fixed phase, and no signal crosses between their
domains, so they may come from separate sources.

============  ============  =====  =========  ========  ============================
Clock         Port          Mode   Frequency  Period    Source
============  ============  =====  =========  ========  ============================
``clk_core``  ``clk_core``  func   120 MHz    8.333 ns  chip core clock
``clk_pt``    ``clk_pt``    func   125 MHz    8.0 ns    clock of the MAC's frame bus
shift         both ports    shift  25 MHz     40 ns     tester
============  ============  =====  =========  ========  ============================

``clk_pt`` must be the clock on which the MAC launches ``pt_in_data`` and the
packet buffer captures ``pt_out_data``. The constraints carry a setup
uncertainty of 250 ps and a hold uncertainty of 50 ps on every clock, and
derates of 0.95 (early) and 1.05 (late) on cells and nets.

``tick_1ms`` is not a clock. It must toggle once every millisecond, with no
phase relation to ``clk_core``, and every toggle is one tick. It enters a
two-stage synchronizer on ``clk_core``.

6. Resets
=========

Each clock domain has its own active-low reset. Either reset can be asserted
alone, at any time and without a running clock. It is released through a
two-stage synchronizer in its domain, so that domain's clock must run for
the release to take effect. The synchronized reset releases at the second
rising edge of the clock after the port rises, and the pass-through logic
acts from the third. The core's ports go quiet at the assertion of
``rst_core_n``, while the core logic is reset on a clock edge, the second
after the assertion, and acts from the fifth edge after the release
(interface.rst, section 11). Without a running clock the ports still go
quiet at once, and the core logic is reset once the clock runs. The effect of each reset alone is listed below, and interface.rst,
section 11, gives the behaviour of every port.

.. list-table::
   :header-rows: 1
   :widths: 14 30 24 32

   * - Reset
     - Clears
     - Leaves as it is
     - After the release
   * - ``rst_core_n``
     - all logic on ``clk_core``, including records in flight, waiting
       replies, the eight static permits and the 32 counters
     - the SRAM tables and everything on ``clk_pt``
     - ``s_axis_ingress_tready`` stays low through start-up, and goes high
       528 cycles after ``rst_core_n`` rises for a power-up clear and 1,298
       to about 1,550 cycles after it for a warm refresh. The first frame is
       then discarded with a drop record.
   * - ``rst_pt_n``
     - both pass-through stages, so ``pt_out_data`` is zero (idle) from the
       assertion
     - everything on ``clk_core``
     - ``pt_in_data`` is sampled from the third rising edge of ``clk_pt``

At power-up the core start-up finds no valid signature in the tables and
clears them. After a later core reset the tables are kept and the leases of
their participants are extended, as plan.rst, section 6, describes. With ``scan_mode``
high the reset ports drive the flops directly, so the tester must hold both
resets released during shift.

7. Port Budgets
===============

Every port delay counts from the mean arrival of its clock at the block's
registers. The budgets and the time that each leaves inside the block, after
the setup uncertainty, are listed below. The minimum external delay is 0 ns
on every port.

================================================  ============  ========  ============================
Ports                                             Clock         External  Inside the block
================================================  ============  ========  ============================
``s_axis_ingress_*``, in and out                  ``clk_core``  3.3 ns    8.333 - 3.3 - 0.25 = 4.78 ns
``m_axis_verdict_*``, ``m_axis_reply_*``          ``clk_core``  4.2 ns    8.333 - 4.2 - 0.25 = 3.88 ns
``pt_in_data``, ``pt_out_data``                   ``clk_pt``    3.6 ns    8.0 - 3.6 - 0.25 = 4.15 ns
``scan_mode``, ``scan_en``                        ``clk_core``  4.2 ns    8.333 - 4.2 - 0.25 = 3.88 ns
``scan_in[6:0]``, ``scan_out[6:0]``               ``clk_core``  4.2 ns    8.333 - 4.2 - 0.25 = 3.88 ns
``scan_in[7]``, ``scan_out[7]``                   ``clk_pt``    4.2 ns    8.0 - 4.2 - 0.25 = 3.55 ns
every port in shift mode                          shift         10 ns     40 - 10 - 0.25 = 29.75 ns
================================================  ============  ========  ============================

``tick_1ms``, ``rst_core_n`` and ``rst_pt_n`` are asynchronous. Their path to
the first register is bounded to one period of their clock (8.333 ns, 8.0 ns,
and 40 ns in shift), without clock latency, and has no hold check. Every
input is taken as driven by ``sg13g2_buf_4`` and every output as loaded with
10 fF, and no net may drive more than 8 loads.

The hand-off Liberty models give the arcs of every port from the clock pins,
and chip timing should use them rather than the budgets alone. The arcs of
the synchronous ports include the block's clock insertion delay. The setup
arcs of ``tick_1ms``, ``rst_core_n`` and ``rst_pt_n`` hold the delay to the
first register and its setup or recovery time with no clock latency, and
these ports have no hold arcs. The chip must time the three ports with the
arcs as given, as asynchronous inputs bounded by a maximum delay (a
``set_max_delay -ignore_clock_latency`` from their source), and not against
its propagated clock. In the views of release 1.0 these three setup arcs had
the block's clock latency taken off, which made them easier than the block
by 0.30 to 1.69 ns (run handoff-3, runs/handoff_views.rst, section 7). Views
rebuilt with the corrected flow from the same 1.0 database replace them. The
1.0 database itself is unchanged.

8. Scan
=======

Scan uses mux-D flops in eight chains, stitched by placed location after the
first global placement. The two test modes are listed below.

=====  =============  ===========  ==================================
Mode   ``scan_mode``  ``scan_en``  Clocks
=====  =============  ===========  ==================================
func   0              0            ``clk_core`` and ``clk_pt``
shift  1              1            25 MHz on both clock ports
=====  =============  ===========  ==================================

The chains are listed below. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``.

======  ============  =====
Chains  Clock         Flops
======  ============  =====
0 to 6  ``clk_core``  1,377 each (1,378 in chains 1 and 4 of release 1.1)
7       ``clk_pt``    290
======  ============  =====

Chain 7 holds the 288 pass-through flops and the two flops of the ``clk_pt``
reset synchronizer. No chain mixes clocks, so no lock-up latch is needed,
and no chain ends on the first stage of a synchronizer. The clock gates are
held open by ``scan_en``. In function ``scan_out[k]`` shows the last flop of
chain k and has no specified value. The order of the flops in each chain is
written by the stitching stage to ``build/ddsfw/layout/scan_chains.txt``.
Only the func and shift modes are constrained and signed off, and the flow
produces no test patterns.

9. Hand-off Views
=================

``make handoff``, which ``make finish`` includes, writes the views below
into ``build/ddsfw_133/handoff/`` from the routed and filled database of
release 2.0. The views of releases 1.0 and 1.1 are written in the release
worktree, into ``build/release/build/ddsfw/handoff/`` and
``build/release/build/ddsfw_eco/handoff/``. The files
are named after ``ddsfw_top``.

===========  =======  ========================  ==============================================
View         Format   Corners or modes          Contents
===========  =======  ========================  ==============================================
Layout       GDS      single                    the block with the kit's cell and SRAM layouts
Abstract     LEF      single                    outline, pins with antenna data, obstructions
Timing       Liberty  func and shift, each at   timing models of the block
                      slow, typical and fast    (``ddsfw_top_func_slow.lib`` and so on)
Netlist      Verilog  single                    routed netlist with the scan chains
Parasitics   SPEF     slow, typical, fast       the flow's extraction of the routed block
Constraints  SDC      func, shift               clocks, mode settings and port budgets
===========  =======  ========================  ==============================================

The corners are listed below. The SRAM models of the fast corner are
characterized at -55 C, and the cells at -40 C.

=======  ==============  ==============  ====================
Corner   Cells           SRAMs           Main use
=======  ==============  ==============  ====================
slow     1.08 V, 125 C   1.08 V, 125 C   setup
typical  1.20 V, 25 C    1.20 V, 25 C    power and IR drop
fast     1.32 V, -40 C   1.32 V, -55 C   hold
=======  ==============  ==============  ====================

The kit's extraction rules are nominal only, so the slow and fast SPEF scale
the capacitance of the nominal extraction by the spread of the kit's other
rule sets, as sign-off does. Each Liberty model is written in a session
that loads its own corner alone, because with several corners loaded the
fast model would carry the slow clock-to-output and hide hold misses at the
chip. It is written from a copy of the constraints without the input
driver, so that the driver is not counted into the arcs. Sign-off extracts its own parasitics from the
DEF, and the signed-off figures do not rest on the hand-off SPEF. The GDS
holds filler cells but no metal fill.

10. Signed-off Figures
======================

The figures below come from the closing run, signoff-5, on commit 5bbaf9d
(runs/signoff_closing.rst). Power and IR drop are estimates, because they
rest on the typical corner and a workload run without cell delays.

===========================================  =============================================
Figure                                       Value
===========================================  =============================================
Setup slack, func, slow                      +0.659 ns
Hold slack, func and shift, slow             +0.124 ns
Hold slack, func and shift, fast             +0.053 ns
Worst setup or recovery slack, shift, slow   +22.619 ns
Router's timing on the hand-off SPEF, func   setup +0.242 ns (slow), hold +0.028 ns (fast)
Clock latency of ``clk_core``, slow          1.93 ns
Clock skew, slow                             0.29 ns
Port skew, ``clk_core``, slow                0.15 ns
Clock slew, typical only                     71 ps
Power on the workload (estimate)             53.8 mW, about 45 mA at 1.20 V
Static IR drop, ``VDD`` (estimate)           0.19% (2.29 mV)
Static IR drop, ``VSS`` (estimate)           0.29% (3.45 mV)
Left to the chip above the pins (estimate)   2.81% on ``VDD``, 2.71% on ``VSS``
Router violations, DRC markers (main rules)  0, 0
DRC markers, extra rules                     0 (run drc-extra-2)
Cells, synthesized and placed                41,707 and 54,516
Routed wire                                  4.08 m, none above Metal5
===========================================  =============================================

The router's timing is lower than sign-off's. On the layout of run rc-fit-1
the router read about 0.3 ns worse than sign-off on the same parasitics, and
the cause was not found (runs/rc_fit.rst, section 4). The following were not
checked in signoff-5:

* Metal density. The block holds no metal fill, so the chip's fill and
  density checks must cover it.
* Dynamic IR drop. The static drop assumed ideal supplies on the ten
  TopMetal2 stripes.
* The inside of the SRAM macros, which DRC and LVS took as the kit's
  black boxes.

The two faults of the earlier hand-off of signoff-2 are fixed in these
views. The abstract no longer obstructs TopMetal2, which holds only the
``VDD`` and ``VSS`` pin stripes, and the flow's SPEF carries the tech LEF's via resistance (20 ohm a cut
on Via1 to Via4).

11. Participants
================

Every DDS participant whose traffic crosses a zone must follow these rules:

* User traffic must be sent from the address and UDP port of the
  participant's announced default unicast locator. The filter compares the
  UDP source port of every user DATA with the stored port, and many DDS stacks
  send from another port by default.
* Every RTPS message must travel in one unfragmented IPv4 datagram within the
  MTU. Large samples must be split into DATA_FRAG submessages carried in
  unfragmented datagrams, because the first fragment of a fragmented RTPS
  datagram is dropped.
* A participant must announce a default unicast locator whose address is the
  IPv4 source address of its SPDP frames. Otherwise the first UDPv4 locator,
  or the source address with port 0, is stored, and its user traffic can be
  dropped.
* DDS over IPv6, or over any EtherType other than IPv4, is not checked. Such
  frames pass with reason 0, so zone separation for them must come from
  elsewhere.

The filter judges each IPv4 fragment of a UDP datagram by its fragment offset
(in units of 8 bytes) and, for a first fragment, by its start. The outcomes
are listed below, and interface.rst, section 4.3, gives the records and
counters.

=============================================================  =======
Fragment                                                       Outcome
=============================================================  =======
offset 1                                                       dropped
first fragment (offset 0, MF set) to UDP port 7390             dropped
first fragment whose UDP payload begins with 'RTPS'            dropped
first fragment with fewer than 12 bytes of IPv4 payload        dropped
any other first fragment                                       passes
offset 2 or more                                               passes
=============================================================  =======

A fragment at offset 1 is dropped because it starts at the first byte of the
UDP payload, where the 'RTPS' marker lies. Every other fragment passes, because it cannot complete
an RTPS message once the first fragment of that message has been dropped.
Fragmented UDP that is neither RTPS nor configuration therefore crosses the
gateway, as unfragmented UDP of that kind does.

12. Packet Buffer
=================

The packet buffer acts on the final record of each frame (``tlast`` high) and
may discard a frame early on a dropped check record. It must follow these
rules:

* Frames that were waiting for a final record when the core was reset must be
  dropped. No final record comes for them.
* The first frame that reaches the ingress after every core reset, power-up
  included, is dropped by the filter, whatever it holds, because its start
  may not have been seen. Its final record carries its tag.
* ``m_axis_verdict_tready`` should stay high. While it is low the ingress
  stops after the verdict FIFO fills, and the switch must hold its copy of
  the traffic. The ingress ``tready`` can also fall for single cycles under a
  sustained source-prefix load (interface.rst, section 3), so the switch must
  honour it at all times.
* A pass-through reset clears the 144-bit bus to zero, which must read as
  idle.

13. Configuration Host
======================

The host sends configuration frames from 10.255.0.1 to UDP port 7390, as
interface.rst, section 8, specifies. Each frame must travel in one
unfragmented datagram, because a first fragment to port 7390 is dropped. A
frame of 16 WRITE_PERMIT commands carries 448 bytes of payload and fits well
within the MTU. The host must take the last reply word of one frame before
sending the next, because a frame that arrives earlier is refused, and it
must send a refused frame again. Static permits and counters are lost at
every core reset, so the host must write the static permits again after one.
A static permit is the only way to admit a writer whose participant the
participant table refused.


14. Release 1.1
===============

Release 1.1 is release 1.0 with a functional ECO on its routed database
(runs/eco_release_1_1.rst). The ports, pin shapes and positions, the
outline, the supply pins, the clock tree and the placement of every 1.0 cell
are unchanged, and the sign-off command's frozen check holds them. The
changes that the chip sees are listed below.

=====================  ==========================================================
Item                   Change in 1.1
=====================  ==========================================================
Static permits         a WRITE_PERMIT with writer entity ID ``32'h00000000``
                       admits every writer of its GUID prefix from its IPv4
                       address and UDP port, with reason 4; a nonzero ID is an
                       exact permit as in 1.0
Counter 10             counts a malformed frame once, where 1.0 counted an
                       announcement frame with a runaway parameter and a bad
                       ``tkeep`` twice
Scan chains            chains 1 and 4 hold 1,378 flops (1,377 in 1.0); chains
                       0 to 6 now hold 1,377 or 1,378 each; the listing is
                       ``build/ddsfw_eco/layout/scan_chains.txt``
Hand-off views         written by ``make eco-handoff`` into
                       ``build/ddsfw_eco/handoff/`` from the ECO's database
=====================  ==========================================================

The configuration host must treat a permit with writer entity ID 0 as a
wildcard from 1.1 on. In 1.0 such a permit matched only a DATA whose own
writer ID was 0. The timing views of 1.1 carry the corrected arcs of
``tick_1ms``, ``rst_core_n`` and ``rst_pt_n`` (section 7). The views of 1.0
rebuilt from the 1.0 database with the same correction replace the 1.0
views that were handed out, and the 1.0 database itself is unchanged.


15. Release 2.0
===============

Release 2.0 is the 133 MHz speed grade of release 1.1: the same function,
with ``clk_core`` at 7.5 ns, on a new layout that drops into the slot of
release 1.0. The outline, the ports, the pin shapes and positions and the
pin order are those of 1.0, and the sign-off command's frozen check holds
them against 1.0's final DEF. The supply pins keep their layers and pitch.
The changes that the chip sees are listed below.

=====================  ==========================================================
Item                   Change in 2.0
=====================  ==========================================================
``clk_core``           7.5 ns (133 MHz); the chip must deliver it within the
                       uncertainty of 250 ps for setup and 50 ps for hold
Ingress rate           one beat per cycle, 8.53 Gb/s
``tick_1ms``,          bounded to 7.5 ns from the port to the first register,
``rst_core_n``         where 1.1 allowed 8.333 ns
Port budgets           unchanged in ns, so each port keeps 0.833 ns less of
                       the period inside the block (plan.rst, section 14.3)
Scan chains            chains 1, 3, 5 and 6 hold 1,378 flops and chains 0, 2
                       and 4 hold 1,377; chain 7 holds the 290 pass-through
                       flops; the listing is
                       ``build/ddsfw_133/layout/scan_chains.txt``
Spare cells            40 clusters of 14 cells (below), which the chip's own
                       metal-only ECO may use
Hand-off views         ``build/ddsfw_133/handoff/``, timed at 7.5 ns; the
                       Liberty arcs of ``tick_1ms``, ``rst_core_n`` and
                       ``rst_pt_n`` are no easier than the block, as in 1.1
=====================  ==========================================================

Function, records, counters, reset behaviour and the configuration commands
are those of release 1.1 (section 14).

15.1 Spare Cells
----------------

Each cluster holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_1``, ``sg13g2_buf_2`` and ``sg13g2_dfrbpq_1``, and three
``sg13g2_tielo`` that tie every input low. The flop's clock is tied low, so
it holds 0 and takes no clock. Every spare cell is named
``spare_<row>_<column>_<kind>`` (flow notes, section 13), and nothing else
in the block carries the prefix. The 40 clusters hold 560 cells and
6,387 um2. Their centres in the closing layout are listed below, in um from
the die's lower left corner.

======  =========================================================================
Row     Cluster centres (column: x, y)
======  =========================================================================
0       0: 152, 137; 1: 442, 137; 2: 732, 137; 3: 1023, 137; 4: 1314, 136;
        5: 1605, 137; 6: 1895, 137
1       0: 151, 398; 1: 440, 397; 2: 732, 399; 3: 1023, 398; 4: 1313, 396;
        5: 1606, 396; 6: 1894, 397
2       0: 32, 658; 3: 1024, 658; 4: 1313, 753; 5: 1604, 753; 6: 1895, 754
3       0: 151, 904; 1: 442, 904; 2: 732, 902; 3: 1023, 916; 4: 1313, 832;
        5: 1605, 832; 6: 1894, 832
4       0: 151, 1275; 1: 441, 1275; 2: 733, 1275; 3: 1023, 1175;
        4: 1313, 1274; 5: 1605, 1273; 6: 1894, 1274
5       0: 152, 1352; 1: 441, 1354; 2: 733, 1351; 3: 1022, 1438;
        4: 1313, 1354; 5: 1605, 1354; 6: 1894, 1354
======  =========================================================================

Columns 1 and 2 of row 2 lie under the participant SRAMs and hold no
cluster.


16. Release 2.1
===============

Release 2.1 is release 2.0 with a change in its metal and via layers alone
(plan.rst, section 15). Every cell, tap and filler of 2.0 keeps its place,
size and orientation, and the outline, the ports, the pin shapes and their
order, the supply pins, the clock tree and the scan chains are those of 2.0.
The sign-off command's frozen check holds them against the final DEF of 2.0.
A chip built with 2.0 takes 2.1 by its metal and via masks alone. The changes
that the chip and the host see are listed below.

=====================  ==========================================================
Item                   Change in 2.1
=====================  ==========================================================
Counter 11             counts a frame that ends before its IPv4 total length,
                       or is stopped before the total length is read, also when
                       the frame is malformed; 2.0 counted such a malformed
                       frame in counter 10 alone unless a discovery or inline
                       QoS list ran past its DATA (interface.rst, section 4.3)
Counter 10             unchanged: a malformed frame, once
Hand-off views         ``build/ddsfw_133_eco/handoff/``, written from the 2.1
                       database; the abstract is that of 2.0, and no value of
                       the timing models differs from 2.0 by more than 3.3 ps
                       (run views-21-1)
Spare cells            one spare used, 559 left (below)
=====================  ==========================================================

A host that reads counters 10 and 11 must therefore no longer take their sum
as the count of faulty frames, because a frame that is both malformed and
cut counts in each. Counter 10 still counts every malformed frame once, and
counter 11 now counts every cut frame once. Verdicts, records, reason codes
and every other counter are those of 2.0, and so are the latency, the
ingress rate and the port budgets.

16.1 Spare Cells Used and Left
------------------------------

The change takes one spare, ``spare_0_1_nor2_0`` of cluster row 0, column 1
(at 443.0, 138.0 um), which forms the truncation term of counter 11. Its
inputs tap ``u_parser.not_dds`` and the parser's length term, and its output
drives the counter event's AND gate. The spares left in each cluster are
listed below, by row from the south and column from the west. Each full
cluster holds 14 cells (section 15.1).

======  ================================================================
Row     Spares left in columns 0 to 6
======  ================================================================
0       14, 13 (one NOR2 used), 14, 14, 14, 14, 14
1       14, 14, 14, 14, 14, 14, 14
2       14, none, none, 14, 14, 14, 14
3       14, 14, 14, 14, 14, 14, 14
4       14, 14, 14, 14, 14, 14, 14
5       14, 14, 14, 14, 14, 14, 14
======  ================================================================

The used spare is listed in ``build/ddsfw_133_eco/layout/eco_spares.txt``,
which the floorplan check and the hand-off read-back take as the list of
spares that may carry function. Every other spare must stay free. A later
metal-only change must start from the 2.1 database and add its own spares
to that list.

17. Release 3.0
===============

Release 3.0 is the function of release 2.1 at 133 MHz in a slot of at most
1,955 x 1,504 um. Its ports, records, counters, clocks, resets, port
budgets, scan chains and supply pins are those of 2.1, and the sections
above hold for it except where this section differs. Its hand-off views
(GDS, LEF, Liberty for each mode and corner, netlist, SPEF and SDC) are
written by ``make finish`` under ``build/ddsfw_compact/handoff`` and were
read back by ``make handoff-check`` (signoff-21). The final DEF and GDS of
the layout have the sha256 ``8978bba9...`` and ``875c6913...``. A first
layout of 3.0 (``fbef9006...``, signoff-17) padded hold to a larger margin
and is replaced. Its outline, pins and ports are the same.

17.1 Outline
------------

The properties that differ from 2.1 are listed below.

================  ==========================================================
Property          Release 3.0
================  ==========================================================
Outline           1955.00 x 1504.00 um (2,940,320 um2, aspect 1.300)
Core              1934.40 x 1477.98 um at (10.08, 11.34)
Macro columns     west at x = 20.16 um, east at x = 1149.92 um, both flush
                  with the north core edge; spine 345.28 um wide
Logic band        below y = 453.96 um
================  ==========================================================

The macros keep their order, orientations and facing pairs. They block
Metal1 to Metal4, and the chip's routes over the block keep to the layers
of section 4.2.

17.2 Pins
---------

Every signal pin keeps its edge, its order along that edge, its layer and
its size (section 3.1), so the chip's buses keep their order. West and east
pins keep their height, and north and south pins move with the spine, by a
whole number of sites. The spans of the pin centres are listed below.

=================  =====  ===================================  =========================
Group              Edge   Span in release 3.0 (um)              Change from 2.1
=================  =====  ===================================  =========================
Ingress            west   x = 0.36, y 212.10 to 344.82          none
Verdict and reply  east   x = 1954.64, y 307.86 to 442.26       x follows the die edge
Pass-through in    north  y = 1503.64, x 993.60 to 1136.64      52.32 um west
Pass-through out   south  y = 0.36, x 1002.24 to 1139.52        52.32 um west
Control and test   south  y = 0.36, x 515.04 to 814.56          47.04 um west
=================  =====  ===================================  =========================

Bit 0 of ``pt_out_data`` lies at x = 1139.52 um and bit 143 at x =
1002.24 um, and each bit of ``pt_in_data`` lies 2.88 um west of the same bit
of ``pt_out_data``, as in 2.1.

17.3 Supply Pins
----------------

The stripes on TopMetal2 keep their width, pitch and offset and run from
x = 10.08 um to x = 1944.48 um. The shorter die holds four of ``VDD``
and five of ``VSS``, whose centres are listed below.

=======  ==================================================
Net      Stripe centres, y (um)
=======  ==================================================
``VDD``  231.34, 551.34, 871.34, 1191.34
``VSS``   71.34, 391.34, 711.34, 1031.34, 1351.34
=======  ==================================================

The static drop of the block's own grid is 0.25 % on ``VDD`` and 0.23 % on
``VSS`` (estimates, at the workload's 59.28 mW), which leaves 2.75 % and
2.77 % of the 3 % limit to the chip above the pins.

17.4 Metal Density and Fill
---------------------------

The block holds no metal fill, as in 2.1. Its own metal leaves 27 of the 60
windows of Metal1 to Metal5 below the kit's window minimum of 25 %: 12 of
the 15 Metal5 windows (7.5 % at the lowest) and most of the south row of
Metal2 to Metal4, over the logic band and the spine. The SRAMs' own metal is dense (37 to
48 %) and is not the cause. The cause is the fill: fills of whole shapes on
a coarse grid, 1 to 2 um from other metal, fit too few shapes in the narrow
room between the band's routes.

A fill that reaches the minimum in every window is given with the block:
rectangles of 5 x 2 um down to 1 x 1 um on Metal2 to Metal5, 0.5 um from
other metal and 0.6 um apart on Metal2 and Metal3, 1.0 um and 1.2 um on
Metal4 and Metal5, kept off the SRAMs on Metal2 to Metal4, and 1 um off the
block's pins, its clock nets and the die edge (``flow/fill_metal.json``,
made by ``flow/fill_rules.py`` from the kit's rules). ``make metal-fill``
puts it into a copy of the final layout. The lowest window of each layer
is then listed below, with the timing that the fill takes when extracted as
grounded metal (signoff-21).

=========  ==================  ==================
Layer      Without fill        With the fill
=========  ==================  ==================
Metal1     33.1 %              33.1 % (not filled)
Metal2     16.2 %              28.0 %
Metal3     21.0 %              29.2 %
Metal4     16.1 %              31.4 %
Metal5     7.5 %               33.0 %
=========  ==================  ==================

The fill takes 161 ps of setup at the slow corner on sign-off's Liberty
(+0.457 to +0.295 ns) and 102 ps on the kit's (+0.241 to +0.139 ns), both
on the enable of counter 27's clock gate, whose 0.69 mm input net gains the
fill's capacitance. Over the 200 worst endpoints the mean loss is 12 ps on
sign-off's Liberty. Its hold and shift timing and its DRC in the kit's deck
were not checked on 3.0. Metal1 to Metal3 stay below the kit's global minimum of 35 % over the
block, so the chip's fill elsewhere must make that up. The chip may use this
fill, or its own if that reaches the same windows.

17.5 Spare Cells
----------------

Release 3.0 carries 588 spare cells in 42 clusters of the same mix as 2.0
(section 15.1), 1.1 % of the placed cells, with every free core point within
196 um of a cluster. All are free.

17.6 Signed-off Figures
-----------------------

The figures below come from signoff-21. Power and IR drop are estimates.

===========================================  =============================================
Figure                                       Value
===========================================  =============================================
Setup slack, func, slow                      +0.457 ns (+0.241 ns on the kit's Liberty)
Hold slack, func and shift, slow and fast    +0.140 ns, +0.033 ns
Worst setup slack, shift, slow               +23.11 ns
Clock latency and skew of ``clk_core``       1.840 ns, 0.165 ns (slow)
Port skew, slow                              0.076 ns
Power on the workload (estimate)             59.28 mW
Cells, synthesized and placed                42,900 and 55,241
Routed wire                                  3.90 m, none above Metal5
===========================================  =============================================

18. Release 3.1
===============

Release 3.1 replaces release 3.0 in the same slot. Its outline, ports,
pins, pin order, supply pins, clocks, resets, port budgets and scan chains
are those of 3.0 (section 17), and sign-off's frozen check against 3.0's
final layout found no change in any of them (signoff-26). The function is
that of 3.0 at the ports, with the one change of timing in section 18.2.
Its hand-off views are written by ``make finish`` under
``build/ddsfw_lp/handoff`` and were read back by ``make handoff-check``
(signoff-26). The final DEF and GDS have the sha256 ``67352356...`` and
``cea1b2ef...``.

18.1 Power
----------

The block takes less power on every run of the testbench that was
measured. The figures below are sign-off's, on the final netlist with its
extracted parasitics, at the typical corner in the functional mode, each
over the whole run, with one side configuration that differs between the
releases only in the build folder.

=========  ============  ============  ============
Run        Length (ns)   3.0 (mW)      3.1 (mW)
=========  ============  ============  ============
workload   220,072.5     59.28         47.89
discovery  348,270.0     45.62         41.73
lease      1,456,102.5   41.34         40.98
=========  ============  ============  ============

The saving is in the SRAMs, whose accesses fall with the occupancy of the
permit and endpoint tables. A check reads only the permit ways that its
set's group can hold, and the match engine's scan reads only the endpoint
entries that have been written since the start-up clear. With full permit
sets and an endpoint table written to its last entry, the SRAMs take what
they took in 3.0, and after a warm core reset the scan reads every entry
until the next start-up clear. The figures are estimates: the activity
comes from simulation without cell delays, so glitches are left out, and
leakage at 125 C, scan shift and dynamic IR drop are not counted. The
static drop of the block's grid is 0.20 % on each rail at the workload's
power, which leaves 2.80 % of the 3 % limit to the chip above the pins.

18.2 Counter 27
---------------

Counter 27 counts a stale clear of the scrub one cycle after the scrub
decides it, where 3.0 counted it in the same cycle. A READ_COUNTER of
counter 27 that executes in the cycle after a stale clear returns the count
without it, and any later read includes it.

18.3 Metal Density and Fill
---------------------------

The block holds no metal fill, as in 3.0 (section 17.4). The project's fill
of a copy of the layout (``make metal-fill``) was put through sign-off's
DRC with the kit's density rules (``make fill-drc``). The main deck (590 rules) found no marker, every
density window rule passed, and six global minimum densities failed, each
judged over the block alone: Activ 34.6 % (AFil.g), Metal1 33.8 % (M1.j),
Metal2 31.9 % (M2.j) and Metal3 33.8 % (M3.j) against 35 %, TopMetal1
5.7 % (TM1.c) and TopMetal2 4.7 % (TM2.c) against 25 % (fill-drc-1). These
are minimums over the whole chip, which the chip's fill and the block's
neighbours must make up. The project's fill leaves Activ and Metal1 alone,
and the top metals carry the chip's grid. The global minimums of GatPoly,
Metal4 and Metal5 and every global maximum are met. ``make fill-drc``
therefore fails on those six rules, and it stands outside the own checks.
The project's window script stays a report of figures: with the fill every
window of Metal1 to Metal5 lies between 25 and 75 %.

The fill was timed as grounded metal in both modes at the slow and fast
corners on both Liberty files (``make metal-fill-timing``, signoff-26).
Every slack stays positive. The changes on sign-off's Liberty are listed
below, as the worst slack without and with the fill.

=====  ======  ======  ===================  ===================
Mode   Corner  Check   Without fill (ns)    With the fill (ns)
=====  ======  ======  ===================  ===================
func   slow    setup   +0.395               +0.327
func   slow    hold    +0.123               +0.107
func   fast    setup   +2.032               +2.020
func   fast    hold    +0.030               +0.032
shift  slow    setup   +22.572              +22.402
shift  fast    setup   +27.032              +26.974
=====  ======  ======  ===================  ===================

On the kit's Liberty the fill takes setup from +0.073 to +0.062 ns and fast
hold from +0.022 to +0.019 ns. In 3.0 the fill took 161 ps of setup, almost
all on the enable of counter 27's clock gate, which release 3.1 registers
(section 18.2).

19. Release 4.0
===============

Release 4.0 is the large-table derivative: the function of release 3.1
with 512 participant slots, 1,024 endpoint entries and 4,096 permit
entries, at 120 MHz, in an outline of its own. Its ports, port widths,
records, commands, counters, clocks, resets, port budgets, scan chains and
supply pins are those of 3.1, and the order of the pins along each edge is
that of 3.1, which sign-off's frozen check holds against 3.1's final layout.
The outline and the places of the pins are new. Its hand-off views are
written by ``make finish`` under ``build/ddsfw_large/handoff`` and were read
back by ``make handoff-check`` (signoff-39).

19.1 Outline and Macros
-----------------------

The properties that differ from 3.1 are listed below.

================  ==========================================================
Property          Release 4.0
================  ==========================================================
Outline           2376.00 x 1828.00 um (4,343,328 um2, aspect 1.2998)
Core              2355.84 x 1803.06 um at (10.08, 11.34)
Macros            3 x RM_IHPSG13_1P_512x64_c2_bm_bist (participant),
                  2 x RM_IHPSG13_1P_1024x64_c2_bm_bist (endpoint),
                  4 x RM_IHPSG13_1P_1024x64_c2_bm_bist (permit ways)
Macro columns     west at x = 20.16 um, east at x = 1571.36 um, both flush
                  with the north core edge; spine 766.72 um wide
Logic band        below y = 198.56 um
Clock             ``clk_core`` 8.333 ns (120 MHz), ``clk_pt`` 8.0 ns
================  ==========================================================

The macros block Metal1 to Metal4, and the chip's routes over the block keep
to the layers of section 4.2. The east column reaches 1,606 um down from
the north core edge.

19.2 Pins
---------

Every signal pin keeps its edge, its layer, its size and its order along
the edge. The places move with the larger outline as follows.

* The 87 west pins keep their spacing and move 133.98 um south, and the 54
  east pins 270.06 um south, so that both groups stand in the middle of the
  band beside them and none beside a macro.
* The north and south bus pins keep their distance from the spine's east
  side and move 369.12 um east; the control and test pins on the south edge
  keep theirs from the spine's west side and move 47.04 um west.

19.3 Capacity and Refusals
--------------------------

The tables hold 512 participants, 1,024 endpoints and four permit ways in
each of 1,024 sets. Three candidate slots refuse about 0.39 of 120
participants on average (a uniform hash assumed); a refused participant is
counted in counter 16 and its writers can be admitted with static permits.
The match queue is 8 deep and serves about 0.94 endpoints per microsecond,
as the base tables do at 120 MHz (plan.rst, section 18.4). Up to one
endpoint-port cycle in four goes to the scrub while a pass reads the
endpoint table, and the rate then falls to about 0.70 endpoints per
microsecond. The bench held 512 participants and 1,024 endpoints at once,
each found by a later lookup or match (signoff-39). ``tready`` goes high
1,040 cycles after ``rst_core_n`` rises for a power-up clear, against 528
in the base tables, and 2,578 cycles or more after it for a warm refresh, about twice
as long as in 3.1. The packet buffer waits for ``tready`` as before.

19.4 Power
----------

The figures below are sign-off's, on the final netlist with its extracted
parasitics, at the typical corner in the functional mode, each over the
whole run, with one side configuration that differs between the releases
only in the build folder, the design file and the constraints. They are
estimates: glitches, leakage at 125 C, scan shift and dynamic IR drop are
not counted. Release 4.0 runs at 8.333 ns against 7.5 ns for 3.1, and its
runs are longer by the start-up clear of 1,024 words and the larger scrub.

=========  ==============  =======  =======  ==============  =======  =======
Run        3.1 length, ns  3.1 mW   3.1 uJ   4.0 length, ns  4.0 mW   4.0 uJ
=========  ==============  =======  =======  ==============  =======  =======
workload   220,072.5       47.89    10.54    286,331.2       48.60    13.92
discovery  348,270.0       41.73    14.53    831,674.9       47.50    39.50
lease      1,456,102.5     40.98    59.67    3,347,142.8     40.14    134.34
=========  ==============  =======  =======  ==============  =======  =======

The 4.0 figures come from signoff-39 (workload) and power-runs-9 and
power-runs-10 (discovery and lease, ``make power-runs``), the 3.1 figures
from signoff-26, power-runs-4 and power-runs-5, each run on its own
release's testbench. The 4.0 runs are not the same traffic as 3.1's: they
take their waits from the package, and the discovery run of 4.0 adds the
way-code case of the large tables (96 permits, each checked), so the runs'
energies are given for the record and not as a saving or a loss.

On the workload the nine SRAMs take 7.87 mW (3.1: 5.38 mW) and the clock
network 11.18 mW (3.1: 11.69 mW). The SRAM accesses per cycle of the
workload by requester are listed below (``make sram-access``), from the
bench's 34,357 cycles at 8.333 ns (3.1: 29,343 cycles at 7.5 ns).

=========  ============  =============  ============  =============
Requester  4.0 reads     4.0 writes     3.1 reads     3.1 writes
=========  ============  =============  ============  =============
check      0.1257        0              0.1472        0
lookup     0.0419        0              0.0491        0
install    0.0038        0.0028         0.0045        0.0032
scrub      0.1806        0              0.1066        0
walk       0.0447        0              0.0262        0
scan       0.0818        0              0.0966        0
SPDP       0.0005        0.0002         0.0006        0.0002
clear      0              0.2242        0             0.1309
signature  0.0007        0              0.0008        0
all        0.4798        0.2272         0.4317        0.1343
=========  ============  =============  ============  =============

The static drop of the block's grid is at most 0.16 % on a rail at the
workload's power, which leaves 2.84 % of the 3 % limit to the chip above
the pins.

19.5 Signed-off Figures
-----------------------

The figures below come from signoff-39. Power and IR drop are estimates.

===========================================  =============================================
Figure                                       Value
===========================================  =============================================
Setup slack, func, slow                      +0.761 ns (+0.445 ns on the kit's Liberty)
Hold slack, func, slow and fast              +0.172 ns, +0.054 ns
Worst setup slack, shift, slow               +22.49 ns
Clock latency and skew of ``clk_core``       2.053 ns, 0.160 ns (slow)
Routed register arrivals of ``clk_core``     spread 0.171 ns (slow, late)
Port skew, slow                              0.072 ns
Power on the workload (estimate)             48.60 mW
Cells, synthesized and placed                48,154 and 60,628
Routed wire                                  4.65 m, none above Metal5
===========================================  =============================================
