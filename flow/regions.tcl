# ==============================================================================
# regions.tcl  Placement regions of the table units
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage power_grid

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# ------------------------------------------------------------------------------
# Floorplan areas
# ------------------------------------------------------------------------------

# Areas follow from the macros as placed. A channel lies between the pin
# halos of a facing pair, the spine between the side halos of the two
# columns from the band up, and a foot is the top of the band below a
# column, deep enough for the read-data rows of a macro whose pins face it.
set middle [expr {($core_lx + $core_ux) / 2}]
foreach side {west east} { dict set stacks $side {} }
foreach inst [find_macros] {
  set box [$inst getBBox]
  set side [expr {[microns [$box xMax]] < $middle ? "west" : "east"}]
  dict lappend stacks $side [list [microns [$box yMax]] $inst]
}

set areas [dict create]
set band_top $core_uy
foreach side {west east} {
  set stack [lmap entry [lsort -real -decreasing -index 0 [dict get $stacks $side]] { lindex $entry 1 }]
  set first [[lindex $stack 0] getBBox]
  set lx [microns [$first xMin]]
  set ux [microns [$first xMax]]
  dict set columns $side [list $lx $ux]

  set channel 0
  foreach upper [lrange $stack 0 end-1] lower [lrange $stack 1 end] {
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} continue
    set top [expr {[microns [[$upper getBBox] yMin]] - $halo_pin}]
    set bottom [expr {[microns [[$lower getBBox] yMax]] + $halo_pin}]
    dict set areas ${side}_channel_[incr channel] [list $lx $bottom $ux $top]
  }

  set last [[lindex $stack end] getBBox]
  set column_bottom [expr {[microns [$last yMin]] - $halo_side}]
  set band_top [expr {min($band_top, $column_bottom)}]
  dict set areas ${side}_foot [list $lx [expr {$column_bottom - $foot_depth}] $ux $column_bottom]
}

# ------------------------------------------------------------------------------
# Units by netlist distance
# ------------------------------------------------------------------------------

# Registers carry their unit in their name. Every other cell joins the unit
# of the nearest register through nets of at most unit_net_pins pins, so
# that clocks, resets and the scan enable join nothing. Registers that take
# an SRAM's read data are held at its pins by the placement stage and stay
# out of every region.
proc unit_of {name} {
  dict for {region settings} $::placement_regions {
    foreach unit [dict get $settings units] {
      if {[string match $unit.* $name]} { return $region }
    }
  }
  return ""
}

set read_registers {}
foreach macro [find_macros] {
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] { dict set read_registers [[$load getInst] getName] 1 }
  }
}

