# ==============================================================================
# timer_compare.tcl  ECO timer endpoint slack against sign-off
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]

set compare_step $::env(COMPARE_STEP)
set compare_dir  $::env(COMPARE_DIR)
set worst_count  100
set tolerance    0.020

proc stop {message} {
  puts "timer-compare: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

if {$compare_step eq "spef"} {
  if {![file readable $::env(COMPARE_DEF)]} { stop "$::env(COMPARE_DEF) is missing" }
  file mkdir $compare_dir
  if {[catch { extract_signoff_parasitics $::env(COMPARE_DEF) $compare_dir } message]} { stop $message }
  exit 0
}

if {$compare_step ne "slack"} { stop "no step $compare_step" }

# ------------------------------------------------------------------------------
# Signed-off slack by endpoint
# ------------------------------------------------------------------------------

# Setup is compared at the slow corner and hold at the fast one, each with
# every check of its side (recovery and removal, and the output ports, too).
set corner       $::env(COMPARE_CORNER)
set signoff_file $::env(COMPARE_SIGNOFF)
set database     $::env(COMPARE_DB)
set report_file  $::env(COMPARE_REPORT)
if {![dict exists {slow max fast min} $corner]} { stop "no corner $corner, only slow or fast" }
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
foreach name [list $signoff_file $database] {
  if {![file readable $name]} { stop "$name is missing" }
}

# Rows of the table: slack, side, check, port flag, slack in ns, endpoint,
# startpoint. The last row is "end", which a run cut short lacks.
set signoff_slack [dict create]
set complete 0
set file [open $signoff_file r]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "end"} { set complete 1 }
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
if {[dict size $signoff_slack] < $worst_count} {
  stop "$signoff_file holds only [dict size $signoff_slack] $check endpoints"
}

# ------------------------------------------------------------------------------
# Timer slack
# ------------------------------------------------------------------------------

if {[catch { read_signoff_timing $corner $database [file join $compare_dir signoff_$corner.spef] } message]} {
  stop $message
}

proc endpoint_slack {name side} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} { set pins [get_ports -quiet $name] }
  if {[llength $pins] != 1} { stop "endpoint $name is not in the database" }
  set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 10]
  if {![llength $paths]} { stop "no $side path to $name" }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

# Endpoints of both worst lists, so that an endpoint that either side reads
# too well is caught
set ends {}
foreach path [find_timing_paths -path_delay $side -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [get_property $path endpoint]]
  if {$name ni $ends} { lappend ends $name }
  if {[llength $ends] == $worst_count} break
}
foreach {name slack} [lrange [lsort -real -stride 2 -index 1 $signoff_slack] 0 [expr {2 * $worst_count - 1}]] {
  if {$name ni $ends} { lappend ends $name }
}

set rows {}
foreach name $ends {
  if {![dict exists $signoff_slack $name]} { stop "$name has no $check slack in $signoff_file" }
  set slack [endpoint_slack $name $side]
  set signed [dict get $signoff_slack $name]
  lappend rows [list $name $slack $signed [expr {$slack - $signed}]]
}

# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

proc compare_magnitude {a b} {
  return [expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}]
}

set rows [lsort -decreasing -command compare_magnitude -index 3 $rows]
lassign [lindex $rows 0] worst_name worst_slack worst_signed worst_difference
set over [llength [lmap row $rows { if {abs([lindex $row 3]) > $tolerance} { set row } else continue }]]
set verdict [expr {$over ? "FAIL" : "PASS"}]

set report [open $report_file w]
puts $report "Corner $corner, $check, database $database, sign-off $signoff_file"
puts $report [format "%-64s %9s %9s %9s" endpoint timer signoff difference]
foreach row $rows {
  puts $report [format "%-64s %9.4f %9.4f %9.4f" {*}$row]
}
set summary [format "timer-compare: %s %s, %d endpoints, max |difference| %.1f ps at %s, %d over %.0f ps: %s" \
  $corner $check [llength $rows] [expr {abs($worst_difference) * 1000}] $worst_name $over [expr {$tolerance * 1000}] $verdict]
puts $report $summary
close $report

puts [format "%-64s %9s %9s %9s" endpoint timer signoff difference]
foreach row [lrange $rows 0 9] {
  puts [format "%-64s %9.4f %9.4f %9.4f" {*}$row]
}
puts $summary
if {$over} { exit 1 }
