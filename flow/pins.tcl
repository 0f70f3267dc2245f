# ==============================================================================
# pins.tcl  Port placement by interface edge
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# ------------------------------------------------------------------------------
# Edge stretches
# ------------------------------------------------------------------------------

# Streams beside the logic band, bus in the spine, control west of it
set west_top [microns [$die yMax]]
set east_top [microns [$die yMax]]
set spine_lx [microns [$core xMin]]
set spine_ux [microns [$core xMax]]
set middle [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
foreach inst [find_macros] {
  set box [$inst getBBox]
  set lx [microns [$box xMin]]
  set ux [microns [$box xMax]]
  set ly [microns [$box yMin]]
  if {$ux < $middle} {
    set west_top [expr {min($west_top, $ly - $halo_side)}]
    set spine_lx [expr {max($spine_lx, $ux + $halo_side)}]
  } else {
    set east_top [expr {min($east_top, $ly - $halo_side)}]
    set spine_ux [expr {min($spine_ux, $lx - $halo_side)}]
  }
}
set band_bottom [microns [$core yMin]]
set control_width 300.0

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

set west  [ports_of [dict get $pin_sides west]]
set east  [ports_of [dict get $pin_sides east]]
set north [ports_of [dict get $pin_sides north]]
set south [ports_of [dict get $pin_sides south]]
set spine [ports_of $spine_pins]
set south_spine [lmap name $south {expr {$name in $spine ? $name : [continue]}}]
set south_control [lmap name $south {expr {$name in $spine ? [continue] : $name}}]
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north, [llength $south] south"

# ------------------------------------------------------------------------------
# Pins of the release slot
# ------------------------------------------------------------------------------

# A layout that drops into the slot of an earlier release takes every signal
# pin's layer, place and size from that release's table, and the edges and
# order follow. The table must name exactly the netlist's ports.
if {$release_pin_table ne ""} {
  source [file join [file dirname [info script]] $release_pin_table]
  set listed [lsort [lmap pin $release_pins { lindex $pin 0 }]]
  set ports [lsort [concat $west $east $north $south]]
  if {$listed ne $ports} {
    error "pins: $release_pin_table and the netlist name different ports"
  }
  foreach pin $release_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
  }
  puts "pins: [llength $release_pins] pins placed as in $release_pin_table"
  write_stage pins
  exit
}

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names $west -region left:$band_bottom-$west_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$east_top
set_io_pin_constraint -pin_names $north -region top:$spine_lx-$spine_ux
set_io_pin_constraint -pin_names $south_spine -region bottom:$spine_lx-$spine_ux
set_io_pin_constraint -pin_names $south_control -region bottom:[expr {$spine_lx - $control_width}]-$spine_lx

# Bus bits in order on both edges
foreach pattern $bus_pins {
  set_io_pin_constraint -pin_names [ports_of $pattern] -group -order
}

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers

write_stage pins
