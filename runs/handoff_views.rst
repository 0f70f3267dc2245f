=====================================
Hand-off views and their read-back
=====================================

1. Run
======

The block ``ddsfw_top`` goes to the chip as a hard macro with a GDS, an
abstract, timing models, a netlist, parasitics and constraints. Run
handoff-1 wrote these views from the routed and signed-off layout of commit
3870823 (the rel2 build of signoff-2) and read each of them back once. The
rel2 folders ``synth``, ``kit``, ``layout`` and ``handoff`` were copied into
``build/h_handoff``. Its layout stamps name the floorplan and settings
scripts of commit 3870823, which have changed since, so make was told to
take the final database, its three SPEF files and its GDS as built::

    make -j2 BUILD=build/h_handoff THREADS=4 -o build/h_handoff/layout/final.odb \
      -o build/h_handoff/layout/final_slow.spef -o build/h_handoff/layout/final_typ.spef \
      -o build/h_handoff/layout/final_fast.spef -o build/h_handoff/layout/final.gds \
      handoff handoff-check handoff-check-bad

Each target was run on its own with the same options, from an empty
``build/h_handoff/handoff``. On the closing build the targets are run
without the ``-o`` options. The SPEF files are the flow's own extraction of
commit 3870823, whose via resistance is known to be in the wrong unit. The
views and checks take whatever extraction the layout stage writes.

2. Views
========

The views written by ``make handoff`` are listed below. Every Liberty file
comes from a session of its own that holds one corner, and the timing
models are written from copies of the mode constraints without
``set_driving_cell``. The functional models equal those of rel2 but for
the library name. At every port compared in section 3, the shift models
time within 0.3 ps of the functional ones.

=============================  ===========  =================  ==========================
File                           Bytes        Mode and corner    Written by
=============================  ===========  =================  ==========================
``ddsfw_top.gds``              74,513,700   none               GDS merge, copied
``ddsfw_top.lef``              215,023      none               router, one session
``ddsfw_top.v``                10,182,027   none               router, same session
``ddsfw_top_func.sdc``         207,485      func               router, one session a mode
``ddsfw_top_shift.sdc``        207,896      shift              router, one session a mode
``ddsfw_top_func_slow.lib``    1,478,448    func, slow         router, one session each
``ddsfw_top_func_typ.lib``     1,485,945    func, typical      router, one session each
``ddsfw_top_func_fast.lib``    1,505,175    func, fast         router, one session each
``ddsfw_top_shift_slow.lib``   1,478,319    shift, slow        router, one session each
``ddsfw_top_shift_typ.lib``    1,485,813    shift, typical     router, one session each
``ddsfw_top_shift_fast.lib``   1,505,149    shift, fast        router, one session each
``ddsfw_top_slow.spef``        94,855,894   slow               extraction, copied
``ddsfw_top_typ.spef``         94,855,894   typical            extraction, copied
``ddsfw_top_fast.spef``        94,855,894   fast               extraction, copied
=============================  ===========  =================  ==========================

The constraints of each mode are now written after the slow SPEF has been
read. The reference registers of the port budgets are therefore chosen on
the extracted clock tree: ``sp_target_gen[6]`` of the participant table for
``clk_core`` and ``stage_one[21]`` of the pass-through for ``clk_pt``,
where rel2 took ``g_queue[2].entry[13]`` and ``stage_one[0]``. With the
hand-off netlist and fast SPEF, the worst functional setup slack at the fast
corner moves from +2.652 ns (rel2 constraints) to +2.664 ns. The slow
figures do not move. ``make handoff`` took 22.4 s of wall time: 1 s for
the abstract and netlist, 2 s for each SDC and 6 to 7 s for each Liberty
file, two sessions at a time.

3. Read-back
============

``make handoff-check`` ran 13 sessions in 13.1 s of wall time. KLayout read
the GDS and found one top cell, ``ddsfw_top``, with a layout for each of
the 75 cells placed in it and an outline of 2053.92 x 1580.04 um, the size
of the abstract. For each mode and corner the router read the hand-off
netlist with the kit's libraries, the corner's SPEF and the mode's SDC. The
SDC named no missing object, every port was constrained, and only 65 SRAM
outputs without a load had no parasitics (bits 48 to 61 of the four permit
ways and bits 53 to 61 of one endpoint SRAM). The hold slacks and the slow
functional setup slack repeat the layout's own final timing: +0.296 ns
setup and +0.209 ns hold at the slow corner, and +0.024 ns hold at the fast
corner. The shift setup slack at the slow corner is +22.687 ns against the
layout's +22.710 ns, which the constraints give when they are read ahead of
the parasitics, as in the layout's timing step.

