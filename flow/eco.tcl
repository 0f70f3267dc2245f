# ==============================================================================
# eco.tcl  Timing repair on the routed and filled database
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]

# Two sessions, each timed as sign-off times one corner: setup at the slow
# corner on the final layout, then hold at the fast corner on the layout
# that the setup round routed and that was extracted again.
set eco_step $::env(ECO_STEP)

# Hold repair runs on a miss alone, and to zero: at a margin of 0.05 ns it
# added 737 hold buffers where no end missed hold (eco-trial-2). A miss that
# the new routes leave is taken by the next round.
set eco_hold_margin 0.0

# The detailed routes of a round read 6 to 9 ps worse than the repair's
# estimate of its new nets (eco-trial-2), so setup repair aims past zero
set eco_setup_margin 0.02

proc read_list {name} {
  set file [open [file join $::env(LAYOUT_KIT_LISTS) $name] r]
  set names [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $names
}

# Between the rounds openroad extracts the layout of the setup round, as
# sign-off extracts
if {$eco_step eq "extract"} {
  extract_signoff_parasitics [file join $layout_dir eco_setup.def] $layout_dir eco_setup {fast}
  exit 0
}

if {$eco_step eq "setup"} {
  read_signoff_timing $::env(LAYOUT_LIBS) [file join $layout_dir final.odb] \
    [file join $layout_dir final_slow.spef] $::env(LAYOUT_SDC)
} elseif {$eco_step eq "hold"} {
  read_signoff_timing $::env(LAYOUT_LIBS_FAST) [file join $layout_dir eco_setup.odb] \
    [file join $layout_dir eco_setup_fast.spef] $::env(LAYOUT_SDC)
} else {
  error "eco: no step $eco_step"
}
set_layer_parasitics
set_dont_use [read_list barred.txt]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

proc report_side {label side} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  puts "eco: $label, [string trim $text]"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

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
if {$eco_step eq "setup"} {
  # An ECO adds few cells to a core with room, so the repair must not stop
  # on the area that a few picoseconds cost
  set eco_price_hook [file join [file dirname [info script]] .. tools eco_price_hook.tcl]
  if {![file exists $eco_price_hook]} { error "eco: no hook file sets the area price of setup repair" }
  source $eco_price_hook

  report_side "before setup repair" max
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  report_side "after setup repair, new nets estimated" max
} else {
  # Hold repair sees the shift paths too, with the scan controls left free,
  # and may use the delay cells that every other step is barred from
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  report_side "before hold repair" min
  if {[sta::worst_slack -min] < 0.0} {
    set hold_cells [read_list hold_cells.txt]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_cells
    report_side "after hold repair, new nets estimated" min
  } else {
    puts "eco: hold met, no hold repair"
  }
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

foreach inst $kept { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
global_connect
global_route -end_incremental

# ------------------------------------------------------------------------------
# Route, fill and save
# ------------------------------------------------------------------------------

set drc_file [file join $layout_dir eco_${eco_step}_drc.rpt]
detailed_route -output_drc $drc_file -bottom_routing_layer Metal1 -top_routing_layer $max_signal_layer
set violations [detailed_route_num_drvs]
puts "eco: $eco_step round, $violations router violations"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies

set antenna_faults [check_antennas]
if {$violations > 0 || $antenna_faults > 0} {
  error "eco: $violations router violations and $antenna_faults antenna violations remain"
}

write_stage [expr {$eco_step eq "setup" ? "eco_setup" : "final"}]
