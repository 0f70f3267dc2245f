# ==============================================================================
# macros.tcl  SRAM columns, halos and channel blockages
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_box [list $core_lx $core_ly $core_ux $core_uy]

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

foreach inst [find_macros] {
  dict lappend by_role [macro_role $inst] $inst
}
foreach role {participant endpoint permit} count {3 2 4} {
  if {![dict exists $by_role $role] || [llength [dict get $by_role $role]] != $count} {
    error "macros: expected $count $role macros"
  }
}

# Column origins
set macro_width [microns [[[lindex [find_macros] 0] getMaster] getWidth]]
lassign [column_origins $core_lx $core_ux $macro_width] west_x east_x
puts [format "macros: west column at x %.2f, east column at x %.2f, spine %.2f um, strips %.2f um" \
  $west_x $east_x [expr {$east_x - $west_x - $macro_width}] [expr {$west_x - $core_lx}]]

# Each column takes its macros in name order within a role
set placed {}
foreach roles [list $west_column $east_column] x [list $west_x $east_x] {
  set insts {}
  set heights {}
  set pool $by_role
  foreach role $roles {
    set inst [lindex [dict get $pool $role] 0]
    dict set pool $role [lrange [dict get $pool $role] 1 end]
    lappend insts $inst
    lappend heights [microns [[$inst getMaster] getHeight]]
  }
  foreach inst $insts height $heights slot [column_slots $core_uy $heights] {
    lassign $slot y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed [list $inst $x $y $height $orient]
    puts [format "macros: %-12s %-48s %8.2f %8.2f %s" [macro_role $inst] [$inst getName] $x $y $orient]
  }
}

check_macros

# ------------------------------------------------------------------------------
# Rows and halos
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin

# Hard halos, narrow at the pin edge
foreach entry $placed {
  lassign $entry inst x y height orient
  create_blockage -region [halo_box $x $y $macro_width $height $orient $core_box]
}

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# Each column stands at its core edge, so routes leave a channel only at its
# spine end, or over the macros on Metal5. A partial blockage there keeps the
# placer from filling that mouth, where global routing otherwise overflows.
set mouth_density 25
set middle [expr {($core_lx + $core_ux) / 2}]
foreach entry $placed {
  lassign $entry inst x y height orient
  if {$orient ne "MX"} continue
  set bottom [expr {$y + $height + $halo_pin}]
  set top [expr {$bottom + $channel_width - 2 * $halo_pin}]
  set lx [expr {$x < $middle ? $x + $macro_width - $mouth_depth : $x}]
  create_blockage -region [list $lx $bottom [expr {$lx + $mouth_depth}] $top] -max_density $mouth_density
}

write_stage macros
