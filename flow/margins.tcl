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

# Figures are with flow/layer_rc.tcl at the slow corner in func mode. Each
# margin is the larger of the two excesses over sign-off given with it, plus
# 0.05 ns for the change from run to run, rounded up to 0.05 ns.

# Ideal clocks. Worst slack 0.789 against 0.687 signed off, so 0.102 over,
# and one of the stage's worst endpoints reads 0.210 over its own.
set setup_margin(place) 0.30

# Worst slack 0.492, which is 0.195 under sign-off, but one of the stage's
# worst endpoints reads 0.116 over its own signed-off slack.
set setup_margin(cts)   0.20

# Worst slack 0.401, which is 0.286 under sign-off, and the stage's worst
# endpoints read at most 0.078 over theirs. The router's timer reads about
# 0.3 ns worse than sign-off on the same extraction. No credit is taken for
# that, because it belongs to the tool version and not to the estimate.
set setup_margin(grt)   0.15
