# ==============================================================================
# floorplan.tcl  Outline, rows and tracks of the block
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_netlist

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
#
# Utilization is the standard-cell area at the floorplan over the core area
# outside the macros and their halos:
#
#   core_area = cell_area / target_utilization + blocked_area
#
# The cell area is measured on the netlist with every flop counted as its
# scan twin, because the swap follows this stage. The blocked area is the nine
# macros grown by their halos (halo_side on the back and the sides, halo_pin
# on the pin edge) and clipped to the core. Back-to-back macros sit exactly
# two side halos apart and channels are wider than two pin halos, so the
# halos never overlap and their areas add.
#
# With the die at die_aspect and margins mx (sides) and my (top and bottom):
#
#   die_aspect H^2 - 2 (mx + die_aspect my) H + 4 mx my - core_area = 0
#
# gives the die height H. The core width is rounded to whole sites, the die
# height follows from the die width, and the core takes the whole rows that
# fit in it, so the top margin may be up to a row wider.
#
# The spine keeps spine_width and the strips beside the columns take the rest
# of the width. Where the cells are too few to leave any strip, the core is
# widened to the columns and the spine, and utilization falls below the
# target, which the log states.
#
# For the netlist of 42,838 cells (9,929 flops) the cell area is 0.969 mm2
# and the blocked area 1.296 mm2, so the core needs 0.969 / 0.52 + 1.296 =
# 3.160 mm2. That gives a die of 2051.5 x 1577.9 um and a core of
# 2031.4 x 1553.6 um, with strips of 56 um beside the columns.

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
set core_width_min [expr {2 * $macro_width + $spine_width}]
set track_pitch_y 0.42

set blocked 0.0
for {set pass 0} {$pass < 6} {incr pass} {
  set core_area [expr {$cell_area / $target_utilization + $blocked}]
  set a $die_aspect
  set b [expr {-2 * ($margin_x + $die_aspect * $margin_y)}]
  set c [expr {4 * $margin_x * $margin_y - $core_area}]
  set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set core_width [expr {round(($die_aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
  set core_width [expr {max($core_width, ceil($core_width_min / $site_width) * $site_width)}]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {round($die_width / $die_aspect / $track_pitch_y) * $track_pitch_y}]
  set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
  set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  set blocked [blocked_area $core]
}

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
if {$core_width <= $core_width_min + $site_width} {
  puts "floorplan: the columns and the spine set the core width, so utilization is below target"
}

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
