# ==============================================================================
# global_place.tcl  Constraint checks and first global placement
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage regions

read_constraints
check_constraints unstitched
check_macros
check_supplies

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# ------------------------------------------------------------------------------
# Read-data registers
# ------------------------------------------------------------------------------

# The SRAM read sets the clock, so each register that takes an A_DOUT pin is
# put in the rows just off the pin edge, at the pin's x, and held there while
# the rest is placed. Left to the placer they went up to 1 mm along the
# channel, toward their loads.
set read_rows 3
set held {}

foreach macro [find_macros] {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set edge [microns [$box yMin]]
    set away -1
  } else {
    set edge [microns [$box yMax]]
    set away 1
  }

  # Rows beside the pin edge, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[microns [$row_box xMax]] < [microns [$box xMin]] || [microns [$row_box xMin]] > [microns [$box xMax]]} continue
    set distance [expr {$away * (($away > 0 ? [microns [$row_box yMin]] : [microns [$row_box yMax]]) - $edge)}]
    if {$distance >= 0 && $distance < $read_rows * $row_height + $halo_pin} { lappend rows [list $distance $row] }
  }
  set rows [lmap entry [lsort -real -index 0 $rows] {lindex $entry 1}]

  # Registers in the order of their pins along the edge
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend registers [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] $inst]
      }
    }
  }

  # Each register takes the nearest row in which it lands within one width of
  # its pin, else the row where it lands furthest west.
  set free [lrepeat [llength $rows] 0.0]
  foreach entry [lsort -real -index 0 $registers] {
    lassign $entry pin_x inst
    set width [microns [[$inst getMaster] getWidth]]
    set best -1
    set index 0
    foreach row $rows {
      set row_lx [microns [[$row getBBox] xMin]]
      set x [expr {$row_lx + round(($pin_x - $width / 2 - $row_lx) / $site_width) * $site_width}]
      set x [expr {max($x, [lindex $free $index])}]
      if {$x + $width <= [microns [[$row getBBox] xMax]] && ($best < 0 || $x < $best_x)} {
        set best $index
        set best_x $x
      }
      if {$best == $index && $x - $pin_x < $width} break
      incr index
    }
    if {$best < 0} continue
    set row [lindex $rows $best]
    $inst setOrient [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
    $inst setLocation [dbu $best_x] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset free $best [expr {$best_x + $width}]
    lappend held $inst
  }
}
puts "global_place: [llength $held] read-data registers held at their SRAM pins"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port that switches meets a buffer first, inserted before placement so
# that placement and its repair time the ports as they are built. buffer_ports
# leaves out the ports under case analysis (scan_en, scan_mode), which get
# theirs by insert_buffer, as do the scan inputs once the chains are stitched.
buffer_ports -inputs -buffer_cell $port_buffer
buffer_ports -outputs -buffer_cell $port_buffer
puts "global_place: [buffer_unbuffered_inputs] port buffers"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The routability model sees only the signal layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set place_density 0.64
global_placement -density $place_density -routability_driven -timing_driven

# Read-data registers free for repair
foreach inst $held { $inst setPlacementStatus PLACED }

write_stage global_place