A fresh session then read the abstract and the model of the same mode and
corner, placed the block as a macro at (40, 40) um in a wrapper 80 um
larger than the block, with a port of the same name on every pin, and timed
the wrapper against the mode's constraints for the models. All 452 pins are
in the abstract, the model and the netlist, each has a shape on the
outline, and 448 are timed in the wrapper as in the block, at every corner
and in both modes. The other four are the clock ports and the two ports
under case analysis, ``scan_en`` and ``scan_mode``.

The arcs were compared with the block's own timing on the 445 ports of the
ingress, verdict, reply, pass-through and scan interfaces. The clock
uncertainty was set to zero in both sessions. An input is given its setup
and hold time at the port and an output its late and early
clock-to-output time, each on its worst path, with derates and no input
driver. The tolerance is 10 ps. The sample below lists a few ports of each
interface. The functional rows hold the ingress, verdict, reply and
pass-through ports, and the shift rows the scan ports.

=============================  =====  =====  =======  ===========  ==========  ===========
Port                           Check  Mode   Corner   Liberty, ns  Block, ns   Diff., ps
=============================  =====  =====  =======  ===========  ==========  ===========
``s_axis_ingress_tvalid``      setup  func   slow     1.0704       1.0704      0.0
``s_axis_ingress_tvalid``      setup  func   typical  0.5918       0.5918      0.0
``s_axis_ingress_tvalid``      setup  func   fast     0.3423       0.3423      0.0
``s_axis_ingress_tvalid``      hold   func   slow     1.1979       1.1979      0.0
``s_axis_ingress_tvalid``      hold   func   typical  0.7274       0.7274      0.0
``s_axis_ingress_tvalid``      hold   func   fast     0.4720       0.4720      0.0
``s_axis_ingress_tready``      max    func   slow     5.2290       5.2237      +5.3
``s_axis_ingress_tready``      max    func   typical  3.1137       3.1136      +0.1
``s_axis_ingress_tready``      max    func   fast     1.9899       1.9894      +0.5
``m_axis_verdict_tvalid``      max    func   slow     2.7349       2.7342      +0.7
``m_axis_verdict_tvalid``      max    func   typical  1.6834       1.6830      +0.4
``m_axis_verdict_tvalid``      max    func   fast     1.1031       1.1024      +0.7
``m_axis_verdict_tvalid``      min    func   slow     2.3653       2.3654      -0.1
``m_axis_verdict_tvalid``      min    func   typical  1.4535       1.4535      0.0
``m_axis_verdict_tvalid``      min    func   fast     0.9497       0.9497      0.0
``m_axis_reply_tdata[31]``     max    func   slow     2.8353       2.8349      +0.4
``m_axis_reply_tdata[31]``     max    func   typical  1.7311       1.7310      +0.1
``m_axis_reply_tdata[31]``     max    func   fast     1.1137       1.1132      +0.5
``pt_in_data[0]``              setup  func   slow     -0.0484      -0.0484     0.0
``pt_in_data[0]``              setup  func   typical  -0.0462      -0.0462     0.0
``pt_in_data[0]``              setup  func   fast     -0.0268      -0.0269     +0.1
``pt_out_data[143]``           max    func   slow     1.8371       1.8364      +0.7
``pt_out_data[143]``           max    func   typical  1.1205       1.1202      +0.3
``pt_out_data[143]``           max    func   fast     0.7109       0.7103      +0.6
``scan_in[0]``                 setup  shift  slow     -0.7977      -0.7977     0.0
``scan_in[0]``                 setup  shift  typical  -0.4864      -0.4865     +0.1
``scan_in[0]``                 setup  shift  fast     -0.3190      -0.3190     0.0
``scan_out[7]``                max    shift  slow     1.9192       1.9187      +0.5
``scan_out[7]``                max    shift  typical  1.1749       1.1749      0.0
``scan_out[7]``                max    shift  fast     0.7552       0.7547      +0.5
``scan_out[7]``                min    shift  slow     1.6006       1.6006      0.0
``scan_out[7]``                min    shift  typical  0.9736       0.9736      0.0
``scan_out[7]``                min    shift  fast     0.6271       0.6272      -0.1
=============================  =====  =====  =======  ===========  ==========  ===========

