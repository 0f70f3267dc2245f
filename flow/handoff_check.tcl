# ==============================================================================
# handoff_check.tcl  Read-back of the hand-off views
# ==============================================================================

set_thread_count $::env(LAYOUT_THREADS)

set check_step   $::env(HANDOFF_CHECK_STEP)
set top          $::env(LAYOUT_TOP)
set handoff_name [file join $::env(HANDOFF_DIR) $top]
set output       $::env(HANDOFF_CHECK_OUT)
set faults       0

proc fail {message} {
  puts "FAIL  $message"
  incr ::faults
}

proc finish_check {} {
  if {$::faults} { error "handoff-check: $::faults faults" }
}

proc write_rows {file rows} {
  set channel [open $file.partial w]
  foreach row $rows { puts $channel [join $row \t] }
  close $channel
  file rename -force $file.partial $file
}

# A constraint that matches nothing is only a warning to the timer, so any
# warning counts as a fault.
proc read_constraints_strictly {file} {
  with_output_to_variable messages { read_sdc $file }
  puts $messages
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} { fail "constraints: $line" }
  }
}

# ------------------------------------------------------------------------------
# Port timing
# ------------------------------------------------------------------------------

# One row a port: name, direction, late and early value. With the clock
# uncertainty taken out, an input gets the setup and hold times at the port
# and an output its late and early clock-to-output times, each of the worst
# path, or "-" where no path is timed.
proc port_timing {} {
  set_clock_uncertainty 0 [all_clocks]
  set rows {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    set row [list [get_property $port full_name] $direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side]
      }
      if {![llength $ends]} {
        lappend row -
        continue
      }
      set worst [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 1]
      set slack [get_property $worst slack]
      if {$direction eq "input"} {
        set start [get_property [lindex [get_property $worst points] 0] arrival]
        if {$side eq "max"} {
          set period [get_property [get_property $worst endpoint_clock] period]
          set value [expr {$period - $start - $slack}]
        } else {
          set value [expr {$start - $slack}]
        }
      } else {
        set value [get_property $worst arrival]
      }
      lappend row [format %.4f $value]
    }
    lappend rows $row
  }
  return [lsort -dictionary -index 0 $rows]
}

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout reads the stream. It must hold one top cell of the block's name,
# a layout for every cell placed in it, and the outline of the abstract. The
# kit's SRAM leaf cells hold empty structures, so only the placed cells are
# judged.
set gds_reader {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.each_child_cell()}
empty = sorted(name for name in placed if layout.cell(name).is_empty())
box = top.dbbox()
print("tops", *[cell.name for cell in layout.top_cells()])
print("placed", len(placed))
print("empty", len(empty), *empty[:10])
print("outline", f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
}

if {$check_step eq "gds"} {
  read_lef $::env(LAYOUT_TECH_LEF)
  read_lef $handoff_name.lef
  set master [[ord::get_db] findMaster $top]
  set outline [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

  set text [exec $::env(PYTHON_EXE) -c $gds_reader $handoff_name.gds]
  puts $text
  set facts {}
  foreach line [split $text \n] { dict set facts [lindex $line 0] [lrange $line 1 end] }
  foreach key {tops placed empty outline} {
    if {![dict exists $facts $key]} { error "handoff-check: KLayout gave no $key for $handoff_name.gds" }
  }
  if {[dict get $facts tops] ne [list $top]} { fail "GDS top cells [dict get $facts tops], expected $top" }
  if {[lindex [dict get $facts empty] 0] != 0} { fail "GDS cells without a layout: [dict get $facts empty]" }
  if {[dict get $facts outline] ne $outline} { fail "GDS outline [dict get $facts outline], abstract $outline" }

  finish_check
  write_rows $output [list [list $top {*}$outline]]
  puts "handoff-check gds: one top cell $top, [dict get $facts placed] cells placed in it with a layout,\
    outline $outline um as the abstract"
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Spare cells are named spare_<row>_<column>_<kind>. A free spare has each
# input on a tie of its own cluster and its output unconnected or unloaded.
# A metal-only ECO lists the spares it used in HANDOFF_SPARES_USED (gate,
# spare, master, row, column, x, y), and each of those must drive a load.
# The free spares are left in free_spares, and one row a cluster is returned.
proc spare_cluster {name} {
  if {![regexp {^spare_(\d+)_(\d+)_} $name -> row column]} { return "" }
  return spare_${row}_$column
}

proc driver_cell {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $pin]]
  }
  return ""
}

