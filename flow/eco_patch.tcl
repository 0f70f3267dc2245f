# ==============================================================================
# eco_patch.tcl  Functional change on the released routed database
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

set eco_step $::env(ECO_STEP)
set eco_prefix eco1

proc read_list {name} {
  set file [open [file join $::env(LAYOUT_KIT_LISTS) $name] r]
  set names [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $names
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

# Net of a reference written by the cone script: a new net, an existing
# instance pin or a port bit
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    net {
      set net [$block findNet $first]
    }
    pin {
      set net [[find_iterm [find_instance $first] $second] getNet]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} { error "eco: no port $first" }
      set net [$bterm getNet]
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
  if {$net eq "NULL"} { error "eco: reference $reference has no net" }
  return $net
}

proc is_antenna_diode {inst} {
  return [string match *antenna* [[$inst getMaster] getName]]
}

# Loads of a net that carry a function: diodes do not count
proc functional_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_antenna_diode [$iterm getInst]]} { incr loads }
  }
  incr loads [llength [$net getBTerms]]
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_combinational {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return 0 }
  set cell [get_lib_cells [$master getName]]
  if {[get_property $cell is_sequential]} { return 0 }
  if {[string match *tie* [$master getName]]} { return 0 }
  return 1
}


# Wires of the touched nets are taken off and the nets routed again, with
# antenna repair where a new route breaks the rule
proc reroute {touched step} {
  set layout_dir $::layout_dir
  set max_signal_layer $::max_signal_layer
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  puts "eco: [dict size $touched] nets rerouted"
  set file [open [file join $layout_dir ${step}_rerouted.txt] w]
  foreach name [lsort [dict keys $touched]] { puts $file $name }
  close $file

  set drc_file [file join $layout_dir ${step}_drc.rpt]
  set antenna_file [file join $layout_dir ${step}_antenna.rpt]
  detailed_route -output_drc $drc_file -bottom_routing_layer Metal1 -top_routing_layer $max_signal_layer
  set violations [detailed_route_num_drvs]
  set antenna_faults [check_antennas -report_file $antenna_file]
  puts "eco: $violations router violations, $antenna_faults antenna violations"

  # Long rerouted nets can break the antenna rule again
  set antenna_diode sg13g2_antennanp
  for {set round 0} {$antenna_faults > 0 && $round < 3} {incr round} {
    repair_antennas $antenna_diode -ratio_margin 10
    detailed_route -output_drc $drc_file -bottom_routing_layer Metal1 -top_routing_layer $max_signal_layer
    set violations [detailed_route_num_drvs]
    set antenna_faults [check_antennas -report_file $antenna_file]
    puts "eco: antenna round [expr {$round + 1}], $violations router violations, $antenna_faults antenna violations"
  }
  if {$violations > 0 || $antenna_faults > 0} {
    write_stage ${step}_failed
    error "eco: $violations router violations and $antenna_faults antenna violations remain"
  }
}

# ------------------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------------------

if {$eco_step eq "netlist"} {
  read_libraries
  read_db $::env(ECO_START)
  source $::env(ECO_CONE)
  set block [ord::get_db_block]

  set file [open [file join $layout_dir eco_start_insts.txt] w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  close $file

  foreach name $eco_nets {
    if {[odb::dbNet_create $block $name] eq "NULL"} { error "eco: net $name exists" }
  }

  # Every net that gains or loses a pin is routed again
  set touched {}

  foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "eco: instance $name exists" }
    foreach pin $pins {
      lassign $pin pin_name reference
      set net [reference_net $reference]
      [find_iterm $inst $pin_name] connect $net
      dict set touched [$net getName] 1
    }
  }

  # New registers take the clock and scan enable of a register of their cone
  # in a chain that is not the longest, and follow it in that chain. The
  # chain listing is written again with them.
  set plan [open $::env(ECO_SCAN_PLAN) r]
  set chains {}
  foreach line [split [read $plan] \n] {
    if {$line ne ""} { dict lappend chains [lindex $line 0] [lindex $line 1] }
  }
  close $plan
  set longest 0
  dict for {chain names} $chains {
    if {$chain != 7} { set longest [expr {max($longest, [llength $names])}] }
  }
  foreach register $eco_registers {
    lassign $register name neighbours
    set inst [find_instance $name]
    set chosen {}
    foreach neighbour $neighbours {
      dict for {chain names} $chains {
        set position [lsearch -exact $names $neighbour]
        if {$chain != 7 && $position >= 0 && $position < [llength $names] - 1 && [llength $names] < $longest} {
          set chosen [list $chain $position $neighbour]
          break
        }
      }
      if {[llength $chosen]} break
    }
    if {![llength $chosen]} { error "eco: no chain takes the new register $name" }
    lassign $chosen chain position neighbour
    set beside [find_instance $neighbour]
    set follower [find_instance [lindex [dict get $chains $chain] $position+1]]
    foreach pin {CLK SCE} {
      set net [[find_iterm $beside $pin] getNet]
      [find_iterm $inst $pin] connect $net
      dict set touched [$net getName] 1
    }
    set follower_data [find_iterm $follower SCD]
    set chain_net [$follower_data getNet]
    $follower_data disconnect
    [find_iterm $inst SCD] connect $chain_net
    $follower_data connect [[find_iterm $inst Q] getNet]
    dict set touched [$chain_net getName] 1
    dict set chains $chain [linsert [dict get $chains $chain] $position+1 $name]
    dict set beside_of $name $neighbour
    puts "eco: new register $name in chain $chain after $neighbour"
  }
  set plan [open [file join $layout_dir scan_chains.txt] w]
  dict for {chain names} $chains {
    foreach name $names { puts $plan "$chain $name" }
  }
  close $plan
  set file [open [file join $layout_dir eco_registers.txt] w]
  foreach register $eco_registers {
    set name [lindex $register 0]
    puts $file [list $name [dict get $beside_of $name]]
  }
  close $file

  # Register inputs move to their new cones
  set old_nets {}
  foreach endpoint $eco_endpoints {
    lassign $endpoint inst_name pin_name reference
    set iterm [find_iterm [find_instance $inst_name] $pin_name]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference]
    if {$old_net ne "NULL"} {
      lappend old_nets $old_net
      dict set touched [$old_net getName] 1
    }
  }

  # Dead gates of the old cones, back to the first gate that still has a
  # load. Diodes on a dead net go with it.
  set removed {}
  set work [lmap net $old_nets { $net getName }]
  while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [functional_loads $net] > 0} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![is_combinational $inst]} continue
      set dead 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [functional_loads [$iterm getNet]] > 0} { set dead 0 }
      }
      if {!$dead} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend work [[$iterm getNet] getName]
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_antenna_diode $inst]} {
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set file [open [file join $layout_dir eco_touched.txt] w]
  foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} { puts $file $name }
  }
  close $file

  set file [open [file join $layout_dir eco_removed.txt] w]
  foreach entry [lsort -index 0 $removed] { puts $file [join $entry " "] }
  close $file
  puts "eco: [llength $eco_cells] cells added, [llength $removed] cells removed, [llength $eco_endpoints] register inputs moved"

  write_stage eco_netlist
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

