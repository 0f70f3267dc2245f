# ==============================================================================
# global_place.tcl  Constraint checks and first global placement
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage power_grid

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
# Pass-through stages
# ------------------------------------------------------------------------------

# The stages are found by name. Where the names differ, they are the sinks
# of the clk_pt net whose data comes from pt_in_data (stage one) or whose
# output goes to pt_out_data (stage two).
set clock_sinks {}
foreach iterm [[[$block findBTerm clk_pt] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend clock_sinks [$iterm getInst] }
}

proc port_on {inst pin pattern} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[string match $pattern [plain [$bterm getName]]]} { return 1 }
  }
  return 0
}

set stages {}
foreach pattern $passthrough_stages pin {D Q} port {pt_in_data* pt_out_data*} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} { lappend insts $inst }
  }
  if {[llength $insts] != $passthrough_flops / 2} {
    set insts [lmap inst $clock_sinks {expr {[port_on $inst $pin $port] ? $inst : [continue]}}]
  }
  if {[llength $insts] != $passthrough_flops / 2} {
    error "global_place: [llength $insts] flops found for pass-through stage $pattern"
  }
  lappend stages $insts
}

# Stage boxes a third and two thirds down the spine, at half density
set region_width 200.0
set region_density 0.5

set middle [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
foreach inst [find_macros] {
  set box [$inst getBBox]
  if {[microns [$box xMax]] < $middle} { set spine_lx [microns [$box xMax]] }
  if {[microns [$box xMin]] > $middle} { set spine_ux [microns [$box xMin]] }
}
set spine_center [expr {($spine_lx + $spine_ux) / 2}]
set core_top [microns [$core yMax]]
set core_height [expr {$core_top - [microns [$core yMin]]}]

foreach insts $stages name {stage_one stage_two} fraction {0.333 0.667} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set height [expr {ceil($area / $region_density / $region_width / $row_height) * $row_height}]
  set lx [expr {$spine_center - $region_width / 2}]
  set ly [expr {$core_top - $fraction * $core_height - $height / 2}]

  set region [odb::dbRegion_create $block passthrough_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu [expr {$lx + $region_width}]] [dbu [expr {$ly + $height}]]
  foreach inst $insts { $region addInst $inst }
  puts [format "global_place: %s, %d flops in %.1f x %.1f um at (%.1f %.1f)" \
    $name [llength $insts] $region_width $height $lx $ly]
}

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

set place_density 0.60
global_placement -density $place_density -routability_driven -timing_driven

# Read-data registers free for repair
foreach inst $held { $inst setPlacementStatus PLACED }

write_stage global_place
