# ==============================================================================
# cts_hook.tcl  Tree builder options of the place and route tool
# ==============================================================================

# laypnr's tree builder spends skew on setup unless -max_skew bounds it,
# which moves the port registers off the mean arrival
lappend cts_options -max_skew $clock_max_skew

# The tree builder copies buffers that the design puts on the clock, the
# clock groups' buffers among them, and hangs the copies on other branches,
# which parts the groups again
lappend cts_options -no_gate_clones
