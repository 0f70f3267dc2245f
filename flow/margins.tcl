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
# sign-off's cell Liberty swapped in. The figures are from the 7.5 ns layout
# of build base11 (the grade's RTL and flow), timed by sign-off's slack check
# at +0.502 ns in func mode at the slow corner.

# Ideal clocks, with the planned SRAM and gate offsets and the port buffers.
# Worst slack 0.411, which is 0.091 under sign-off. Eleven endpoints read
# more than the margin over their signed-off slack, the tick synchronizer's
# bound among them, whose slack ignores the clock.
set setup_margin(place) 0.30

# Worst slack 0.391, 0.111 under sign-off. Six endpoints read more than the
# margin over their own signed-off slack, by 0.321 ns at most.
set setup_margin(cts)   0.20

# Worst slack 0.529, 0.027 over sign-off, so the margin carries the stage.
# One endpoint reads more than the margin over its signed-off slack.
set setup_margin(grt)   0.15
