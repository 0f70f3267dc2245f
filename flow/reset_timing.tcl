# ==============================================================================
# reset_timing.tcl  SRAM inputs timed through register clear arcs
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]

proc stop {message} {
  puts "reset-timing: $message"
  exit 1
}

# A layout is timed at one corner with its parasitics. A synthesized netlist
# has no wires, so only the paths are counted there, and none may pass a
# clear pin.
set corner      $::env(RESET_CORNER)
set libs        $::env(RESET_LIBS)
set sdc         $::env(RESET_SDC)
set report_file $::env(RESET_REPORT)
set required    $::env(RESET_REQUIRED)
set clear_arcs  $::env(RESET_CLEAR_ARCS)
set netlist     [expr {[info exists ::env(RESET_NETLIST)] ? $::env(RESET_NETLIST) : ""}]
if {![dict exists {slow 1 fast 1 netlist 1} $corner]} { stop "no corner $corner, only slow, fast or netlist" }
if {($corner eq "netlist") != ($netlist ne "")} { stop "a netlist is read at the corner 'netlist' alone" }
if {![string is double -strict $required]} { stop "required slack '$required' is no number" }

# ------------------------------------------------------------------------------
# Timing with clear arcs
# ------------------------------------------------------------------------------

# The timer leaves the arcs from a register's asynchronous clear or preset
# to its output out of every path by default. With them in, a register that
# the reset clears launches a path at the moment its clear arrives, and that
# path is held to the next edge like any other.
set ::sta_preset_clear_arcs_enabled $clear_arcs
if {$netlist ne ""} {
  foreach name [concat $libs [list $netlist $sdc]] {
    if {![file readable $name]} { stop "$name is missing" }
  }
  foreach lib $libs { read_liberty $lib }
  read_lef $::env(LAYOUT_TECH_LEF)
  foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
  read_verilog $netlist
  link_design $::env(LAYOUT_TOP)
  with_output_to_variable messages { read_sdc $sdc }
  puts $messages
  if {[regexp -nocase {warning|error} $messages]} { stop "$sdc gave the warnings above" }
} elseif {[catch { read_signoff_timing $libs $::env(RESET_DB) $::env(RESET_SPEF) $sdc } message]} {
  stop $message
}
set ::sta_preset_clear_arcs_enabled $clear_arcs

# ------------------------------------------------------------------------------
# SRAM inputs
# ------------------------------------------------------------------------------

# The macros are the instances of block masters. Their inputs that a
# register drives are endpoints, and so are the data inputs of those
# registers, which take the SRAM's next address, data and enables.
set register_clock_pins {CLK}
set register_clear_pins {RESET_B SET_B}
set register_data_pins  {D SCD SCE}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
if {![llength $macros]} { stop "no macro in the design" }

set macro_inputs {}
set pin_registers [dict create]
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set driven 0
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_full_name $start] eq [get_full_name $pin]} continue
      if {[get_ports -quiet [get_full_name $start]] ne ""} continue
      set name [get_full_name $start]
      if {![regexp {^(.*)/([^/]+)$} $name -> instance clock_pin]} { stop "cannot read startpoint $name" }
      if {$clock_pin ni $register_clock_pins} continue
      dict set pin_registers $instance 1
      set driven 1
    }
    if {$driven} { lappend macro_inputs $pin }
  }
}
if {![llength $macro_inputs]} { stop "no macro input is driven by a register" }

set register_inputs {}
foreach instance [dict keys $pin_registers] {
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
    set pin_name [get_name $pin]
    if {$pin_name in $register_clock_pins || $pin_name in $register_clear_pins} continue
    if {$pin_name ni $register_data_pins} { stop "cannot classify pin $pin_name of $instance" }
    lappend register_inputs $pin
  }
}
set endpoints [concat $macro_inputs $register_inputs]
puts "reset-timing: [llength $macros] macros, [llength $macro_inputs] driven macro inputs,\
  [dict size $pin_registers] registers that drive them"

# Every clear and preset pin of the design, for the paths that pass one
set clear_pins {}
foreach pin_name $register_clear_pins {
  set clear_pins [concat $clear_pins [get_pins -quiet -hierarchical */$pin_name]]
}
if {![llength $clear_pins]} { stop "no register has a clear or preset pin" }

