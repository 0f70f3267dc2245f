# ==============================================================================
# spares.tcl  Spare cell clusters for metal-only ECOs
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# One cluster to each tile of the grid, named spare_<row>_<column>_<kind>
# with row 0 to the south. The checks know the spares by this prefix alone.
set spare_prefix      spare
set spare_columns     7
set spare_rows        6

# Kind and master of each cell of a cluster
set spare_mix {
  inv_0    sg13g2_inv_2
  inv_1    sg13g2_inv_2
  nand2_0  sg13g2_nand2_1
  nand2_1  sg13g2_nand2_1
  nor2_0   sg13g2_nor2_1
  nor2_1   sg13g2_nor2_1
  a21oi    sg13g2_a21oi_1
  o21ai    sg13g2_o21ai_1
  mux2     sg13g2_mux2_1
  buf      sg13g2_buf_2
  flop     sg13g2_dfrbpq_1
}
set spare_tie         sg13g2_tielo
set spare_tie_pin     L_LO
set spare_tie_fanout  8

# Clusters are packed in rows of this width, and kept this far from macro
# halos, channel mouths and the pass-through regions
set cluster_width     24.0
set clearance         10.0

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Halos, channel mouths, pass-through regions and the macros themselves
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
foreach inst [find_macros] {
  set box [$inst getBBox]
  lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc clear_of_keepouts {lx ly ux uy} {
  foreach box $::keepouts {
    lassign $box blx bly bux buy
    if {$lx < $bux + $::clearance && $blx - $::clearance < $ux &&
        $ly < $buy + $::clearance && $bly - $::clearance < $uy} { return 0 }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
  }
  return $pins
}

# Each tie holds at most the Liberty fanout limit, so the inputs are shared
# out over as many ties as that takes, in the order of the mix
set cluster {}
set ties 0
set tie_loads $spare_tie_fanout
foreach {kind name} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  set pins [input_pins $master]
  if {$tie_loads + [llength $pins] > $spare_tie_fanout} {
    lappend cluster tie_$ties $spare_tie $ties
    incr ties
    set tie_loads 0
  }
  incr tie_loads [llength $pins]
  lappend cluster $kind $name [expr {$ties - 1}]
}

# Offsets of each cell from the cluster's corner, packed in rows
set layout {}
set x 0.0
set row 0
foreach {kind name tie} $cluster {
  set width [microns [[$db findMaster $name] getWidth]]
  if {$x > 0 && $x + $width > $cluster_width} {
    set x 0.0
    incr row
  }
  dict set layout $kind [list $x [expr {$row * $row_height}]]
  set x [expr {$x + $width}]
}
set cluster_height [expr {($row + 1) * $row_height}]

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

# Each cluster goes to the centre of its tile or, where a macro, its halo or
# another keep-out covers the centre, to the nearest free place inside the
# tile. A tile with no free place gets none. Searching the tile rather than
# dropping it keeps clusters in the channels between the SRAMs.
set tile_width [expr {($core_ux - $core_lx) / $spare_columns}]
set tile_height [expr {($core_uy - $core_ly) / $spare_rows}]
set step_x [expr {4 * $site_width}]

set sites {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set tile_lx [expr {$core_lx + $column * $tile_width}]
    set tile_ly [expr {$core_ly + $row * $tile_height}]
    set centre_x [expr {$tile_lx + $tile_width / 2}]
    set centre_y [expr {$tile_ly + $tile_height / 2}]
    set best ""
    set best_distance 1e9
    for {set x $tile_lx} {$x + $cluster_width <= $tile_lx + $tile_width} {set x [expr {$x + $step_x}]} {
      for {set y $tile_ly} {$y + $cluster_height <= $tile_ly + $tile_height} {set y [expr {$y + $row_height}]} {
        set lx [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
        set ly [expr {$core_ly + ceil(($y - $core_ly) / $row_height - 1e-6) * $row_height}]
        set ux [expr {$lx + $cluster_width}]
        set uy [expr {$ly + $cluster_height}]
        if {$lx < $core_lx + $clearance || $ux > $core_ux - $clearance} continue
        if {$ly < $core_ly || $uy > $core_uy} continue
        set distance [expr {hypot(($lx + $ux) / 2 - $centre_x, ($ly + $uy) / 2 - $centre_y)}]
        if {$distance >= $best_distance || ![clear_of_keepouts $lx $ly $ux $uy]} continue
        set best [list $lx $ly]
        set best_distance $distance
      }
    }
    if {$best ne ""} { lappend sites [list $row $column {*}$best] }
  }
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Row orientation by lower edge
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

proc place_cell {inst x y} {
  set ly [dbu $y]
  $inst setOrient [expr {[info exists ::row_orient($ly)] ? $::row_orient($ly) : "R0"}]
  $inst setLocation [dbu $x] $ly
  $inst setPlacementStatus PLACED
}

# Every input pin goes to a tie net, and no output is connected. The gates
# and ties are dont_touch so that repair neither sizes nor removes them. The
# flop is left free, because the tree builder stops on a dont_touch flop.
# Its clock, data and reset are tied low, so it takes no clock and holds 0.
set counts [dict create]
set area 0.0
foreach site $sites {
  lassign $site row column lx ly
  set base "${spare_prefix}_${row}_${column}"
  set tie_nets {}
  foreach {kind name tie} $cluster {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master ${base}_$kind]
    if {$name eq $spare_tie} {
      set net [odb::dbNet_create $block ${base}_low_[llength $tie_nets]]
      [$inst findITerm $spare_tie_pin] connect $net
      lappend tie_nets $net
    } else {
      foreach pin [input_pins $master] {
        [$inst findITerm $pin] connect [lindex $tie_nets $tie]
      }
    }
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    lassign [dict get $layout $kind] dx dy
    place_cell $inst [expr {$lx + $dx}] [expr {$ly + $dy}]
    dict incr counts $name
    set area [expr {$area + [microns [$master getWidth]] * $row_height}]
  }
}
global_connect
check_supplies

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set total [tcl::mathop::+ {*}[dict values $counts]]
set cells [llength [$block getInsts]]
puts [format "spares: %d clusters on a %d x %d grid of %.1f x %.1f um tiles" \
  [llength $sites] $spare_columns $spare_rows $tile_width $tile_height]
dict for {master count} $counts {
  puts [format "spares: %5d %s" $count $master]
}
puts [format "spares: %d cells, %.1f um2, %.2f %% of %d placed cells" \
  $total $area [expr {100.0 * $total / $cells}] $cells]
foreach site $sites {
  lassign $site row column lx ly
  puts [format "spares: cluster %d %d at (%.2f %.2f)" $row $column $lx $ly]
}

write_stage spares