if {$eco_step eq "place"} {
  read_stage eco_netlist
  set block [ord::get_db_block]

  # Fill is taken out here and put back after routing, where no new cell
  # or diode stands
  set file [open [file join $layout_dir eco_fillers.txt] w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  close $file
  remove_fillers

  # Each new cell starts at the mean of the pins it connects to, repeated so
  # that cells between new cells settle too
  set new_insts {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { lappend new_insts $inst }
  }
  set file [open [file join $layout_dir eco_registers.txt] r]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set inst [find_instance [lindex $line 0]]
    set start($inst) [[find_instance [lindex $line 1]] getLocation]
    set fixed_start($inst) 1
  }
  close $file
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
      if {[info exists fixed_start($inst)]} continue
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[$other_inst isPlaced]} {
            lassign [$other_inst getLocation] x y
          } elseif {[info exists start($other_inst)]} {
            lassign $start($other_inst) x y
          } else {
            continue
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} { set start($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
  }
  foreach inst $new_insts {
    if {![info exists start($inst)]} { error "eco: [$inst getName] has no placed neighbour" }
  }
  foreach inst $new_insts {
    $inst setLocation {*}$start($inst)
    $inst setPlacementStatus PLACED
  }

  # Only new cells move in legalization
  set new_names {}
  foreach inst $new_insts { dict set new_names [$inst getName] 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set moved 0
  foreach inst $new_insts {
    lassign $start($inst) x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
  }
  puts "eco: [llength $new_insts] new cells placed, largest move from the start [format %.1f [microns $moved]] um"

  global_connect
  with_output_to_variable report { check_placement -verbose }
  if {[regexp -nocase {violation|error|fail} $report]} {
    puts $report
    error "eco: the placement is not legal"
  }
  check_supplies
  write_stage eco_place
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

if {$eco_step eq "route"} {
  read_libraries
  read_db [file join $layout_dir eco_place.odb]
  set block [ord::get_db_block]
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

  # A net is touched when it has a pin without a wire over it: every net of
  # a new cell and every net that lost or gained a pin
  set touched {}
  foreach inst [$block getInsts] {
    if {![string match "${eco_prefix}_*" [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  set file [open [file join $layout_dir eco_touched.txt] r]
  foreach name [split [read $file] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  close $file

  reroute $touched eco_route
  write_stage eco_route
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Start cells that a repair may not change, with their nets, and the nets of
# the change's own cells, which it may
proc hold_start_cells {} {
  set block [ord::get_db_block]
  set file [open [file join $::layout_dir eco_start_insts.txt] r]
  foreach line [split [read $file] \n] {
    if {$line ne ""} { dict set ::start_cells [lindex $line 0] 1 }
  }
  close $file
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      lappend kept $inst
    } else {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
      }
      set ::change_nets($name) $nets
    }
    set ::before($name) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set_dont_touch $kept
  return $kept
}

# After a repair: only the change's cells move in legalization, and every net
# of a cell that the repair added, changed or took out is routed again
proc place_and_reroute {kept step} {
  set block [ord::get_db_block]

  # The repair may shift a start cell to make room; it goes back to its place
  set restored 0
  foreach inst $kept {
    lassign $::before([$inst getName]) master x y
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
      $inst setLocation $x $y
      incr restored
    }
  }
  puts "eco: $restored start cells put back in place"
  foreach inst $kept { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $kept { $inst setPlacementStatus PLACED }

  set touched {}
  set added 0
  set changed 0
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[info exists ::before($name)] && $::before($name) eq $now} continue
    if {[info exists ::before($name)]} { incr changed } else { incr added }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  set removed 0
  foreach name [array names ::change_nets] {
    if {[dict exists $present $name]} continue
    incr removed
    foreach net_name $::change_nets($name) {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} { dict set touched $net_name $net }
    }
  }
  puts "eco: repair added $added cells, changed $changed and took out $removed, all of the change's own"
  global_connect
  check_supplies
  reroute $touched $step
}

# Setup on the routed change, with parasitics extracted as sign-off extracts
# and the timing set-up that agrees with sign-off. Nets that the repair
# makes are estimated from the per-layer fit until they are routed.
if {$eco_step eq "repair"} {
  source [file join [file dirname [info script]] eco_timing.tcl]
  set spef $::env(ECO_SPEF_SLOW)
  read_signoff_timing slow [file join $layout_dir $::env(ECO_REPAIR_FROM).odb] $spef
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  set_layer_parasitics
  estimate_parasitics -placement
  read_spef $spef
  set_dont_use [read_list barred.txt]
  set kept [hold_start_cells]
  puts "eco: before repair, setup [format %.3f [worst_slack -max]] ns, [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]] failing endpoints"

  # Area counts for little in a change of this size, so the repair may
  # spend it on the new paths. It moves no cell and leaves the tree alone.
  set_opt_config -effort high -area_per_period 20
  set repair_setup_margin 0.20
  repair_design
  repair_timing -setup -setup_margin $repair_setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp -copy_registers off
  puts "eco: after repair, setup [format %.3f [worst_slack -max]] ns (estimated on the changed nets)"

  place_and_reroute $kept $::env(ECO_REPAIR_TO)
  write_stage $::env(ECO_REPAIR_TO)
}

# Hold at the fast corner with the scan enable free, so that shift paths
# into and out of a new register are repaired too. Delay cells are allowed
# here alone.
if {$eco_step eq "hold"} {
  source [file join [file dirname [info script]] eco_timing.tcl]
  set spef $::env(ECO_SPEF_FAST)
  read_signoff_timing fast [file join $layout_dir $::env(ECO_REPAIR_FROM).odb] $spef
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  set_layer_parasitics
  estimate_parasitics -placement
  read_spef $spef
  set_dont_use [read_list barred.txt]
  set kept [hold_start_cells]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  puts "eco: before repair, hold [format %.3f [worst_slack -min]] ns"

  # The repair pads paths beyond its margin, 1.0 paths among them, so it
  # runs only when a path misses the margin
  set hold_cells [read_list hold_cells.txt]
  set repair_hold_margin 0.02
  if {[worst_slack -min] < $repair_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $repair_hold_margin -skip_placing_again -skip_last_gasp
    set_dont_use $hold_cells
  }
  puts "eco: after repair, hold [format %.3f [worst_slack -min]] ns (estimated on the changed nets)"

  place_and_reroute $kept $::env(ECO_REPAIR_TO)
  write_stage $::env(ECO_REPAIR_TO)
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

if {$eco_step eq "fill"} {
  read_stage $::env(ECO_FILL_FROM)
  set block [ord::get_db_block]

  # Released fill stays where it overlaps no new cell or diode, under its own
  # name, and new fill takes the gaps. New cells are those that the start
  # database did not have there or in that size, and each row's new cells
  # are looked up by its y.
  set file [open [file join $layout_dir eco_start_insts.txt] r]
  foreach line [split [read $file] \n] {
    if {$line ne ""} { dict set start_cells [lindex $line 0] [lrange $line 1 end] }
  }
  close $file
  set new_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] &&
        [dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
      dict lappend new_boxes $y [list [$box xMin] [$box xMax]]
    }
  }

  set file [open [file join $layout_dir eco_fillers.txt] r]
  set fillers [split [string trim [read $file]] \n]
  close $file
  set kept 0
  set dropped {}
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $new_boxes $y]} {
      foreach span [dict get $new_boxes $y] {
        lassign $span low high
        if {$low < $right && $x < $high} { set clear 0; break }
      }
    }
    if {!$clear} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  filler_placement -prefix ECO1_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  puts "eco: [llength $fillers] fill cells in the start database, $kept kept, [llength $dropped] taken out"
  set file [open [file join $layout_dir eco_fill_removed.txt] w]
  foreach name $dropped { puts $file $name }
  close $file

  with_output_to_variable report { check_placement -verbose }
  if {[regexp -nocase {violation|error|fail} $report]} {
    puts $report
    error "eco: the filled placement is not legal"
  }
  check_supplies
  write_stage final_eco
}
