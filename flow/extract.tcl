# ==============================================================================
# extract.tcl  Parasitic extraction and final timing by mode and corner
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]

set extract_step $::env(EXTRACT_STEP)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Runs in openroad, on the DEF that the fill stage or the ECO writes beside
# the database
if {$extract_step eq "spef"} {
  extract_signoff_parasitics [file join $layout_dir final.def] $layout_dir final {slow typ fast}
  exit 0
}

if {$extract_step ne "timing"} { error "extract: no step $extract_step" }

# ------------------------------------------------------------------------------
# Timing of one mode at one corner
# ------------------------------------------------------------------------------

# The flow times with the kit's own cell Liberty, which is slower than the
# copy that sign-off reads, and keeps sign-off's set-up otherwise.
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
if {![dict exists {slow LAYOUT_LIBS fast LAYOUT_LIBS_FAST} $corner]} { error "extract: no corner $corner" }
set libs $::env([dict get {slow LAYOUT_LIBS fast LAYOUT_LIBS_FAST} $corner])

read_signoff_timing $libs [file join $layout_dir final.odb] \
  [file join $layout_dir final_$corner.spef] $::env(LAYOUT_SDC)

proc side_slack {side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  return [list $worst $total $count]
}

lassign [side_slack max] setup setup_total setup_count
lassign [side_slack min] hold hold_total hold_count

with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set limit_count [regexp -all -line {\(VIOLATED\)|VIOLATED$} $limits]
set violations [expr {$setup_count + $hold_count + $limit_count}]

set summary [format "%-6s %-6s %9.3f %10.3f %6d %9.3f %10.3f %6d %6d" $mode $corner \
  $setup $setup_total $setup_count $hold $hold_total $hold_count $limit_count]

with_output_to_variable skew { report_clock_skew -digits 3 }
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3
}

set base [file join $layout_dir final_timing_${mode}_$corner]
set file [open $base.rpt w]
puts $file "Mode $mode, corner $corner, [join $libs {, }]"
puts $file $summary
puts $file $limits
puts $file $skew
puts $file $paths
close $file

set file [open $base.sum w]
puts $file $summary
puts $file "violations $violations"
close $file
puts $summary