Over all 890 comparisons of each session, the setup and hold times agree
within 0.1 ps, the early clock-to-output times within 0.5 ps, and the late
ones within -0.1 to +1.1 ps, with one exception. ``s_axis_ingress_tready``
is 5.3 ps late at the slow corner in both modes. Its cause was not
traced. The fast models carry the fast corner's own clock-to-output
(1.10 ns for ``m_axis_verdict_tvalid``, against 2.73 ns at the slow
corner).

4. Bad cases
============

``make handoff-check-bad`` failed both of its cases as required, in 0.5 s.
The fast functional model against the block's slow timing gave 861 faults,
the first two of which read::

    FAIL  arc m_axis_reply_tdata[0] max: model 1.0206, block 2.5221, difference -1.5015 ns
    FAIL  arc m_axis_reply_tdata[0] min: model 0.8883, block 2.2111, difference -1.3228 ns

An abstract with the pin ``scan_out[7]`` taken out gave five faults, the
last of which came twice::

    FAIL  pin scan_out[7] is in the model and not in the abstract
    FAIL  pin scan_out[7] of the block is missing from the abstract
    FAIL  wrapper: [WARNING ORD-2002] Liberty cell ddsfw_top pin scan_out[7] missing from LEF macro.
    FAIL  constraints: [WARNING STA-0366] port 'scan_out[7]' not found. Near it: scan_out[0] scan_out[1] scan_out[2].

A copy of the slow functional model without the arcs of
``s_axis_ingress_tvalid`` was run once by hand, outside make, and failed
with two faults::

    FAIL  untimed: s_axis_ingress_tvalid has no setup path in the wrapper and one in the block
    FAIL  untimed: s_axis_ingress_tvalid has no hold path in the wrapper and one in the block

No case was run for a macro that cannot be placed.

5. Limits
=========

``tick_1ms``, ``rst_core_n`` and ``rst_pt_n`` are bounded by
``set_max_delay -ignore_clock_latency``, and the models fold the clock
latency into their setup arcs. At the slow corner the model of
``rst_core_n`` gives a setup time of -1.29 ns where the block gives +0.36
ns. These three ports are therefore required to be timed, but their arcs
are not compared. A chip that times them from the slow models is
optimistic by 0.66 ns (``rst_pt_n``), 1.65 ns (``rst_core_n``) and 1.67 ns
(``tick_1ms``), and from the fast models by 0.26 to 0.66 ns.

No register lies inside the wrapper, so its port delays count from the
clock ports rather than from the mean register arrival, and the wrapper's
slacks are not the block's. Only the arc values are compared. The wrapper
was placed but not routed, so pin access was judged by a pin shape on the
outline alone. In handoff-1 the abstract blocked every layer up to
TopMetal2 over the whole outline, which would keep the chip's router off the
TopMetal2 that the chip owns. The views step now takes the TopMetal2
obstruction out, so that layer holds only the VDD and VSS pin stripes, and
a rerun of ``make handoff`` and ``make handoff-check`` on the same database
passed. The clock-tree arcs of the models were not compared
with the block's clock latency.

6. handoff-2: closing build
===========================

Run signoff-5 (commit 5bbaf9d) built the views with ``make handoff`` from
its own routed database and read each back with ``make handoff-check`` and
``make handoff-check-bad`` as part of ``make signoff``, without the ``-o``
options of handoff-1. Each Liberty file again came from a session that
loads one corner only. The flow's SPEF now carries the tech LEF's via
resistance (20 ohm a cut on Via1 to Via4), and the abstract leaves
TopMetal2 free outside the supply stripes. The files are listed below.

=============================  ===========
File                           Bytes
=============================  ===========
``ddsfw_top.gds``              73,908,810
``ddsfw_top.lef``              208,625
``ddsfw_top.v``                10,193,312
``ddsfw_top_func.sdc``         203,933
``ddsfw_top_shift.sdc``        204,344
``ddsfw_top_func_slow.lib``    1,485,265
``ddsfw_top_func_typ.lib``     1,539,905
``ddsfw_top_func_fast.lib``    1,526,241
``ddsfw_top_shift_slow.lib``   1,485,238
``ddsfw_top_shift_typ.lib``    1,539,938
``ddsfw_top_shift_fast.lib``   1,526,085
``ddsfw_top_slow.spef``        97,774,820
``ddsfw_top_typ.spef``         97,774,820
``ddsfw_top_fast.spef``        97,774,820
=============================  ===========