proc spare_readback {} {
  set used [dict create]
  if {[info exists ::env(HANDOFF_SPARES_USED)] && $::env(HANDOFF_SPARES_USED) ne ""} {
    set channel [open $::env(HANDOFF_SPARES_USED) r]
    while {[gets $channel line] >= 0} {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {[catch {llength $line} fields] || $fields != 7} {
        fail "spares: list line {$line} does not hold 7 fields"
        continue
      }
      if {[dict exists $used [lindex $line 1]]} {
        fail "spares: [lindex $line 1] is listed twice"
        continue
      }
      dict set used [lindex $line 1] [lindex $line 2]
    }
    close $channel
  }

  # Ties have no input
  set cells [dict create]
  set ties [dict create]
  foreach cell [get_cells -quiet spare_*] {
    set name [get_full_name $cell]
    dict set cells $name $cell
    if {![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} { dict set ties $name 1 }
  }

  set ::free_spares [dict create]
  set free_counts [dict create]
  set used_counts [dict create]
  set used_names {}
  dict for {name cell} $cells {
    set cluster [spare_cluster $name]
    if {$cluster eq ""} {
      fail "spares: $name names no cluster"
      continue
    }
    dict incr free_counts $cluster 0
    dict incr used_counts $cluster 0
    set inputs_off 0
    set loads 0
    set outside 0
    set faults {}
    foreach pin [get_pins -quiet -of_objects $cell] {
      set pin_name [get_full_name $pin]
      set net [get_nets -quiet -of_objects $pin]
      if {[get_property $pin direction] eq "input"} {
        if {![llength $net]} {
          lappend faults "$pin_name is unconnected"
          continue
        }
        set driver [driver_cell $net]
        if {![dict exists $ties $driver] || [spare_cluster $driver] ne $cluster} {
          incr inputs_off
          lappend faults "$pin_name is not on a tie"
        }
      } elseif {[llength $net]} {
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
          incr loads
          incr outside
          lappend faults "$pin_name drives port [get_full_name $port]"
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set load_cell [get_full_name [get_cells -of_objects $load]]
          incr loads
          if {![string match spare_* $load_cell]} { incr outside }
          if {![dict exists $ties $name]} {
            lappend faults "$pin_name is loaded by [get_full_name $load]"
          } elseif {[spare_cluster $load_cell] ne $cluster} {
            lappend faults "$pin_name drives [get_full_name $load] outside its cluster"
          }
        }
      }
    }

    if {[dict exists $used $name]} {
      set master [get_property $cell ref_name]
      set listed_master [dict get $used $name]
      dict unset used $name
      set use_faults {}
      if {$master ne $listed_master} { lappend use_faults "$name is $master, listed as $listed_master" }
      lappend use_faults {*}[lsearch -all -inline $faults "* is unconnected"]
      if {[dict exists $ties $name]} {
        if {!$outside} { lappend use_faults "$name is listed and drives no cell outside the spares" }
      } else {
        if {!$loads} { lappend use_faults "$name is listed and its output drives nothing" }
        if {!$inputs_off} { lappend use_faults "$name is listed and every input is on a tie" }
      }
      foreach fault $use_faults { fail "spares: $fault" }
      if {![llength $use_faults]} {
        lappend used_names $name
        dict incr used_counts $cluster
      }
    } elseif {[llength $faults]} {
      foreach fault [lrange $faults 0 4] { fail "spares: $fault" }
    } else {
      dict set ::free_spares $name 1
      dict incr free_counts $cluster
    }
  }
  dict for {name master} $used { fail "spares: $name is listed and no spare of the netlist" }

  set used_text [lmap name [lsort -dictionary $used_names] { string cat $name " in cluster " [lrange [split [spare_cluster $name] _] 1 2] }]
  puts "handoff-check spares: [llength $used_names] used[expr {[llength $used_names] ? " ([join $used_text {, }])" : ""}],\
    [dict size $::free_spares] free of [dict size $cells] spare cells in the netlist"
  return [lmap cluster [lsort -dictionary [dict keys $free_counts]] {
    list $cluster [dict get $used_counts $cluster] [dict get $free_counts $cluster]
  }]
}

# Read-back of the spares alone, on the netlist and the cell Liberty
if {$check_step eq "spares"} {
  foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
  read_verilog $handoff_name.v
  link_design $top
  set rows [spare_readback]

  finish_check
  write_rows $output $rows
}

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------

