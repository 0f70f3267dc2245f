# ==============================================================================
# clock_report.tcl  Routed clock arrivals of the worst setup paths
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

read_libraries
read_db $::env(CLOCK_REPORT_DB)
read_spef $::env(CLOCK_REPORT_SPEF)
set ::clock_tree_built 1
read_constraints

set report_path $::env(CLOCK_REPORT)
set path_count 10

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Late and early arrival of the rising clock edge at a clock pin
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 5 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  error "clock_report: no rising edge of $clock at [get_full_name $pin]"
}

proc clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $candidate is_clock]} { return $candidate }
  }
  foreach name {CLK A_CLK} {
    set candidate [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $candidate]} { return $candidate }
  }
  error "clock_report: no clock pin on [get_full_name $cell]"
}

set file [open $report_path w]

# ------------------------------------------------------------------------------
# Ten worst register pairs
# ------------------------------------------------------------------------------

# Reconvergence credit of a path, as the timer gives it back on the shared
# part of the two clock paths
proc path_credit {start end} {
  with_output_to_variable text {
    report_checks -from $start -to $end -path_delay max -format full_clock_expanded -digits 5
  }
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    return $credit
  }
  error "clock_report: no reconvergence line for [get_full_name $end]"
}

puts $file "Worst setup paths between registers, clk_core, slow corner (ns). Launch is the late"
puts $file "arrival, capture the early one, and the cost is launch less capture less the credit."
puts $file [format "%8s %8s %8s %8s %8s  %-48s %s" slack launch capture credit cost start end]
set pairs 0
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  if {$pairs >= $path_count} break
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} continue
  if {[get_full_name [get_property $path endpoint_clock]] ne "clk_core"} continue
  set launch [lindex [clock_arrival [clock_pin $start] clk_core] 1]
  set capture [lindex [clock_arrival [clock_pin $end] clk_core] 0]
  set credit [path_credit $start $end]
  puts $file [format "%8.3f %8.3f %8.3f %8.3f %8.3f  %-48s %s" [get_property $path slack] $launch $capture \
    $credit [expr {$launch - $capture - $credit}] [get_full_name $start] [get_full_name $end]]
  incr pairs
}
if {$pairs < $path_count} { error "clock_report: only $pairs register paths found" }

# ------------------------------------------------------------------------------
# Spread and insertion delay
# ------------------------------------------------------------------------------

# Registers only: SRAMs are clocked ahead on purpose and gates sit higher
puts $file ""
puts $file "Register clock arrivals, late, slow corner (ns)"
puts $file [format "%-10s %8s %8s %8s %8s %8s" clock registers min mean max spread]
foreach clock {clk_core clk_pt} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    if {[get_property [get_lib_cells -of_objects $cell] name] in $::clock_gate_cells} continue
    lappend values [lindex [clock_arrival $pin $clock] 1]
  }
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  puts $file [format "%-10s %8d %8.3f %8.3f %8.3f %8.3f" $clock $count $low $mean $high [expr {$high - $low}]]
}
puts $file ""
puts $file "The mean is the insertion delay from the clock port."
close $file

set file [open $report_path r]
puts [read $file]
close $file
