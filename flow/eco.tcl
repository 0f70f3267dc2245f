# ==============================================================================
# eco.tcl  Timing repair on the routed and filled database
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

define_corners slow fast
foreach lib $::env(LAYOUT_LIBS)      { read_liberty -corner slow $lib }
foreach lib $::env(LAYOUT_LIBS_FAST) { read_liberty -corner fast $lib }
read_db [file join $layout_dir final.odb]
set ::clock_tree_built 1
read_constraints
read_spef -corner slow [file join $layout_dir final_slow.spef]
read_spef -corner fast [file join $layout_dir final_fast.spef]

proc read_list {name} {
  set file [open [file join $::env(LAYOUT_KIT_LISTS) $name] r]
  set names [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $names
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set eco_setup_margin 0.0
set eco_hold_margin  0.05

# Cells that stand keep their places, so that only new and resized cells
# move in legalization
remove_fillers
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept $inst
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set hold_cells [read_list hold_cells.txt]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

foreach inst $kept { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
global_connect
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route, fill and save
# ------------------------------------------------------------------------------

set drc_file [file join $layout_dir eco_drc.rpt]
detailed_route -output_drc $drc_file -bottom_routing_layer Metal1 -top_routing_layer $max_signal_layer
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies

set antenna_faults [check_antennas]
if {$violations > 0 || $antenna_faults > 0} {
  error "eco: $violations router violations and $antenna_faults antenna violations remain"
}

write_stage final
