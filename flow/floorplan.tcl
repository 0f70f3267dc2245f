# ==============================================================================
# floorplan.tcl  Outline, rows and tracks of the block
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_netlist

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
#
# The die is the outline frozen with the RTL. Utilization is the
# standard-cell area at the floorplan, with every flop counted as its scan
# twin because the swap follows this stage, over the core area outside the
# nine macros and their halos. Back-to-back macros sit exactly two side halos
# apart and channels are wider than two pin halos, so the halos never overlap
# and their areas add.
#
# The core keeps core_margin on each side, rounded up to whole sites and
# rows, and takes the whole rows that fit, so the top margin may be up to a
# row wider. For the netlist of 42,838 cells (9,929 flops) at the freeze the
# cell area was 0.973 mm2 and the blocked area 1.296 mm2, which gives 52.0%
# in a core of 2033.76 x 1557.36 um.

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getClass] eq "CORE"} { set site $candidate }
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set cell_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    incr macro_count
    continue
  }
  if {[dict exists $scan_flop_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_flop_map [$master getName]]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {$macro_count != [llength $west_column] + [llength $east_column]} {
  error "floorplan: $macro_count macros in the netlist"
}

set participant [$db findMaster $participant_master]
set table [$db findMaster $table_master]
set macro_width [microns [$table getWidth]]
set role_height [dict create \
  participant [microns [$participant getHeight]] \
  endpoint    [microns [$table getHeight]] \
  permit      [microns [$table getHeight]]]

proc column_heights {roles} {
  set heights {}
  foreach role $roles { lappend heights [dict get $::role_height $role] }
  return $heights
}

proc blocked_area {core} {
  lassign $core core_lx core_ly core_ux core_uy
  set area 0.0
  foreach roles [list $::west_column $::east_column] x [column_origins $core_lx $core_ux $::macro_width] {
    set heights [column_heights $roles]
    foreach slot [column_slots $core_uy $heights] height $heights {
      lassign $slot y orient
      lassign [halo_box $x $y $::macro_width $height $orient $core] lx ly ux uy
      set area [expr {$area + ($ux - $lx) * ($uy - $ly)}]
    }
  }
  return $area
}

# Rows start on a multiple of the row height from the die origin and sites
# on a multiple of the site width, so each margin is rounded up to those.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set track_pitch_y 0.42
set core_width_min [expr {2 * $macro_width + $spine_width}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
if {$core_width < $core_width_min} {
  error "floorplan: the frozen outline leaves a core narrower than the columns and the spine"
}
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area $core

# Figures of the outline as built
set built [$block getCoreArea]
set core [list [microns [$built xMin]] [microns [$built yMin]] [microns [$built xMax]] [microns [$built yMax]]]
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
set blocked [blocked_area $core]
set utilization [expr {$cell_area / ($core_width * $core_height - $blocked)}]

puts [format "floorplan: cell area at floorplan  %10.0f um2 (flops as scan flops)" $cell_area]
puts [format "floorplan: blocked by macros+halo %10.0f um2" $blocked]
puts [format "floorplan: die                    %8.2f x %8.2f um (aspect %.4f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: core                   %8.2f x %8.2f um at (%.2f %.2f)" $core_width $core_height [lindex $core 0] [lindex $core 1]]
puts [format "floorplan: utilization            %8.2f %% (target %.0f %%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Metal1 to Metal5 share the site grid in x and a ninth of a row in y, so
# every cell pin lies on a track of each layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

write_stage floorplan
