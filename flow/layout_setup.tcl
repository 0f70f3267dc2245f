# ==============================================================================
# layout_setup.tcl  Libraries and common steps of the layout stages
# ==============================================================================

source [file join [file dirname [info script]] layout_settings.tcl]

set_thread_count $::env(LAYOUT_THREADS)
set layout_dir $::env(LAYOUT_DIR)

# ------------------------------------------------------------------------------
# Libraries and stages
# ------------------------------------------------------------------------------

proc read_libraries {} {
  foreach lib $::env(LAYOUT_LIBS) { read_liberty $lib }
}

proc read_netlist {} {
  read_lef $::env(LAYOUT_TECH_LEF)
  foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
  read_libraries
  read_verilog $::env(LAYOUT_NETLIST)
  link_design $::env(LAYOUT_TOP)
}

proc read_stage {name} {
  read_libraries
  read_db [file join $::layout_dir $name.odb]
}

# The database is written last, under a temporary name, so that make never
# takes a half-written stage for a finished one.
proc write_stage {name} {
  set base [file join $::layout_dir $name]
  write_def $base.def
  write_db $base.odb.partial
  file rename -force $base.odb.partial $base.odb
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Names as the timer gives them, without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Placement and global-route estimates take the per-layer fit of this block,
# which rc_fit.py writes into layer_rc.tcl from an extraction of the layout.
proc set_layer_parasitics {} {
  source [file join [file dirname [info script]] layer_rc.tcl]
}

# An SDC line that matches nothing is only a warning to the timer, so the
# messages are caught and any warning stops the stage.
proc read_constraints {} {
  with_output_to_variable messages { read_sdc $::env(LAYOUT_SDC) }
  puts $messages
  if {[regexp -nocase {warning|error} $messages]} {
    error "constraints: $::env(LAYOUT_SDC) names objects that do not exist"
  }

  set_layer_parasitics
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    clear_clock_offsets
  } else {
    plan_clock_offsets
  }

  set barred {}
  set file [open [file join $::env(LAYOUT_KIT_LISTS) barred.txt] r]
  while {[gets $file name] >= 0} { if {$name ne ""} { lappend barred $name } }
  close $file
  set_dont_use $barred
}

# Ideal clocks see none of the lead that the tree stage gives the SRAM
# clocks, nor the lead of the clock gates, which sit higher in the tree than
# the registers behind them. Placement timing is given both as latencies on
# pins. A latency on a gate's clock pin would also reach its registers, so
# every register clock pin is set to zero first.
proc plan_clock_offsets {} {
  set_clock_latency 0 [all_registers -edge_triggered -clock_pins]
  foreach inst [find_macros] {
    set_clock_latency [expr {-$::sram_clock_lead}] [get_pins [plain [$inst getName]]/A_CLK]
  }
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_gate_cells} continue
    set_clock_latency [expr {-$::gate_clock_lead}] [get_pins [plain [$inst getName]]/CLK]
    incr gates
  }
  puts [format "constraints: planned clock offsets, %.2f ns on %d SRAMs and %.2f ns on %d clock gates" \
    -$::sram_clock_lead [llength [find_macros]] -$::gate_clock_lead $gates]
}

# A session that builds the tree reads its constraints again, and the
# planned offsets must not outlive the ideal clocks
proc clear_clock_offsets {} {
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::clock_gate_cells} {
      lappend pins [get_pins [plain [$inst getName]]/CLK]
    }
  }
  unset_clock_latency $pins
}

# Before the chains are stitched every scan data input is open and counts as
# an unconstrained endpoint, so those alone may be passed over then.
proc check_constraints {{scan_state stitched}} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock }
  set faults {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line]} continue
    if {$scan_state eq "unstitched" && [string match */SCD $line]} continue
    lappend faults $line
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 49] \n]
    error "constraints: [llength $faults] unconstrained endpoints or unclocked registers"
  }
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Input loads other than buffers, inverters, diodes and delay cells
proc unbuffered_load {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^sg13g2_(buf|inv|antennanp|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Inputs that have loads but no buffer get one beside the pin. Every port
# buffer is then kept by dont_touch, because setup repair removes buffers
# that do not pay. Returns the number of port buffers.
proc buffer_unbuffered_inputs {} {
  set block [ord::get_db_block]
  foreach bterm [input_ports] {
    if {![unbuffered_load $bterm]} continue
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set box [$bterm getBBox]
    insert_buffer -net [get_nets [plain [[$bterm getNet] getName]]] -buffer_cell $::port_buffer \
      -buffer_name port_buffer_$name -net_name port_net_$name \
      -location [list [microns [$box xMin]] [microns [$box yMin]]]
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_pt}} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::port_buffer} {
        set_dont_touch [get_cells [plain [[$iterm getInst] getName]]]
        incr count
      }
    }
  }
  set unbuffered [lmap bterm [input_ports] { expr {[unbuffered_load $bterm] ? [$bterm getName] : [continue]} }]
  if {[llength $unbuffered]} { error "ports: inputs without a buffer: [lrange $unbuffered 0 9]" }
  return $count
}

proc input_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk_core clk_pt}} continue
    lappend ports $bterm
  }
  return $ports
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc find_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
  }
  return [lsort -command compare_names $macros]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc macro_role {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $::participant_master} { return participant }
  if {$master eq $::table_master && [string match *endpoint* $name]} { return endpoint }
  if {$master eq $::table_master && [string match *permit* $name]} { return permit }
  error "macros: no role for $name ($master)"
}

# Each column stands column_strip from its core edge, and the spine between
# them takes the rest of the core width.
proc column_origins {core_lx core_ux macro_width} {
  return [list [expr {$core_lx + $::column_strip}] [expr {$core_ux - $::column_strip - $macro_width}]]
}

# Slots of one column from the north core edge down: each entry is the
# macro's lower y and its orientation. R0 puts the pins on the south edge and
# MX on the north edge, so each R0 faces the MX below it across a channel and
# the next pair starts back to back.
proc column_slots {top heights} {
  set slots {}
  set y $top
  set orient R0
  foreach height $heights {
    set y [expr {$y - $height}]
    lappend slots [list $y $orient]
    if {$orient eq "R0"} {
      set y [expr {$y - $::channel_width}]
      set orient MX
    } else {
      set y [expr {$y - $::back_to_back_gap}]
      set orient R0
    }
  }
  return $slots
}

# Blocked area of a macro: the macro with its halos, clipped to the core
proc halo_box {x y width height orient core} {
  lassign $core core_lx core_ly core_ux core_uy
  if {$orient eq "R0"} {
    set below $::halo_pin
    set above $::halo_side
  } else {
    set below $::halo_side
    set above $::halo_pin
  }
  set lx [expr {max($core_lx, $x - $::halo_side)}]
  set ux [expr {min($core_ux, $x + $width + $::halo_side)}]
  set ly [expr {max($core_ly, $y - $below)}]
  set uy [expr {min($core_uy, $y + $height + $above)}]
  return [list $lx $ly $ux $uy]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults 0
  set boxes {}
  foreach inst [find_macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "macro $name is not placed"
      incr faults
      continue
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name lx ly ux uy
      if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
        puts "macro $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults} { error "macros: $faults placement faults" }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} { error "supplies: $open supply pins are not connected" }
}
