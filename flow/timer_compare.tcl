# ==============================================================================
# timer_compare.tcl  Flow timer slack against sign-off
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]

set compare_step $::env(COMPARE_STEP)
if {![dict exists {slack timer-compare worst kit-timing} $compare_step]} {
  puts "timer-compare: no step $compare_step"
  exit 1
}
set prefix [dict get {slack timer-compare worst kit-timing} $compare_step]

proc stop {message} {
  puts "$::prefix: $message"
  exit 1
}

set corner       $::env(COMPARE_CORNER)
set libs         $::env(COMPARE_LIBS)
set database     $::env(COMPARE_DB)
set spef         $::env(COMPARE_SPEF)
set sdc          $::env(COMPARE_SDC)
set signoff_file $::env(COMPARE_SIGNOFF)
set report_file  $::env(COMPARE_REPORT)
if {![dict exists {slow max fast min} $corner]} { stop "no corner $corner, only slow or fast" }
set side  [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
if {![file readable $signoff_file]} { stop "$signoff_file is missing" }

# ------------------------------------------------------------------------------
# Signed-off slack by endpoint
# ------------------------------------------------------------------------------

# Rows of the table: slack, side, check, port flag, slack in ns, endpoint,
# startpoint. The worst row gives the side's worst slack, and the last row
# is "end", which a run cut short lacks. Every check of the side is read
# (recovery and removal, and the output ports, too).
set signoff_slack [dict create]
set complete 0
set file [open $signoff_file r]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "end"} { set complete 1 }
  if {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq $side} {
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
      stop "cannot read line '$line' of $signoff_file"
    }
    set signoff_worst [lindex $fields 2]
  }
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
    stop "cannot read line '$line' of $signoff_file"
  }
  set name [lindex $fields 5]
  if {[dict exists $signoff_slack $name]} { stop "$name comes twice in $signoff_file" }
  dict set signoff_slack $name [lindex $fields 4]
}
close $file
if {!$complete} { stop "$signoff_file has no end row" }
if {![info exists signoff_worst]} { stop "$signoff_file has no worst $side row" }

# ------------------------------------------------------------------------------
# Timer slack
# ------------------------------------------------------------------------------

if {[catch { read_signoff_timing $libs $database $spef $sdc } message]} { stop $message }

# ------------------------------------------------------------------------------
# Reference registers of the port budgets
# ------------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which each timer picks from its own arrivals. Many registers lie within a
# picosecond of the mean, and where the two timers pick different ones the
# port paths differ by the clock path that each shares with the port
# registers (69.8 ps of output hold in trial hold-9). For the slack
# comparison the ports are timed against sign-off's reference registers,
# read from the constraints that sign-off wrote for the same corner, and a
# different pick of the flow's own is reported.
set reference_notes {}
if {$compare_step eq "slack"} {
  set effective_file $::env(COMPARE_EFFECTIVE)
  if {![file readable $effective_file]} { stop "$effective_file is missing" }
  set file [open $effective_file r]
  set commands [split [string map [list \\\n " "] [read $file]] \n]
  close $file

  set port_delays [dict create]
  set references [dict create]
  foreach command $commands {
    if {![regexp {^set_(input|output)_delay } $command]} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock]} {
      stop "cannot read the clock of '$command' in $effective_file"
    }
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> pin]} continue
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      stop "$clock has two reference registers in $effective_file"
    }
    dict set references $clock $pin
    dict lappend port_delays $clock $command
  }
  if {![dict size $references]} { stop "no port delay of $effective_file names a reference register" }

  dict for {clock pin} $references {
    if {[llength [get_pins -quiet $pin]] != 1} { stop "reference register $pin is not in the database" }
    set own [lindex [at_mean_arrival $clock] end]
    set own [expr {$own eq $clock ? "none" : [get_full_name $own]}]
    if {$own eq $pin} {
      lappend reference_notes "$clock reference $pin on both"
      continue
    }
    lappend reference_notes "$clock reference $pin of sign-off, $own of the flow"
    set ports [dict create input {} output {}]
    foreach command [dict get $port_delays $clock] {
      if {![regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $command -> direction port]} {
        stop "cannot read the port of '$command' in $effective_file"
      }
      dict lappend ports $direction $port
    }
    dict for {direction names} $ports {
      if {[llength $names]} { unset_${direction}_delay -clock $clock [get_ports [lsort -unique $names]] }
    }
    foreach command [dict get $port_delays $clock] { eval $command }
  }
  foreach note $reference_notes { puts "timer-compare: $note" }
}

proc endpoint_slack {name side} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} { set pins [get_ports -quiet $name] }
  if {[llength $pins] != 1} { stop "endpoint $name is not in the database" }
  set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 10]
  if {![llength $paths]} { stop "no $side path to $name" }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc signed {name} {
  if {![dict exists $::signoff_slack $name]} { stop "$name has no $::check slack in $::signoff_file" }
  return [dict get $::signoff_slack $name]
}

proc compare_magnitude {a b} {
  return [expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}]
}

set signoff_end [lindex [lsort -real -stride 2 -index 1 $signoff_slack] 0]
set table_format "%-64s %9s %9s %9s"
set row_format   "%-64s %9.4f %9.4f %9.4f"

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

