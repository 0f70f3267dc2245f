# ==============================================================================
# report_placed.tcl  Placed timing and congestion at the slow corner
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage detail_place
read_constraints
estimate_parasitics -placement

set report_file [file join $layout_dir placed_timing.rpt]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Setup only: hold is repaired once the clock tree is built
with_output_to_variable summary {
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -max -digits 3
}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3
}

# Worst setup slack by unit pair. A unit is the run of u_ instances at the
# head of a register's name (u_tables.u_permits), or a port's interface.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[.*} $name "" name
    return "port $name"
  }
  set unit {}
  foreach part [lrange [split $name ./] 0 end-1] {
    if {![string match u_* $part]} break
    lappend unit $part
  }
  return [expr {[llength $unit] ? [join $unit .] : "top"}]
}

set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 2.0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {$slack < 0} { dict incr failing $key }
}
set units "Worst setup slack by unit (paths within 2 ns of failing)\n"
append units [format "%-60s %8s %6s  %s\n" "start -> end" "slack" "fail" "worst endpoint"]
foreach entry [lsort -real -index 1 [lmap {key value} $worst {list $key [lindex $value 0] [lindex $value 2]}]] {
  lassign $entry key slack endpoint
  set count [expr {[info exists failing] && [dict exists $failing $key] ? [dict get $failing $key] : 0}]
  append units [format "%-60s %8.3f %6d  %s\n" $key $slack $count $endpoint]
}

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# Global route for congestion only, not saved
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.3
set congestion_file [file join $layout_dir placed_congestion.rpt]
with_output_to_variable congestion {
  global_route -allow_congestion -congestion_report_file $congestion_file
}

# Overflow by region of the floorplan
set block [ord::get_db_block]
set middle [expr {([microns [[$block getCoreArea] xMin]] + [microns [[$block getCoreArea] xMax]]) / 2}]
set macro_boxes {}
set band_top 1e9
foreach inst [find_macros] {
  set box [$inst getBBox]
  set lx [microns [$box xMin]]
  set ux [microns [$box xMax]]
  lappend macro_boxes [list $lx [microns [$box yMin]] $ux [microns [$box yMax]]]
  set band_top [expr {min($band_top, [microns [$box yMin]])}]
  if {$ux < $middle} { set west_lx $lx; set west_ux $ux } else { set east_lx $lx; set east_ux $ux }
}

proc region_of {x y} {
  foreach box $::macro_boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} { return "over a macro" }
  }
  if {$y < $::band_top} { return "logic band" }
  if {$x > $::west_ux && $x < $::east_lx} { return "spine" }
  if {$x < $::west_lx || $x > $::east_ux} { return "side strip" }
  foreach {lx ux} [list $::west_lx $::west_ux $::east_lx $::east_ux] {
    if {$x - $lx < $::mouth_depth || $ux - $x < $::mouth_depth} { return "channel mouth" }
  }
  return "channel"
}

set overflow [dict create]
foreach region {"logic band" "spine" "side strip" "channel" "channel mouth" "over a macro"} {
  dict set overflow $region {0 0}
}
set file [open $congestion_file r]
set amount 0
while {[gets $file line] >= 0} {
  regexp {congestion:(\d+)} $line -> amount
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
    set region [region_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    lassign [dict get $overflow $region] edges tracks
    dict set overflow $region [list [incr edges] [incr tracks $amount]]
  }
}
close $file
set regions "Global route on the placement: overflow by region\n"
append regions [format "%-16s %8s %8s\n" region edges tracks]
dict for {region counts} $overflow {
  append regions [format "%-16s %8d %8d\n" $region {*}$counts]
}

set file [open $report_file w]
puts $file $summary
puts $file $units
puts $file $regions
foreach line [split $congestion \n] {
  if {[regexp {GRT-} $line]} { puts $file $line }
}
puts $file ""
puts $file $paths
close $file
puts $summary
puts $units
puts $regions