Every check passed. With the hand-off netlist, SPEF and constraints the
router's timer read a worst setup slack of +0.242 ns at the slow corner and
a worst hold slack of +0.028 ns at the fast corner in func mode, against
sign-off's +0.659 and +0.053 ns on its own extraction. In the wrapper all
448 timed ports of the block were timed at every corner in both modes. The
largest difference between a model arc and the block's own timing on each
interface is given below, in ps. Every other arc lies closer, and the
tolerance is 10 ps.

============  ==========  ==========  ==========  ==========  ==========  ==========
Interface     func slow   func typ    func fast   shift slow  shift typ   shift fast
============  ==========  ==========  ==========  ==========  ==========  ==========
Ingress       +6.0        +2.7        +2.3        +6.0        +2.7        +2.3
Verdict       +2.4        +0.8        +0.8        +2.4        +0.8        +0.8
Reply         +2.5        +0.8        +0.8        +2.5        +0.9        +0.8
Pass-through  +1.6        +0.9        +0.7        +1.6        +0.9        +0.7
Scan          +4.8        +3.2        +2.4        +4.7        +3.2        +2.3
============  ==========  ==========  ==========  ==========  ==========  ==========

The largest ingress difference is again on ``s_axis_ingress_tready`` at the
slow corner. The bad cases failed as required, the fast functional model
against the block's slow timing with ``FAIL  arc`` lines of up to 1.7 ns
and the abstract without ``scan_out[7]`` with the same five faults as in
handoff-1. The limits of section 5 still hold for the three control ports.

7. handoff-3: arcs of the control inputs
========================================

Run handoff-3 rebuilt the views from the release 1.0 database, the build of
run signoff-5 at commit 5bbaf9d, to correct the arcs of ``tick_1ms``,
``rst_core_n`` and ``rst_pt_n`` (section 5). The block bounds each of these
inputs with ``set_max_delay -ignore_clock_latency``, so its requirement is
the delay from the port to the first register plus that register's setup
or recovery time, against an ideal clock. The timing model writer times the
same path against the propagated clock and takes the capture latency off
the setup arc, which left the 1.0 models easier than the block.

The Liberty rule of ``flow/finish.mk`` now runs the writer into
``handoff/writer/`` and then ``flow/liberty_ports.tcl``, a router session
with the same corner, database, parasitics and mode constraints. The script
takes the ports and bounds of every ``set_max_delay -ignore_clock_latency``
from the constraints as the timer holds them, and rewrites the setup table
of each timed data edge of those ports by the rule below. An edge that
the block times and the model lacks is added. The script stops on any other
kind of arc on these ports, and on an edge that the model times and the
block does not.

* Each entry is the block's worst port-to-register delay plus the
  register's setup or recovery time, with no clock latency and no clock
  uncertainty, at the data transition of its column.
* Every row holds the same values, because the requirement does not depend
  on the clock transition at the pin. With 2.48 ns of transition on both
  clock ports, the required times of the three paths at the slow corner in
  func mode did not move (run once by hand).
* The values are rounded up to 10 fs, and the whole table is raised by the
  largest shortfall of linear interpolation found at the quarter points
  between the indices, which was 1.1 ps at most.

The writer emits no hold arc for the three ports, because the block declares
false hold paths from them, and none is added. The read-back now compares
them as a sixth interface, ``control``, within the 10 ps tolerance, and
fails any arc of theirs that is easier than the block even inside it. The
views were built and read back on a copy ``V`` of the signoff-5 build
folder, with one job at a time::

    make BUILD=V THREADS=4 -o V/layout/final.odb -o V/layout/final_slow.spef \
      -o V/layout/final_typ.spef -o V/layout/final_fast.spef -o V/layout/final.gds \
      handoff handoff-check handoff-check-bad

