# ==============================================================================
# liberty_ports.tcl  Setup arcs of latency-free bounded inputs
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set written $::env(HANDOFF_WRITTEN)
set output  $::env(HANDOFF_LIBERTY)

# ------------------------------------------------------------------------------
# Block timing
# ------------------------------------------------------------------------------

# The same libraries, database, parasitics and constraints as the writer's
# session. The arcs of the model carry no clock uncertainty.
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db [file join $layout_dir final.odb]
read_spef [file join $layout_dir final_$corner.spef]
set ::clock_tree_built 1
read_constraints
set_clock_uncertainty 0 [all_clocks]

# Ports and bounds of set_max_delay -ignore_clock_latency, as the timer holds
# them after the mode's constraints have been read
set sdc_file [file join [file dirname $written] bounds_${mode}_$corner.sdc]
write_sdc $sdc_file
set channel [open $sdc_file r]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel

set bounds {}
foreach line [split $text \n] {
  if {![regexp {^set_max_delay\s.*-ignore_clock_latency} $line]} continue
  if {![regexp {^set_max_delay\s+-ignore_clock_latency\s+-from\s+(.*\])\s+([0-9.]+)\s*$} $line -> from bound] ||
      [regexp {\s-(to|through|rise|fall)|get_(pins|clocks|cells)} $from]} {
    error "liberty_ports: bound not handled: $line"
  }
  foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
    dict set bounds $port $bound
  }
}
if {![dict size $bounds]} { error "liberty_ports: no port is bounded without clock latency in $sdc_file" }

# Worst port-to-register delay plus the register's setup or recovery time,
# against an ideal clock, for one transition at the port. The path's required
# time is the bound less that check, since the exception drops the latency.
proc requirement {port edge clock bound transition} {
  set_input_transition $transition [get_ports $port]
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max] {
    set points [get_property $end points]
    set data  [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set value [expr {$data + $bound - [get_property [lindex $points end] required]}]
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Written model
# ------------------------------------------------------------------------------

set channel [open $written r]
set library [read $channel]
close $channel

# Index of the brace that closes the group opened at start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index $start} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "liberty_ports: unbalanced group at character $start"
}

proc template_indices {library name} {
  if {![regexp "lu_table_template\\($name\\) \\{(\[^\}\]*)\\}" $library -> body] ||
      ![regexp {variable_1 : related_pin_transition;\s*variable_2 : constrained_pin_transition;} $body] ||
      ![regexp {index_1\("([^"]*)"\)} $body -> related] ||
      ![regexp {index_2\("([^"]*)"\)} $body -> constrained]} {
    error "liberty_ports: template $name is not a table of clock and data transition"
  }
  return [list [split $related ,] [split $constrained ,]]
}

# Each row of a table is the same, because the requirement has no clock
# latency and so no dependence on the clock transition at the pin. Values are
# rounded up to the writer's 10 fs.
proc constraint_table {edge template values rows indent} {
  set row [join [lmap value $values { format %.5f [expr {ceil($value * 1e5) / 1e5}] }] ,]
  set lines [lrepeat $rows " \"$row\""]
  set lines [lreplace $lines 0 0 " values(\"$row\""]
  return "$indent${edge}_constraint($template) \{\n[join $lines ",\\\n"]);\n$indent\}"
}

# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------

set rewritten {}
dict for {port bound} $bounds {
  if {![regexp -indices "\n\\s*pin\\(\"[string map {[ \\[ ] \\]} $port]\"\\) \\\{" $library match]} {
    error "liberty_ports: $port is not in $written"
  }
  set pin_start [string first "\{" $library [lindex $match 0]]
  set pin_end   [group_end $library $pin_start]
  set pin_text  [string range $library $pin_start $pin_end]

  set groups {}
  foreach match [regexp -all -indices -inline {\n\s*timing\(\) \{} $pin_text] {
    set start [string first "\{" $pin_text [lindex $match 0]]
    lappend groups [list [lindex $match 0] [group_end $pin_text $start]]
  }
  if {![llength $groups]} { error "liberty_ports: $port has no arcs in $written" }

  # Groups are replaced from the last one, so the earlier offsets still hold
  foreach group [lreverse $groups] {
    lassign $group start end
    set group_text [string range $pin_text $start $end]
    if {![regexp {related_pin : "([^"]+)";} $group_text -> clock] ||
        ![regexp {timing_type : (\w+);} $group_text -> type]} {
      error "liberty_ports: an arc of $port has no related pin or type"
    }
    if {![regexp {^(setup|recovery)_(rising|falling)$} $type]} {
      error "liberty_ports: $port has a $type arc, where the block bounds only its late arrival"
    }

    set template ""
    set old {}
    foreach edge {rise fall} {
      if {[regexp "${edge}_constraint\\((\\w+)\\) \\\{\\s*values\\(\"(\[^\"\]*)\"" $group_text -> name first_row]} {
        set template $name
        dict set old $edge [lindex [split $first_row ,] 0]
      }
    }
    if {$template eq ""} { error "liberty_ports: the $type arc of $port has no constraint table" }
    lassign [template_indices $library $template] related_indices constrained_indices

    regexp {\n(\s*)timing\(\)} $group_text -> indent
    set tables {}
    foreach edge {rise fall} {
      set values [lmap transition $constrained_indices { requirement $port $edge $clock $bound $transition }]
      set missing [llength [lsearch -all -exact $values ""]]
      if {$missing == [llength $values] && ![dict exists $old $edge]} continue
      if {$missing} { error "liberty_ports: the block times no $edge at $port where the model does, or not at every transition" }

      # A chip interpolates linearly between the points, which can fall below
      # the block where the delay bends. The table is raised by the largest
      # shortfall at the quarter points of each interval.
      set shortfall 0.0
      foreach low [lrange $constrained_indices 0 end-1] high [lrange $constrained_indices 1 end] \
              low_value [lrange $values 0 end-1] high_value [lrange $values 1 end] {
        foreach fraction {0.25 0.5 0.75} {
          set block [requirement $port $edge $clock $bound [expr {$low + $fraction * ($high - $low)}]]
          set shortfall [expr {max($shortfall, $block - $low_value - $fraction * ($high_value - $low_value))}]
        }
      }
      set_input_transition 0 [get_ports $port]

      lappend tables [constraint_table $edge $template [lmap value $values { expr {$value + $shortfall} }] \
        [llength $related_indices] "$indent  "]
      set writer_value [expr {[dict exists $old $edge] ? [dict get $old $edge] : "none"}]
      puts [format "liberty_ports: %-10s %-5s %-4s %-4s to %-8s at zero transition, writer %9s, block %8.5f, raised by %.5f" \
        $port $mode $corner $edge $clock $writer_value [lindex $values 0] $shortfall]
    }
    if {![llength $tables]} { error "liberty_ports: the block times no path from $port to $clock" }

    set new_group "\n${indent}timing() \{\n$indent  related_pin : \"$clock\";\n$indent  timing_type : $type;\n[join $tables \n]\n$indent\}"
    set pin_text [string replace $pin_text $start $end $new_group]
  }

  set library [string replace $library $pin_start $pin_end $pin_text]
  lappend rewritten $port
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set note "/* No clock latency in the setup arcs of [lsort $rewritten] (set_max_delay -ignore_clock_latency) */"
set first_line_end [string first \n $library]
set library "[string range $library 0 $first_line_end]$note\n[string range $library [expr {$first_line_end + 1}] end]"

set channel [open $output.partial w]
puts -nonewline $channel $library
close $channel
file rename -force $output.partial $output
puts "liberty_ports: [llength $rewritten] ports rewritten in $output"
