# ==============================================================================
# margins.tcl  Setup margins of the estimated stages
# ==============================================================================

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

set stage_database(place) detail_place
set stage_database(cts)   cts
set stage_database(grt)   grt

# ------------------------------------------------------------------------------
# Setup margins (ns)
# ------------------------------------------------------------------------------

# Each margin holds the stage's worst slack, less the margin, below the
# signed-off worst slack on the union of both worst-endpoint sets, with
# sign-off's cell Liberty swapped in (make margin-check). The figures of the
# grade's closing run are in runs/signoff_2_0.rst.

# Ideal clocks with the planned SRAM and gate offsets and the port buffers.
# Single endpoints may still read far over their signed-off slack: the tick
# synchronizer's input, whose bound ignores the clock, and paths that the
# tree stage's sizing later takes slack from.
# On the large tables' die the placement reads the worst endpoints up to
# 0.46 ns more optimistic than sign-off (signoff-33): the tree later delays
# the launch of the extractor's hash family by 0.25 ns over its capture, and
# long nets between the columns gain capacitance. The margin is 0.50 ns. Its
# repair also buffers the long nets on weak drivers between the columns,
# whose global-route estimate had read 10 % fast on the worst path.
set setup_margin(place) 0.50

# The built tree on placement estimates of the wires
set setup_margin(cts)   0.20

# Global-route estimates with the fitted per-layer RC
set setup_margin(grt)   0.15