# The netlist, the parasitics of one corner and the constraints of one mode
# are read as a top would read them. The block's own port timing is then
# taken with the constraints of the timing models, after a new link, which
# clears the constraints and the parasitics.
if {$check_step eq "block"} {
  set mode   $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
  read_verilog $handoff_name.v
  link_design $top
  spare_readback
  read_spef ${handoff_name}_$corner.spef

  # Only drivers without a load may lack parasitics
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set unloaded 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially} $name -> count] && $count} { fail "parasitics: $name" }
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
      fail "parasitics: driver $name has loads and no parasitics"
    } else {
      incr unloaded
    }
  }
  if {![regexp {Found \d+ unannotated} $report]} { fail "parasitics: no annotation report" }

  read_constraints_strictly ${handoff_name}_$mode.sdc
  with_output_to_variable report {
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock
  }
  # Free spare flops have their clock tied low on purpose (flow notes,
  # section 13), so their clock pins alone may be listed as unclocked. A
  # used spare flop must have a clock.
  foreach line [split $report \n] {
    set line [string trim $line]
    if {[regexp {^(spare_\d+_\d+_flop)/CLK$} $line -> flop] && [dict exists $::free_spares $flop]} continue
    if {$line ne "" && ![string match Warning:* $line]} { fail "constraints: $line" }
  }
  with_output_to_variable setup { report_worst_slack -max -digits 3 }
  with_output_to_variable hold  { report_worst_slack -min -digits 3 }
  puts "handoff-check $mode $corner: [llength [get_ports *]] ports,\
    $unloaded unloaded drivers without parasitics,\
    [string trim $setup], [string trim $hold] with the hand-off constraints"

  link_design $top
  read_spef ${handoff_name}_$corner.spef
  set ::clock_tree_built 1
  read_constraints_strictly [file join $::env(HANDOFF_DIR) ${mode}_views.sdc]
  set rows [port_timing]

  finish_check
  write_rows $output $rows
}

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

# Interfaces whose arcs are compared with the block
set interfaces {
  ingress     {s_axis_ingress_*}
  verdict     {m_axis_verdict_*}
  reply       {m_axis_reply_*}
  passthrough {pt_in_data* pt_out_data*}
  scan        {scan_in* scan_out*}
  control     {tick_1ms rst_core_n rst_pt_n}
}
set samples {
  s_axis_ingress_tdata[0] s_axis_ingress_tvalid s_axis_ingress_tready
  m_axis_verdict_tdata[0] m_axis_verdict_tvalid m_axis_verdict_tready
  m_axis_reply_tdata[31] m_axis_reply_tvalid
  pt_in_data[0] pt_in_data[143] pt_out_data[0] pt_out_data[143]
  scan_in[0] scan_in[7] scan_out[0] scan_out[7]
  tick_1ms rst_core_n rst_pt_n
}

proc interface_of {port} {
  dict for {name patterns} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { return $name }
    }
  }
  return ""
}