set unit [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set name [plain [$inst getName]]
  if {[string match *\$_* $name] || [string match u_* $name]} {
    dict set unit [$inst getName] [unit_of $name]
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set label [dict get $unit [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set members [$net getITerms]
      if {[llength $members] > $unit_net_pins} continue
      foreach member $members {
        set other [$member getInst]
        if {[dict exists $unit [$other getName]] || [[$other getMaster] getType] eq "BLOCK"} continue
        dict set unit [$other getName] $label
        lappend next $other
      }
    }
  }
  set frontier $next
}

# ------------------------------------------------------------------------------
# Spine sides
# ------------------------------------------------------------------------------

# Each table region takes its column's channels and foot, and a side of the
# spine as wide as its units need to start at the region density. The
# middle of the spine stays free, with the pass-through stages in it.
set db [ord::get_db]
proc cell_area {inst} {
  set master [$inst getMaster]
  if {[dict exists $::scan_flop_map [$master getName]]} {
    set master [$::db findMaster [dict get $::scan_flop_map [$master getName]]]
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

dict for {name settings} $placement_regions {
  dict set region_cells $name {}
  dict set region_area $name 0.0
}
foreach inst [$block getInsts] {
  if {[dict exists $read_registers [$inst getName]] || ![dict exists $unit [$inst getName]]} continue
  set name [dict get $unit [$inst getName]]
  if {$name eq ""} continue
  dict lappend region_cells $name $inst
  dict set region_area $name [expr {[dict get $region_area $name] + [cell_area $inst]}]
}

set spine_lx [expr {[lindex [dict get $columns west] 1] + $halo_side}]
set spine_ux [expr {[lindex [dict get $columns east] 0] - $halo_side}]
set spine_height [expr {$core_uy - $band_top}]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set middle_lx $spine_lx
set middle_ux $spine_ux
dict for {name settings} $placement_regions {
  set side [dict get $settings side]
  if {$side ni {west east}} continue
  set fixed 0.0
  foreach area [dict get $settings areas] {
    lassign [dict get $areas $area] lx ly ux uy
    set fixed [expr {$fixed + ($ux - $lx) * ($uy - $ly)}]
  }
  set need [expr {[dict get $region_area $name] / $region_density - $fixed}]
  set width [expr {max(0.0, ceil($need / $spine_height / $site_width) * $site_width)}]
  if {$side eq "west"} {
    set middle_lx [expr {$spine_lx + $width}]
    dict set areas spine_west [list $spine_lx $band_top $middle_lx $core_uy]
  } else {
    set middle_ux [expr {$spine_ux - $width}]
    dict set areas spine_east [list $middle_ux $band_top $spine_ux $core_uy]
  }
  dict lappend settings areas spine_$side
  dict set placement_regions $name $settings
  puts [format "regions: %s side of the spine %.2f um wide" $side $width]
}
if {$middle_ux - $middle_lx < $passthrough_region_width} {
  error [format "regions: the spine's middle is %.2f um wide, under the pass-through stages" [expr {$middle_ux - $middle_lx}]]
}
set stage_lx [expr {($middle_lx + $middle_ux - $passthrough_region_width) / 2}]
set stage_ux [expr {$stage_lx + $passthrough_region_width}]

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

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
    error "regions: [llength $insts] flops found for pass-through stage $pattern"
  }
  lappend stages $insts
}

set stage_boxes {}

# Boxes at half density a third and two thirds down the spine, sized for
# the scan flops that replace these
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach insts $stages name {stage_one stage_two} fraction {0.333 0.667} {
  set area 0.0
  foreach inst $insts { set area [expr {$area + [cell_area $inst]}] }
  set height [expr {ceil($area / $passthrough_region_density / $passthrough_region_width / $row_height) * $row_height}]
  set ly [expr {$core_uy - $fraction * $spine_height - $height / 2}]

  set region [odb::dbRegion_create $block passthrough_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $stage_lx] [dbu $ly] [dbu $stage_ux] [dbu [expr {$ly + $height}]]
  lappend stage_boxes [list $stage_lx $ly $stage_ux [expr {$ly + $height}]]
  foreach inst $insts { $region addInst $inst }
  puts [format "regions: %s, %d flops in %.1f x %.1f um at (%.1f %.1f)" \
    $name [llength $insts] $passthrough_region_width $height $stage_lx $ly]
}

# ------------------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------------------

# The spine's middle, less the two stage boxes, as whole rectangles
proc box_minus {box holes} {
  lassign $box lx ly ux uy
  set xs [list $lx $ux]
  foreach hole $holes { lappend xs [lindex $hole 0] [lindex $hole 2] }
  set xs [lsort -real -unique [lmap x $xs {expr {min(max($x, $lx), $ux)}}]]
  set pieces {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hlx hly hux huy
      if {$hlx < $right && $hux > $left} { lappend cuts [list $hly $huy] }
    }
    set bottom $ly
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut cut_ly cut_uy
      if {$cut_ly > $bottom} { lappend pieces [list $left $bottom $right $cut_ly] }
      set bottom [expr {max($bottom, $cut_uy)}]
    }
    if {$uy > $bottom} { lappend pieces [list $left $bottom $right $uy] }
  }
  return $pieces
}
set middle_boxes [box_minus [list $middle_lx $band_top $middle_ux $core_uy] $stage_boxes]

# A region holds its units' cells, and the placer keeps every other cell out
# of it until the placement stage ends and removes it. Each region is sized
# for its own units.
dict for {name settings} $placement_regions {
  set boxes [lmap area [dict get $settings areas] {dict get $areas $area}]
  if {[dict get $settings side] eq "middle"} { set boxes $middle_boxes }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set free 0.0
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$ux <= $lx || $uy <= $ly} continue
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    set free [expr {$free + ($ux - $lx) * ($uy - $ly)}]
  }
  foreach inst [dict get $region_cells $name] { $region addInst $inst }
  if {![llength [dict get $region_cells $name]]} { error "regions: no cell found for $name" }
  puts [format "regions: %-12s %6d cells %9.0f um2 in %9.0f um2 (%4.1f %%)" $name \
    [llength [dict get $region_cells $name]] [dict get $region_area $name] $free \
    [expr {100 * [dict get $region_area $name] / $free}]]
}

write_stage regions
