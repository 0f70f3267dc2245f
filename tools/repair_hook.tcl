# ==============================================================================
# repair_hook.tcl  Hold repair options of the place and route tool
# ==============================================================================

# laypnr's hold repair pads ends that already meet the margin as well, and
# aims past the margin. -hold_missed_only pads the ends under the margin alone.
lappend hold_repair_options -hold_missed_only
