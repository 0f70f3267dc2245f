# ==============================================================================
# cts_hook.tcl  Tree builder options of the place and route tool
# ==============================================================================

# laypnr's tree builder spends skew on setup unless -max_skew bounds it,
# which moves the port registers off the mean arrival
lappend cts_options -max_skew $clock_max_skew
