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
# signed-off worst slack on the union of both worst-endpoint sets. The
# figures are from run signoff-4 (commit 43701e1), at the slow corner in func
# mode with flow/layer_rc.tcl, against 0.659 ns signed off.

# Ideal clocks. Worst slack 0.788, so 0.129 over sign-off. Single endpoints
# read up to 2.07 ns over their signed-off slack: the tick synchronizer's
# input and the clock-gate enables, whose slack follows the clock tree that
# this stage does not have yet. The margin covers the worst slack only.
set setup_margin(place) 0.30

# Worst slack 0.549, which is 0.110 under sign-off. One of the stage's
# worst endpoints reads 0.170 over its own signed-off slack.
set setup_margin(cts)   0.20

# Worst slack 0.403, which is 0.256 under sign-off, and the stage's worst
# endpoints read at most 0.057 over theirs. The router's timer reads about
# 0.3 ns worse than sign-off on the same extraction. No credit is taken for
# that, because it belongs to the tool version and not to the estimate.
set setup_margin(grt)   0.15
