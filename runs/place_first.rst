==========================
First placement at 120 MHz
==========================

1. Run
======

The netlist of the depth-4 synthesis (42,838 cells, 9,929 registers) was
taken through ``make layout`` at commit d567200: floorplan, macros, pins,
scan swap, power grid, global placement, scan stitching, repair and
detailed placement, on 8 threads. The stages took about 40 s together,
reports and picture included.

2. Result
=========

Timing was read at the slow corner (1.08 V, 125 C) with 5% derates, the
constraints' 0.25 ns of setup uncertainty, scan flops and clock gates in,
and ideal clocks. The worst paths per pair of units are listed below.

==============================================  ==========
Path                                            Slack (ns)
==============================================  ==========
extractor to extractor (CRC-32 XOR tree)        +0.747
parser inline-QoS walk to extractor             +0.841
parser to parser                                +0.879
counters to counters                            +0.906
checker to permit table (probe address)         +0.920
participant SRAM read data                      +0.940
permit SRAM read data                           +0.975
endpoint SRAM read data                         +0.978
==============================================  ==========

The target before routing is -0.42 ns, so the placed design meets it by
1.17 ns and no RTL change was needed. The excerpt below is from
``placed_timing.rpt``::

    wns max 0.000
    tns max 0.000
    worst slack max 0.747

Hold reads -0.706 ns with ideal clocks. It is left to the clock-tree stage,
where the SRAM clocks are scheduled early.

3. Congestion and fixes
=======================

A global route on the placement, with a 0.3 layer adjustment, put 61 gcell
edges over capacity by 66 tracks in total. Of these, 58 tracks are in the
spine where the participant read data turns east, 4 at channel mouths and
2 in the logic band. None are in the channels or the side strips.

Two changes to the flow came from the paths and the picture before this
run. Legalizing after repair had moved cells by up to 220 um and cost about
1 ns, so cells are made legal before setup repair. Read-data registers had
drifted up to 1 mm from their SRAM pins, so they are held at the pins during
global placement. They now end within 25 um of their pins at the median and
54 um at worst.

4. Not checked
==============

The run reads per-layer R and C from the kit's published fit, not from an
extraction of this block. The placement setup margin of 0.15 ns has not yet
been compared with global route or sign-off. Clock trees, hold, routing and
IR drop are outside this run.