``make -n`` first showed no stage upstream of the final database. From an
empty ``V/handoff``, ``make handoff`` took 56.9 s, of which 5 to 6 s went to
each writer session and 2 to 3 s to each session of the script.
``make handoff-check`` took 27.6 s and ``make handoff-check-bad`` 0.9 s.
The writer's models equal the 1.0 models byte for byte, and the abstract,
netlist, GDS, SDC and SPEF equal those of 1.0. Each rebuilt Liberty file
differs from its 1.0 file in 37 lines, the four tables of the three ports
and one comment. The script reported, for example::

    liberty_ports: rst_core_n func  slow rise to clk_core at zero transition, writer  -1.22724, block  0.34156, raised by 0.00008
    liberty_ports: rst_pt_n   shift typ  rise to clk_pt   at zero transition, writer    1.4976, block  1.96840, raised by 0.00105

The setup arcs as the wrapper reads them are listed below, in ns, for the
1.0 views and the views of handoff-3, each against the block's own value
from the hand-off netlist and SPEF. The 1.0 views were read back by hand
with the same wrapper step, and each failed on exactly the six faults of
these three ports. In handoff-3 the worst differences of the other five
interfaces equal those of section 6.

==============  =====  =======  ========  =======  =========  ===============
Port            Mode   Corner   1.0 view  Block    handoff-3  1.0 easier by
==============  =====  =======  ========  =======  =========  ===============
``tick_1ms``    func   slow     -1.0267   0.6624   0.6625     1.6891
``tick_1ms``    func   typical  -0.6568   0.3931   0.3932     1.0499
``tick_1ms``    func   fast     -0.4377   0.2557   0.2558     0.6934
``rst_core_n``  func   slow     -1.2272   0.3416   0.3417     1.5688
``rst_core_n``  func   typical  -0.7741   0.2074   0.2075     0.9815
``rst_core_n``  func   fast     -0.5093   0.1383   0.1383     0.6476
``rst_pt_n``    func   slow     0.2040    0.9306   0.9310     0.7266
``rst_pt_n``    func   typical  0.1150    0.5712   0.5722     0.4562
``rst_pt_n``    func   fast     0.0791    0.3804   0.3808     0.3013
``tick_1ms``    shift  slow     -1.0266   0.6624   0.6625     1.6890
``tick_1ms``    shift  typical  -0.6568   0.3931   0.3932     1.0499
``tick_1ms``    shift  fast     -0.4377   0.2557   0.2558     0.6934
``rst_core_n``  shift  slow     3.6649    5.3482   5.3485     1.6833
``rst_core_n``  shift  typical  2.2417    3.3043   3.3050     1.0626
``rst_core_n``  shift  fast     1.4144    2.1295   2.1296     0.7151
``rst_pt_n``    shift  slow     2.4569    3.2025   3.2029     0.7456
``rst_pt_n``    shift  typical  1.4976    1.9684   1.9695     0.4708
``rst_pt_n``    shift  fast     0.9564    1.2704   1.2707     0.3140
==============  =====  =======  ========  =======  =========  ===============

In shift mode ``rst_core_n`` reaches every core flop directly, so its
requirement is larger there. ``make handoff-check-bad`` failed all three of
its cases as required. The new case, the writer's slow functional model,
gave these six faults and no other::

    FAIL  arc rst_core_n setup: model -1.2272, block 0.3416, difference -1.5688 ns
    FAIL  arc rst_core_n setup: model -1.2272 is easier than the block 0.3416
    FAIL  arc rst_pt_n setup: model 0.2040, block 0.9306, difference -0.7266 ns
    FAIL  arc rst_pt_n setup: model 0.2040 is easier than the block 0.9306
    FAIL  arc tick_1ms setup: model -1.0267, block 0.6624, difference -1.6891 ns
    FAIL  arc tick_1ms setup: model -1.0267 is easier than the block 0.6624

A copy of the rebuilt slow functional model with the ``rst_pt_n`` table
lowered by 3 ps was run once by hand, outside make, and failed on the
one-sided rule alone::

    FAIL  arc rst_pt_n setup: model 0.9276 is easier than the block 0.9306

A copy of the writer's slow functional model in which the arc of
``rst_pt_n`` was made a ``hold_rising`` arc stopped the script, which wrote
no model (run once by hand).

The views of handoff-3 replace the Liberty files of release 1.0. The 1.0
database and its release folder were not changed. The rule was not checked
against flat timing of a chip, interpolation was checked only at the
quarter points, and the ECO database of 1.1 was not built here.
