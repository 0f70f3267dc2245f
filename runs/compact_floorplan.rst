===================================
Floorplan of the Compact Derivative
===================================

1. Outline and Starting Point
=============================

Release 3.0 takes the 2.1 netlist into the chip's slot of 1,955 x 1,504 um.
The core is 1,934.40 x 1,477.98 um (4,030 sites, 391 rows), the nine macros
with their halos block 1,295,519 um2, and the 971,622 um2 of cells at the
floorplan (flops counted as their scan twins) start at 62.1 %. The macro
columns stand 10.08 um from the west and east core edges, so the spine
between them is 345.28 um wide and the band below the east column is
442.62 um high, against 522 um in the 2.x outline. The channels open into
the spine only.

Before any floorplan work, the 2.1 placement (the detailed placement of
release 2.0, which 2.1 keeps) was measured by unit and region with
``flow/region_report.py``. It placed 58 % of the cell area in the band, not
the three quarters that the plan's unit estimates gave, because the placer
had put most of the extractor, the match engine and the table logic into
the spine and the channels.

=========================  ========  ========  ========  ========  ========
2.1 placement (um2)        band      west ch.  spine     east ch.  strips
=========================  ========  ========  ========  ========  ========
Cells                      612,226   106,003   201,326   98,090    44,255
Density                    57.4 %    57.1 %    57.5 %    54.7 %    42.5 %
=========================  ========  ========  ========  ========  ========

Moved unchanged into the smaller band, the 2.1 band would start at about
66 % (612,226 um2 less the repair's share, over 861,546 um2 of rows).

2. Trials
=========

Each trial ran the flow from the floorplan to global routing with 4
threads. The band's starting density is that of the floorplan's cells at
their global placement, as the floorplan check reads it. The crossing nets
are those of 64 pins or fewer with pins both in the band and above it, in
the placed DEF (region report). The global router counts 1,266 tracks that
cross the band's top: the macros block Metal1 to Metal4 and Metal5 runs
east-west, so only the spine carries routes north and south there.

=====  =================================================  ======  =======  ======  ========  ================================
Trial  Regions                                            Band    Chan.    Spine   Crossing  Global route
=====  =================================================  ======  =======  ======  ========  ================================
T1     west tables in the west channels, foot and 62 um   59.0 %  66.1 %   57.0 %  2,446     failed, 2,256 nets on 1,266
       of spine; permits, sweeper and counters in the                                         tracks (GRT-1285)
       east channels, foot and 10 um of spine;
       extractor in the spine's middle
T2     T1 with the counters left free                     67.9 %  --       --      1,946     failed, 1,612 nets
T3     T2 with 100 um channels                            62.3 %  49.8 %   64.9 %  1,961     failed, 1,714 nets
T4     one region above the band (channels, west foot,    56.5 %  65.0 %   65.3 %  2,290     failed, 2,183 nets
       spine) for the table units, extractor, counters
T5     T4 with the counters left free                     67.3 %  --       --      1,989     failed, 1,815 nets
T6     none but the pass-through stages                   62.4 %  57.8 %   57.2 %  882       6 tracks over the adjusted
                                                                                              capacity, none over the tracks
T7     T6 with 100 um channels                            62.2 %  57.3 %   57.8 %  934       172 tracks over the adjusted
                                                                                              capacity
=====  =================================================  ======  =======  ======  ========  ================================

T1 is commit 4dbf6cb, and T6 is commit 148d266. The others were copies of
T1 with the settings changed as the table says, and were not committed.

3. Diagnosis
============

The placer keeps out of a region every cell that the region does not hold.
A fence that held the table units in their channels therefore also pushed
out the parts of the configuration, parser and checker that the free
placement puts at the foot of the spine, and the counters' and
participants' logic that it puts in the band's top rows. The units were
then split along the band's top, and the nets between them doubled or
tripled. T1's worst gcells lay at the spine ends of the channel mouths
(x = 799 to 806 um and 1,145 to 1,152 um) at up to 338 % of their
capacity, and along the band's top at x = 778 um.

Left unfenced (T6), the placer keeps the table units beside their macros
on its own. At global placement 99 % of the permit table's area lies in
the east channels and the spine, the endpoint table and match engine lie
wholly above the band, and 67 % of the participant table is in the west
channels and the spine. The third participant macro faces the band, so its
read-data registers and their logic sit in the band's top rows. The
extractor goes to the spine and the west channels (92 %), beside the
tables that it writes.

4. Result
=========

T6 is the floorplan of release 3.0. At global placement the band starts at
62.4 % (at most 65 %), the channels at 57.8 % and the spine at 57.2 %. The
placed worst slack at the slow corner on the kit's cell Liberty, with the
planned clock offsets, is +0.451 ns, over the placement margin of 0.30 ns
(T1 read +0.362 ns).
Global routing ends 6 tracks over the adjusted capacity and none over the
tracks, and detailed routing ends with no violation. Narrower channels
(T7) gave the band no room that it needed and raised the overflow.

Not tried: a different arrangement of the macros, and changes to the RTL's
long paths. The trials were judged at global routing alone; none of T1 to
T5 or T7 was routed in detail.
