# ==============================================================================
# eco_metal.tcl  Metal-only change on a routed database, from spare gates
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

set eco_step $::env(ECO_STEP)
set spare_prefix spare

# Branches longer than this are routed on Metal4 and Metal5
set long_branch 100.0
set long_layers Metal4-Metal5

proc find_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "eco: no instance $name in the database"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  error "eco: no net $name in the database"
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: [$inst getName] has no output"
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [string match "${::spare_prefix}_*_low_*" [$net getName]]}]
}

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Driver of a net, as an instance, or NULL for a port
proc driver_instance {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# A spare is free when its output is open and each input is on a tie
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || ![is_tie_net $net]} {
      return 0
    }
  }
  return 1
}

# Spare name: spare_<row>_<column>_<kind>[_<index>]
proc spare_kind {name} {
  if {![regexp "^${::spare_prefix}_(\\d+)_(\\d+)_(\[a-z0-9\]+?)(_\\d+)?$" $name -> row column kind]} { return "" }
  return $kind
}

proc spare_cluster {name} {
  regexp "^${::spare_prefix}_(\\d+)_(\\d+)_" $name -> row column
  return "$row $column"
}

# Cells as a list of name, master, place and orientation, fill included
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend state [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $state]
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

if {$eco_step eq "patch"} {
  read_libraries
  read_db $::env(ECO_START)
  set block [ord::get_db_block]
  set before [cell_state]
  source $::env(ECO_GATES)

  # Every net that gains or loses a pin is routed again
  set touched {}
  set spares_used {}
  set taps {}

  # Each gate's place is the mean of the drivers of the nets it taps and of
  # the pins that it will drive
  foreach {name kind pins} $eco_gates {
    set points {}
    foreach {pin net_name} $pins {
      set driver [driver_instance [find_net $net_name]]
      if {$driver eq "NULL"} { error "eco: tap $net_name has no driving instance" }
      lappend points [centre $driver]
    }
    foreach {inst_name pin target} $eco_moves {
      if {$target eq "gate:$name"} { lappend points [centre [find_instance $inst_name]] }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set target_point [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]

    # Nearest free spare of the kind, by name on a tie
    set best {}
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if {[spare_kind $inst_name] ne $kind || ![spare_is_free $inst]} continue
      if {[dict exists $spares_used $inst_name]} continue
      set gap [distance [centre $inst] $target_point]
      if {![llength $best] || $gap < [lindex $best 1] || ($gap == [lindex $best 1] && $inst_name < [[lindex $best 0] getName])} {
        set best [list $inst $gap]
      }
    }
    if {![llength $best]} { error "eco: no free spare of kind $kind for $name" }
    lassign $best spare gap
    dict set spares_used [$spare getName] 1
    set gate_spare($name) $spare
    puts [format "eco: gate %s on spare %s (cluster %s), %.1f um from its place" \
      $name [$spare getName] [spare_cluster [$spare getName]] $gap]

    # Only the inputs used come off the tie. Spares are held against repair,
    # which is lifted for the edit alone.
    $spare setDoNotTouch 0
    foreach {pin net_name} $pins {
      set iterm [find_iterm $spare $pin]
      set tie [$iterm getNet]
      if {![is_tie_net $tie]} { error "eco: [$spare getName]/$pin is not on a tie" }
      $iterm disconnect
      dict set touched [$tie getName] 1
      set net [find_net $net_name]
      $iterm connect $net
      dict set touched [$net getName] 1
      lappend taps [list $net_name [$spare getName] $pin]
    }
    set output [odb::dbNet_create $block eco21_$name]
    if {$output eq "NULL"} { error "eco: net eco21_$name exists" }
    [output_iterm $spare] connect $output
    dict set touched [$output getName] 1
    $spare setDoNotTouch 1
  }

  # Moved pins
  foreach {inst_name pin target} $eco_moves {
    set iterm [find_iterm [find_instance $inst_name] $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} { error "eco: $inst_name/$pin is open" }
    if {[string match gate:* $target]} {
      set new [find_net eco21_[string range $target 5 end]]
    } else {
      set new [find_net $target]
      lappend taps [list $target $inst_name $pin]
    }
    $iterm disconnect
    $iterm connect $new
    dict set touched [$old getName] 1
    dict set touched [$new getName] 1
    puts "eco: $inst_name/$pin moved from [$old getName] to [$new getName]"
  }

  # A metal-only change: every cell, fill too, stays as it was
  if {[cell_state] ne $before} { error "eco: the cells changed" }

  # Branch of each tap: from the nearest pin of its net to the pin it gains
  set file [open [file join $layout_dir eco_taps.txt] w]
  puts $file [format "# %-28s %-24s %-4s %-24s %9s" net gains pin driver length_um]
  foreach tap $taps {
    lassign $tap net_name inst_name pin
    set net [find_net $net_name]
    set inst [find_instance $inst_name]
    set length {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set gap [distance [centre [$iterm getInst]] [centre $inst]]
      if {$length eq {} || $gap < $length} { set length $gap }
    }
    set driver [driver_instance $net]
    puts $file [format "%-30s %-24s %-4s %-24s %9.1f" $net_name $inst_name $pin [$driver getName] $length]
  }
  close $file

  set file [open [file join $layout_dir eco_spares.txt] w]
  foreach name [lsort [array names gate_spare]] {
    set spare $gate_spare($name)
    puts $file [list $name [$spare getName] [[$spare getMaster] getName] {*}[spare_cluster [$spare getName]] {*}[centre $spare]]
  }
  close $file

  set file [open [file join $layout_dir eco_touched.txt] w]
  foreach name [lsort [dict keys $touched]] { puts $file $name }
  close $file
  puts "eco: [llength [array names gate_spare]] spares used, [expr {[llength $eco_moves] / 3}] pins moved, [dict size $touched] nets touched"

  write_stage eco_patch
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

if {$eco_step eq "route"} {
  read_libraries
  read_db [file join $layout_dir eco_patch.odb]
  set block [ord::get_db_block]
  set before [cell_state]
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

  set touched {}
  set file [open [file join $layout_dir eco_touched.txt] r]
  foreach name [split [read $file] \n] {
    if {$name ne ""} { dict set touched $name [find_net $name] }
  }
  close $file

  # Nets with a long branch keep to the upper layers. The router keeps a net
  # to a layer range by a command of its own, which its hook file holds.
  set eco_long_nets {}
  set file [open [file join $layout_dir eco_taps.txt] r]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign $line net_name inst_name pin driver length
    if {$length > $long_branch} { lappend eco_long_nets [plain [[find_net $net_name] getName]] }
  }
  close $file
  foreach name [dict keys $touched] {
    if {[string match eco21_* $name]} { lappend eco_long_nets $name }
  }
  set eco_long_nets [lsort -unique $eco_long_nets]
  if {[llength $eco_long_nets]} {
    set eco_route_hook [file join [file dirname [info script]] .. tools eco_route_hook.tcl]
    if {![file exists $eco_route_hook]} { error "eco: no hook file keeps the long nets on $long_layers" }
    source $eco_route_hook
    puts "eco: [join $eco_long_nets {, }] on $long_layers"
  }

  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  puts "eco: [dict size $touched] nets rerouted"

  set drc_file [file join $layout_dir eco_route_drc.rpt]
  detailed_route -output_drc $drc_file -bottom_routing_layer Metal1 -top_routing_layer $max_signal_layer
  set violations [detailed_route_num_drvs]
  set antenna_faults [check_antennas -report_file [file join $layout_dir eco_route_antenna.rpt]]
  puts "eco: $violations router violations, $antenna_faults antenna violations"

  if {[cell_state] ne $before} { error "eco: routing changed the cells" }
  write_stage eco_route

  # Wire length of each touched net by layer, from the routed DEF
  set file [open [file join $layout_dir eco_route.def] r]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set report [open [file join $layout_dir eco_layers.txt] w]
  puts $report [format "# %-22s %s" net "wire by layer, um"]
  foreach name [lsort [dict keys $touched]] {
    set lengths [dict create]
    set head [string first "\n    - $name " $text $start]
    if {$head < 0} { error "eco: net $name is not in eco_route.def" }
    set tail [string first ";\n" $text $head]
    set body [string range $text $head $tail]
    foreach {- layer x1 y1 x2 y2} [regexp -all -inline {(?:ROUTED|NEW) (Metal\d) \( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\*|-?\d+) (\*|-?\d+)} $body] {
      if {$x2 eq "*"} { set x2 $x1 }
      if {$y2 eq "*"} { set y2 $y1 }
      dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set fields [lmap {layer length} [lsort -stride 2 -index 0 $lengths] { format "%s %.1f" $layer [microns $length] }]
    puts $report [format "%-24s %s" $name [join $fields ", "]]
  }
  close $report
  if {$violations > 0 || $antenna_faults > 0} {
    error "eco: $violations router violations and $antenna_faults antenna violations remain"
  }
}
