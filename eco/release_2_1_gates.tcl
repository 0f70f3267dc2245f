# ==============================================================================
# release_2_1_gates.tcl  Gate-level change of release 2.1 on the 2.0 netlist
# ==============================================================================

# Names are those of the 2.0 final database, which make rebuilds byte for
# byte. Each entry of eco_gates is taken from the nearest free spare of its
# kind: name, kind, and each used input pin with the net it taps. Each entry
# of eco_moves takes an instance pin off its net and onto another net, or
# onto the output of a gate above (gate:NAME).

# ------------------------------------------------------------------------------
# Counter 11
# ------------------------------------------------------------------------------

# The 2.0 truncation term is NOR3(not_dds, malformed, length term), and the
# event register's AND gate takes it with the flush. The spare NOR2 forms
# the term without malformed, from the same length term, for that AND gate
# alone. The NOR3 keeps its three other loads (frame-end drop, malformed
# and fragment terms), whose functions the change leaves as they were.
set eco_gates {
  truncated  nor2  {A u_parser.not_dds  B _07037_}
}

# ------------------------------------------------------------------------------
# Header flag
# ------------------------------------------------------------------------------

# ip_header is set by every IPv4 first word that is read, accepted or not.
# Its gate is a21oi(A1 = !ip_header, A2 = !(accepted & load), B1 = start),
# and A2 moves to net16549, the inverted load enable of the IPv4 length
# registers. The NAND2 that formed the old A2 is left with no load.
set eco_moves {
  _66624_  A   gate:truncated
  _66107_  A2  net16549
}