if {$check_step eq "wrapper"} {
  set mode      $::env(HANDOFF_MODE)
  set corner    $::env(HANDOFF_CORNER)
  set tolerance $::env(HANDOFF_TOLERANCE)
  read_lef $::env(LAYOUT_TECH_LEF)
  foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
  read_lef $::env(HANDOFF_LEF)
  read_liberty $::env(HANDOFF_LIBERTY)

  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    error "handoff-check: no block $top in $::env(HANDOFF_LEF)"
  }
  set width  [$master getWidth]
  set height [$master getHeight]

  set block_ports {}
  set channel [open $::env(HANDOFF_BLOCK_TIMING) r]
  while {[gets $channel line] >= 0} {
    dict set block_ports [lindex $line 0] [lrange $line 1 end]
  }
  close $channel

  # Pins of the abstract, the model and the block. Each pin of the abstract
  # needs a shape on the outline, where the top can reach it.
  set abstract_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    dict set abstract_pins $name [string tolower [$mterm getIoType]]
    set reachable 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
          set reachable 1
        }
      }
    }
    if {!$reachable} { fail "pin $name of the abstract has no shape on the outline" }
  }
  set model_pins [lmap pin [get_lib_pins $top/*] { get_property $pin name }]
  foreach name [dict keys $abstract_pins] {
    if {$name ni $model_pins} { fail "pin $name is in the abstract and not in the model" }
    if {![dict exists $block_ports $name]} { fail "pin $name of the abstract is no port of the block" }
  }
  foreach name $model_pins {
    if {![dict exists $abstract_pins $name]} { fail "pin $name is in the model and not in the abstract" }
  }
  foreach name [dict keys $block_ports] {
    if {![dict exists $abstract_pins $name]} { fail "pin $name of the block is missing from the abstract" }
  }

  # Wrapper netlist, each pin of the block on a port of the same name
  set scalars {}
  set buses {}
  dict for {name direction} $abstract_pins {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set bus_directions $base $direction
    } else {
      lappend scalars $name
    }
  }
  set ports {}
  set declarations {}
  foreach name $scalars {
    lappend ports $name
    lappend declarations "  [dict get $abstract_pins $name] $name;"
  }
  dict for {base bits} $buses {
    lappend ports $base
    lappend declarations "  [dict get $bus_directions $base]\
      \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
  }
  set wrapper [file rootname $output].v
  set channel [open $wrapper w]
  puts $channel "module ${top}_wrapper ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $top u_block ("
  puts $channel [join [lmap name $ports { string cat "    ." $name ( $name ) }] ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel

  with_output_to_variable messages {
    read_verilog $wrapper
    link_design ${top}_wrapper
  }
  puts $messages
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} { fail "wrapper: $line" }
  }

  # Placement in a die with a margin of 40 um round the macro
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
      if {[$candidate getClass] eq "CORE"} { set site $candidate }
    }
  }
  set margin 40.0
  set die_width  [expr {$width / 1000.0 + 2 * $margin}]
  set die_height [expr {$height / 1000.0 + 2 * $margin}]
  set site_width [expr {[$site getWidth] / 1000.0}]
  set row_height [expr {[$site getHeight] / 1000.0}]
  set core_x [expr {ceil(10.0 / $site_width) * $site_width}]
  set core_y [expr {ceil(10.0 / $row_height) * $row_height}]
  initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]

  if {[catch { place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact } message]} {
    fail "placement: $message"
  }
  set block [ord::get_db_block]
  set inst  [$block findInst u_block]
  set box   [$inst getBBox]
  set core  [$block getCoreArea]
  set expected [list [expr {round($margin * 1000)}] [expr {round($margin * 1000)}]]
  if {![$inst isPlaced] || [list [$box xMin] [$box yMin]] ne $expected ||
      [$box xMax] - [$box xMin] != $width || [$box yMax] - [$box yMin] != $height} {
    fail "placement: u_block is not placed at $margin $margin um in R0"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "placement: u_block lies outside the core"
  }

  set ::clock_tree_built 1
  read_constraints_strictly [file join $::env(HANDOFF_DIR) ${mode}_views.sdc]

  # Timed ports and arcs against the block
  set timed 0
  set untimed {}
  set rows {}
  set worst {}
  foreach row [port_timing] {
    lassign $row port direction late early
    if {![dict exists $block_ports $port]} continue
    lassign [dict get $block_ports $port] block_direction block_late block_early
    if {$direction ne $block_direction} { fail "pin $port is an $direction of the model, an $block_direction of the block" }
    if {$late ne "-" || $early ne "-"} { incr timed } else { lappend untimed $port }
    set checks [expr {$direction eq "input" ? {setup hold} : {max min}}]
    set interface [interface_of $port]
    foreach check $checks model [list $late $early] reference [list $block_late $block_early] {
      if {$model eq "-" && $reference eq "-"} continue
      if {$model eq "-"} {
        fail "untimed: $port has no $check path in the wrapper and one in the block"
        continue
      }
      if {$reference eq "-"} {
        fail "untimed: $port has a $check path in the wrapper and none in the block"
        continue
      }
      if {$interface eq ""} continue
      set difference [expr {$model - $reference}]
      lappend rows [list $port $interface $check $model $reference [format %+.4f $difference]]
      if {abs($difference) > $tolerance} {
        fail "arc $port $check: model $model, block $reference, difference [format %+.4f $difference] ns"
      }
      # The control inputs are bounded by set_max_delay -ignore_clock_latency,
      # and their arcs are written from the block's timing rounded up, so an
      # arc easier than the block fails even inside the tolerance.
      if {$interface eq "control" && ($check eq "min" ? $model > $reference : $model < $reference)} {
        fail "arc $port $check: model $model is easier than the block $reference"
      }
      if {![dict exists $worst $interface] || abs($difference) > abs([lindex [dict get $worst $interface] 1])} {
        dict set worst $interface [list $port $difference $check]
      }
    }
  }

  set block_timed [llength [lsearch -all -not -regexp [dict values $block_ports] {^\S+ - -$}]]
  puts "handoff-check $mode $corner: [dict size $abstract_pins] pins, $timed timed in the wrapper\
    and $block_timed in the block, untimed [lsort -dictionary $untimed]"
  puts [format "%-26s %-11s %-6s %9s %9s %9s" port interface check model block difference]
  foreach row $rows {
    if {[lindex $row 0] in $samples} { puts [format "%-26s %-11s %-6s %9s %9s %9s" {*}$row] }
  }
  dict for {interface entry} $worst {
    lassign $entry port difference check
    puts "handoff-check $mode $corner: $interface worst [format %+.4f $difference] ns at $port $check"
  }

  finish_check
  write_rows $output $rows
}
