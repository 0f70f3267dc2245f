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
# Pins of release 2.1
# ------------------------------------------------------------------------------

# The derivative keeps every signal pin of release 2.1 on its edge, in its
# order and on its layer and track. West and east pins keep their height
# beside the band. North and south pins move with the spine: the bus pins
# keep their distance from its east side, the control and test pins theirs
# from its west side, in whole sites. The table must name exactly the
# netlist's ports, and every pin must land inside its stretch.
if {$release_pin_table ne ""} {
  source [file join [file dirname [info script]] $release_pin_table]
  set listed [lsort [lmap pin $release_pins { lindex $pin 0 }]]
  set ports [lsort [concat $west $east $north $south]]
  if {$listed ne $ports} {
    error "pins: $release_pin_table and the netlist name different ports"
  }

  lassign $release_die old_width old_height
  lassign $release_spine old_spine_lx old_spine_ux
  set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set east_shift [expr {round(($spine_ux - $old_spine_ux) / $site_width) * $site_width}]
  set west_shift [expr {round(($spine_lx - $old_spine_lx) / $site_width) * $site_width}]
  set die_ux [microns [$die xMax]]
  set die_uy [microns [$die yMax]]
  puts [format "pins: spine %.2f to %.2f um, bus pins moved %.2f um, control pins %.2f um" \
    $spine_lx $spine_ux $east_shift $west_shift]

  # West and east groups move as a whole, in whole tracks, to the middle of
  # the band beside them
  set y_shift [dict create west 0.0 east 0.0]
  if {$release_pin_centre} {
    set track_pitch_y 0.42
    foreach side {west east} top [list $west_top $east_top] {
      set ys [lmap pin $release_pins {
        lassign $pin name layer x y width height
        set on_side [expr {$side eq "west" ? $x < $width : $x > $old_width - $width}]
        expr {$on_side ? $y : [continue]}
      }]
      set middle_old [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set middle_new [expr {($band_bottom + $top) / 2}]
      dict set y_shift $side [expr {round(($middle_new - $middle_old) / $track_pitch_y) * $track_pitch_y}]
    }
    puts [format "pins: west pins moved %.2f um, east pins %.2f um" [dict get $y_shift west] [dict get $y_shift east]]
  }

  set faults {}
  foreach pin $release_pins {
    lassign $pin name layer x y width height
    if {$x < $width} {
      set side west
      set y [expr {$y + [dict get $y_shift west]}]
      if {$y < $band_bottom || $y > $west_top} { lappend faults "$name at y $y" }
    } elseif {$x > $old_width - $width} {
      set side east
      set x [expr {$die_ux - ($old_width - $x)}]
      set y [expr {$y + [dict get $y_shift east]}]
      if {$y < $band_bottom || $y > $east_top} { lappend faults "$name at y $y" }
    } else {
      set side [expr {$y < $height ? "south" : "north"}]
      if {$side eq "north"} { set y [expr {$die_uy - ($old_height - $y)}] }
      if {$x >= $old_spine_lx} {
        set x [expr {$x + $east_shift}]
        if {$x < $spine_lx || $x > $spine_ux} { lappend faults "$name at x $x" }
      } else {
        set x [expr {$x + $west_shift}]
        if {$x < $spine_lx - $control_width || $x > $spine_lx} { lappend faults "$name at x $x" }
      }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
  }
  if {[llength $faults]} {
    error "pins: [llength $faults] pins outside their stretch: [lrange $faults 0 9]"
  }
  puts "pins: [llength $release_pins] pins placed from $release_pin_table"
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
