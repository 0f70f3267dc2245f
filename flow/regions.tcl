# ==============================================================================
# regions.tcl  Placement regions of the pass-through stages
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
# Spine
# ------------------------------------------------------------------------------

# The spine runs between the side halos of the two columns, from the band up
set middle [expr {($core_lx + $core_ux) / 2}]
set spine_lx $core_lx
set spine_ux $core_ux
set band_top $core_uy
foreach inst [find_macros] {
  set box [$inst getBBox]
  if {[microns [$box xMax]] < $middle} {
    set spine_lx [expr {max($spine_lx, [microns [$box xMax]] + $halo_side)}]
  } else {
    set spine_ux [expr {min($spine_ux, [microns [$box xMin]] - $halo_side)}]
  }
  set band_top [expr {min($band_top, [microns [$box yMin]] - $halo_side)}]
}
set spine_height [expr {$core_uy - $band_top}]
set stage_lx [expr {($spine_lx + $spine_ux - $passthrough_region_width) / 2}]
set stage_ux [expr {$stage_lx + $passthrough_region_width}]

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

# Boxes at half density a third and two thirds down the spine
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach insts $stages name {stage_one stage_two} fraction {0.333 0.667} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set height [expr {ceil($area / $passthrough_region_density / $passthrough_region_width / $row_height) * $row_height}]
  set ly [expr {$core_uy - $fraction * $spine_height - $height / 2}]

  set region [odb::dbRegion_create $block passthrough_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $stage_lx] [dbu $ly] [dbu $stage_ux] [dbu [expr {$ly + $height}]]
  foreach inst $insts { $region addInst $inst }
  puts [format "regions: %s, %d flops in %.1f x %.1f um at (%.1f %.1f)" \
    $name [llength $insts] $passthrough_region_width $height $stage_lx $ly]
}

write_stage regions
