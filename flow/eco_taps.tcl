# ==============================================================================
# eco_taps.tcl  Slack of each tapped net against its branch cost
# ==============================================================================

# Run in openroad on the start layout, once for each cell Liberty. A tap is
# taken when it is a register output, or when the worst setup slack through
# its net exceeds the delay that the new branch adds at its driver.

source [file join [file dirname [info script]] eco_timing.tcl]

set start_def $::env(ECO_START_DEF)
set spef      $::env(ECO_START_SPEF)
set taps_file $::env(ECO_TAPS)
set report    $::env(ECO_TAP_REPORT)
set library   $::env(ECO_TAP_LIBRARY)

# The branch is costed as the driver's resistance times the pin and wire it
# adds. The wire is the Manhattan length from the nearest pin of the net,
# lengthened for detours, at the most capacitive signal layer of the fit.
set detour        1.25
set wire_layers   {Metal2 Metal3 Metal4 Metal5}
set layer_rc_file [file join [file dirname [info script]] layer_rc.tcl]

# ------------------------------------------------------------------------------
# Wire capacitance
# ------------------------------------------------------------------------------

set wire_capacitance 0.0
set file [open $layer_rc_file r]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) .*-capacitance (\S+)} $line -> layer capacitance] && $layer in $wire_layers} {
    set wire_capacitance [expr {max($wire_capacitance, $capacitance)}]
  }
}
close $file
if {$wire_capacitance <= 0} { error "taps: no wire capacitance in $layer_rc_file" }

# ------------------------------------------------------------------------------
# Start layout
# ------------------------------------------------------------------------------

read_lef $::env(LAYOUT_TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(ECO_TAP_LIBS) { read_liberty $lib }
read_def $start_def
set ::clock_tree_built 1
read_spef $spef
check_annotation $spef
with_output_to_variable messages { read_sdc $::env(LAYOUT_SDC) }
if {[regexp -nocase {warning|error} $messages]} {
  puts $messages
  error "taps: $::env(LAYOUT_SDC) gave the warnings above"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set rows {}
set faults 0
set file [open $taps_file r]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign $line net_name inst_name pin_name driver_name length
  set net [get_nets -quiet [string map {\\ ""} $net_name]]
  if {[llength $net] != 1} { error "taps: no net $net_name" }

  set driver_pin {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { set driver_pin $pin }
  }
  if {$driver_pin eq ""} { error "taps: $net_name has no driving pin" }
  set driver_cell [get_property [get_cells -of_objects $driver_pin] ref_name]
  set register [expr {[llength [get_lib_pins -quiet */$driver_cell/CLK]] > 0}]
  set resistance [get_property [get_lib_pins */$driver_cell/[get_property $driver_pin lib_pin_name]] drive_resistance]

  # The pin that the branch reaches, on the cell it belongs to in the change
  set load_cell [get_property [get_cells [string map {\\ ""} $inst_name]] ref_name]
  set pin_capacitance [get_property [get_lib_pins */$load_cell/$pin_name] capacitance]
  if {$resistance eq "" || $pin_capacitance eq ""} { error "taps: no Liberty figures for $driver_cell or $load_cell/$pin_name" }

  set added [expr {$pin_capacitance + $wire_capacitance * $length * $detour}]
  set cost [expr {$resistance * $added}]

  set slack {}
  foreach pin [get_pins -of_objects $net] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && ($slack eq "" || $pin_slack < $slack)} { set slack $pin_slack }
  }
  if {$slack eq ""} { error "taps: no setup path through $net_name" }

  if {$register} {
    set verdict "register output"
  } elseif {$slack > $cost} {
    set verdict "slack above cost"
  } else {
    set verdict FAIL
    incr faults
  }
  lappend rows [format "%-20s %-18s %-16s %8.1f %8.2f %8.2f %8.3f %8.3f %8.3f  %s" \
    $net_name [get_full_name $driver_pin] $driver_cell $length [expr {$added * 1000}] $resistance \
    $slack $cost [expr {$slack - $cost}] $verdict]
}
close $file
if {![llength $rows]} { error "taps: $taps_file lists no tap" }

set file [open $report w]
puts $file "# Taps on the $library cell Liberty, slow corner, setup slack in ns"
puts $file [format "# %-18s %-18s %-16s %8s %8s %8s %8s %8s %8s  %s" \
  net driver cell length_um added_fF kohm slack cost margin verdict]
foreach row $rows { puts $file $row }
close $file
puts [join $rows \n]
puts "taps: [llength $rows] taps on the $library Liberty, $faults with less slack than their branch cost"
if {$faults} { error "taps: $faults taps cost more than their slack" }
