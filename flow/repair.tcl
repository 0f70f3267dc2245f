# ==============================================================================
# repair.tcl  Electrical and setup repair on the placement
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage spares
read_constraints

# Scan inputs reach their first flops only now
puts "repair: [buffer_unbuffered_inputs] port buffers"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# scan_en reaches every flop but is held at 0 by case analysis, and the
# repair leaves nets under case analysis unbuffered. The case is lifted for
# this step so that scan_en gets its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Global placement leaves a few cells over the macros, and the tie cells go
# to the SRAM pins they hold. Legalizing moved some of them 200 um, into the
# channel above or below, and cost up to 1 ns on their paths, so the cells
# are made legal before setup repair sees them.
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# Placement wires are estimates and the clock is still ideal. Setup repair
# aims past zero by the stage's written margin.
source [file join [file dirname [info script]] margins.tcl]
set placement_setup_margin $setup_margin(place)

repair_timing -setup -setup_margin $placement_setup_margin

global_connect
check_supplies

report_worst_slack -max -digits 3
report_tns -digits 3

write_stage repair
