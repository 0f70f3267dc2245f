===========================================
Large-Table Derivative: First Floorplan
===========================================

1. Synthesis
============

The first synthesis of level ``ddsfw_large`` (commit 35d889c, run
synth-large-1) gives 48,629 cells, 3.5 % over the planned 47,000 and well
under sign-off's bar of 70,500. The figures are listed below beside the
base design file of the same commit, whose netlist equals that of the 3.1
RTL.

==============  ===========  ===========
Figure          Base (3.1)   Large (4.0)
==============  ===========  ===========
Cells           44,866       48,629
Registers       10,090       10,858
Buffers         1,569        1,840
Cell and macro
area, um2       2,032,465    2,954,207
==============  ===========  ===========

The 768 new registers are the match queue of 8 (four more entries), the
wider slot index, addresses and scan counters, and the 128 more way codes.

2. Outline
==========

At the floorplan the cells take 1,078,002 um2 with every flop counted as its
scan flop, and the nine macros with their halos 2,171,115 um2. 52 % then
needs a core of about 4.24 mm2. The outline was set to 2,376 x 1,828 um
(aspect 1.2998), which gives a core of 2,355.84 x 1,803.06 um at (10.08,
11.34) and 51.91 % starting utilization. A first try at 2,367 x 1,821 um,
sized from the plan's estimate before synthesis, gave 52.78 %. The spine is
766.72 um wide. The east column reaches down to y = 208.56 um, so the band
lies below y = 198.56 um.

3. Floorplan at Global Placement and Global Route
=================================================

Run place-large-1 (``make layout``, 8 threads) took the netlist through
detailed placement in 18 s. The floorplan check passed every item. The
starting densities of the regions are listed below.

==========  ==================  ==========
Region      Starting density    Bound
==========  ==================  ==========
Band        49.9 %              65 %
Channels    46.4 %              65 %
Spine       52.0 %              65 %
==========  ==================  ==========

The region report puts 0.68 mm2 of cells in the spine (56.2 % of its rows
after spreading), 0.27 mm2 in the band (53.9 %), and the table units in the
channels beside their macros. The parser and the configuration unit fill
the band's south-west and south-east beside their pins; the extractor, the
checker, the match engine and the counters stand in the spine. 1,048 nets
of at most 64 pins cross the band's top. West and east pins moved as groups
to the middle of the band beside them, and none stands beside a macro.

Global routing ended with 1 track over the adjusted capacity and none over
the real tracks, at a gcell between the west column's lowest participant
macro and the band. The placed worst setup slack is +0.858 ns with the
written margin, and the global-route stage ends at +0.531 ns (slow) with
hold +0.125 ns (slow) and +0.044 ns (fast). The tree stage aims the SRAM
clocks 1.0 ns ahead of the mean register arrival of 2.112 ns; after the
balance stage the leads are 0.905 to 1.169 ns.

4. Pictures
===========

``runs/ddsfw_large_placed.png`` shows the placement and
``runs/ddsfw_large_routed.png`` the routed layout, both of the signed-off
layout of commit b7dcf16, whose floorplan and outline are those above
(runs/large_signoff.rst).

5. Not Checked Here
===================

The read paths, the clock spread and the sign-off figures of this layout
are in runs/large_signoff.rst.
