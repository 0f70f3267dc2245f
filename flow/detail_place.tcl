# ==============================================================================
# detail_place.tcl  Legal placement of every cell
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage repair

detailed_placement
optimize_mirroring

with_output_to_variable report { check_placement -verbose }
puts $report
if {[regexp -nocase {violation|error|fail} $report]} {
  error "detail_place: the placement is not legal"
}
check_macros
check_supplies

write_stage detail_place