# The worst slack of the side with its endpoint and the ten worst endpoints
# beside their signed-off slack. The judgement is either a required slack
# (COMPARE_REQUIRED) or agreement with sign-off's worst slack within a
# tolerance (COMPARE_TOLERANCE).
if {$compare_step eq "worst"} {
  set label $::env(COMPARE_LABEL)
  set rows [worst_endpoints $side 10]
  if {![llength $rows]} { stop "no $check path found" }
  lassign [lindex $rows 0] worst_name worst_slack worst_clock

  if {[info exists ::env(COMPARE_REQUIRED)] && $::env(COMPARE_REQUIRED) ne ""} {
    set required $::env(COMPARE_REQUIRED)
    if {![string is double -strict $required]} { stop "required slack '$required' is no number" }
    set failed [expr {$worst_slack < $required}]
    set judgement [format "required %.3f ns" $required]
  } elseif {[info exists ::env(COMPARE_TOLERANCE)] && $::env(COMPARE_TOLERANCE) ne ""} {
    set tolerance $::env(COMPARE_TOLERANCE)
    set difference [expr {$worst_slack - $signoff_worst}]
    set failed [expr {abs($difference) > $tolerance}]
    set judgement [format "sign-off %.4f ns at %s, difference %.1f ps, tolerance %.0f ps" \
      $signoff_worst $signoff_end [expr {$difference * 1000}] [expr {$tolerance * 1000}]]
  } else {
    stop "neither COMPARE_REQUIRED nor COMPARE_TOLERANCE is given"
  }

  set summary [format "kit-timing: %s, %s %s, worst slack %.4f ns at %s (%s), %s: %s" $label $corner $check \
    $worst_slack $worst_name $worst_clock $judgement [expr {$failed ? "FAIL" : "PASS"}]]
  set report [open $report_file w]
  puts $report "$label, corner $corner, database $database, parasitics $spef, constraints $sdc"
  puts $report "Liberty [join $libs {, }]"
  puts $report [format $table_format endpoint timer signoff difference]
  foreach row $rows {
    lassign $row name slack
    puts $report [format $row_format $name $slack [signed $name] [expr {$slack - [signed $name]}]]
  }
  puts $report [format "worst\t%.6f\t%s\t%s" $worst_slack $worst_name $worst_clock]
  puts $report $summary
  close $report

  # The worst path in full, and the worst into and out of the SRAMs, for the
  # run record
  set path_file "[file rootname $report_file]_paths.rpt"
  set sram_cells [get_cells * -filter "ref_name =~ RM_IHPSG13_*"]
  set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
  set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
  set paths [open $path_file w]
  puts $paths "$label, corner $corner, worst path"
  close $paths
  report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $path_file
  set paths [open $path_file a]
  puts $paths "$label, corner $corner, worst path into an SRAM"
  close $paths
  report_checks -path_delay $side -to $sram_inputs -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $path_file
  set paths [open $path_file a]
  puts $paths "$label, corner $corner, worst path out of an SRAM"
  close $paths
  report_checks -path_delay $side -through $sram_outputs -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $path_file

  puts [format $table_format endpoint timer signoff difference]
  foreach row $rows {
    lassign $row name slack
    puts [format $row_format $name $slack [signed $name] [expr {$slack - [signed $name]}]]
  }
  puts $summary
  if {$failed} { exit 1 }
  exit 0
}

# ------------------------------------------------------------------------------
# Endpoints of both worst lists
# ------------------------------------------------------------------------------

# Setup is compared at the slow corner and hold at the fast one. The worst
# endpoints of both sides are taken, so that an endpoint that either side
# reads too well is caught.
set worst_count 100
set tolerance   0.020
if {[dict size $signoff_slack] < $worst_count} {
  stop "$signoff_file holds only [dict size $signoff_slack] $check endpoints"
}

set ends [lmap row [worst_endpoints $side $worst_count] { lindex $row 0 }]
foreach {name slack} [lrange [lsort -real -stride 2 -index 1 $signoff_slack] 0 [expr {2 * $worst_count - 1}]] {
  if {$name ni $ends} { lappend ends $name }
}

set rows {}
foreach name $ends {
  set slack [endpoint_slack $name $side]
  lappend rows [list $name $slack [signed $name] [expr {$slack - [signed $name]}]]
}

set rows [lsort -decreasing -command compare_magnitude -index 3 $rows]
lassign [lindex $rows 0] worst_name worst_slack worst_signed worst_difference
set over [llength [lmap row $rows { if {abs([lindex $row 3]) > $tolerance} { set row } else continue }]]
set verdict [expr {$over ? "FAIL" : "PASS"}]

set report [open $report_file w]
puts $report "Corner $corner, $check, database $database, parasitics $spef, sign-off $signoff_file"
puts $report "Liberty [join $libs {, }]"
foreach note $reference_notes { puts $report "Port budgets: $note" }
puts $report [format $table_format endpoint timer signoff difference]
foreach row $rows {
  puts $report [format $row_format {*}$row]
}
set summary [format "timer-compare: %s %s, %d endpoints, max |difference| %.1f ps at %s, %d over %.0f ps: %s" \
  $corner $check [llength $rows] [expr {abs($worst_difference) * 1000}] $worst_name $over [expr {$tolerance * 1000}] $verdict]
puts $report $summary
close $report

puts [format $table_format endpoint timer signoff difference]
foreach row [lrange $rows 0 9] {
  puts [format $row_format {*}$row]
}
puts $summary
if {$over} { exit 1 }