# Some register that the reset clears drives another register's data input,
# so a path on from a clear pin must exist, or the arcs are not timed and the
# check would read nothing. A path that ends at a clear pin is no proof.
set data_pins [get_pins -quiet -hierarchical */D]
if {![llength [find_timing_paths -path_delay max -through $clear_pins -to $data_pins -group_path_count 1]]} {
  stop "no path passes a clear pin, so the clear arcs are not timed: FAIL"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# Endpoints are grouped by register or macro pin name without bit indices
proc endpoint_group {name} {
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {\$_[A-Z0-9_]+_} $name {} name
  regsub {^(.*)\.g_macro\.u_sram\.u_macro/} $name {\1.macro/} name
  regsub {^(.*)\.g_way\.u_sram\.u_macro/} $name {\1.macro/} name
  return $name
}

set file [open $report_file w]
puts $file [format "%-5s %-56s %9s %9s %7s %9s" side group endpoints worst cleared worst_cleared]
set status 0
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set worst [dict create]
  set count_pins [dict create]
  set cleared_pins [dict create]
  set cleared_worst [dict create]

  set paths [find_timing_paths -path_delay $side -to $endpoints -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set group [endpoint_group [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    dict set count_pins $group [get_full_name [get_property $path endpoint]] 1
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
  }
  set through [find_timing_paths -path_delay $side -through $clear_pins -to $endpoints \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $through {
    set group [endpoint_group [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    dict set cleared_pins $group [get_full_name [get_property $path endpoint]] 1
    if {![dict exists $cleared_worst $group] || $slack < [dict get $cleared_worst $group]} {
      dict set cleared_worst $group $slack
    }
  }
  if {![dict size $worst]} { stop "no $check path reaches an SRAM input" }
  set count [dict map {group pins} $count_pins { dict size $pins }]
  set cleared [dict map {group pins} $cleared_pins { dict size $pins }]
  set reached [llength [lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]]]
  set reached_through [llength [lsort -unique [lmap path $through { get_full_name [get_property $path endpoint] }]]]

  if {$netlist ne ""} {
    foreach group [lsort [dict keys $cleared]] {
      puts $file [format "%-5s %-56s %9d %9s %7d %9s" $check $group [dict get $count $group] - [dict get $cleared $group] -]
    }
    set verdict [expr {[llength $through] ? "FAIL" : "PASS"}]
    if {[llength $through]} { set status 1 }
    puts "reset-timing: netlist $check paths to $reached SRAM inputs, $reached_through through a clear pin: $verdict"
    continue
  }

  set all_worst {}
  foreach group [lsort [dict keys $worst]] {
    set group_cleared [expr {[dict exists $cleared $group] ? [dict get $cleared $group] : 0}]
    set group_cleared_worst [expr {[dict exists $cleared_worst $group] ? [format %9.3f [dict get $cleared_worst $group]] : "-"}]
    puts $file [format "%-5s %-56s %9d %9.3f %7d %9s" $check $group [dict get $count $group] \
      [dict get $worst $group] $group_cleared $group_cleared_worst]
    lappend all_worst [dict get $worst $group]
  }
  set failing_pins [dict create]
  foreach path $paths {
    if {[get_property $path slack] < $required} { dict set failing_pins [get_full_name [get_property $path endpoint]] 1 }
  }
  set failing [dict size $failing_pins]
  set worst_slack [tcl::mathfunc::min {*}$all_worst]
  set verdict [expr {$failing ? "FAIL" : "PASS"}]
  if {$failing} { set status 1 }
  puts "reset-timing: $corner $check worst slack [format %.3f $worst_slack] ns at $reached SRAM inputs,\
    $reached_through reached through a clear pin, $failing under [format %.3f $required] ns: $verdict"

  # The worst path through a clear pin, in full
  if {[llength $through]} {
    set worst_through [lindex $through 0]
    foreach path $through {
      if {[get_property $path slack] < [get_property $worst_through slack]} { set worst_through $path }
    }
    puts $file "\nworst $check path through a clear pin"
    with_output_to_variable text { report_checks -path_delay $side -through $clear_pins \
      -to [get_property $worst_through endpoint] -format full_clock_expanded -fields {fanout} -digits 3 }
    puts $file $text
  }
}
close $file
exit $status
