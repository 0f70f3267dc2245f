# ==============================================================================
# extract.tcl  Parasitic extraction and final timing by mode
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

set extract_step $::env(EXTRACT_STEP)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit's rules are nominal only. The slow and fast corners scale the
# capacitance by the spread of the kit's other rule sets, as sign-off does,
# through the unit line of each SPEF.
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}

if {$extract_step eq "spef"} {
  read_db [file join $layout_dir final.odb]

  # The rules hold no via resistance, and set_layer_rc in the stages leaves
  # the fitted estimate on the cut layers of the database. Each cut layer is
  # set back to the tech LEF's resistance of its one-cut vias, in ohm a cut
  # as the database keeps it, which is also what sign-off extracts with.
  set tech [ord::get_db_tech]
  set cut_ohms [dict create]
  foreach via [$tech getVias] {
    set cuts [lmap box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
      $layer getName
    }]
    if {[llength $cuts] == 1 && [$via getResistance] > 0} {
      dict lappend cut_ohms [lindex $cuts 0] [$via getResistance]
    }
  }
  foreach cut {Via1 Via2 Via3 Via4} {
    if {![dict exists $cut_ohms $cut]} { error "extract: the tech LEF gives $cut no resistance" }
  }
  dict for {cut values} $cut_ohms {
    set values [lsort -unique -real $values]
    if {[llength $values] > 1} { error "extract: the one-cut vias of $cut differ in resistance ($values)" }
    [$tech findLayer $cut] setResistance [lindex $values 0]
    puts "extract: $cut [lindex $values 0] ohm a cut"
  }

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(LAYOUT_RCX_RULES)
  set nominal [file join $layout_dir final_nominal.spef]
  write_spef $nominal

  set file [open $nominal r]
  set text [read $file]
  close $file
  dict for {corner scale} $capacitance_scale {
    set spef [file join $layout_dir final_$corner.spef]
    set file [open $spef.partial w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    file rename -force $spef.partial $spef
  }
  file delete $nominal
}

# ------------------------------------------------------------------------------
# Timing of one mode at both corners
# ------------------------------------------------------------------------------

proc corner_slack {corner side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  return [list $worst $total $count]
}

if {$extract_step eq "timing"} {
  set mode $::env(TIMING_MODE)
  define_corners slow fast
  foreach lib $::env(LAYOUT_LIBS)      { read_liberty -corner slow $lib }
  foreach lib $::env(LAYOUT_LIBS_FAST) { read_liberty -corner fast $lib }
  read_db [file join $layout_dir final.odb]
  set ::clock_tree_built 1
  read_constraints
  read_spef -corner slow [file join $layout_dir final_slow.spef]
  read_spef -corner fast [file join $layout_dir final_fast.spef]

  set violations 0
  set summary [format "%-6s %-6s %9s %10s %6s %9s %10s %6s\n" mode corner setup "setup TNS" fail hold "hold TNS" fail]
  foreach corner {slow fast} {
    lassign [corner_slack $corner max] setup setup_total setup_count
    lassign [corner_slack $corner min] hold hold_total hold_count
    append summary [format "%-6s %-6s %9.3f %10.3f %6d %9.3f %10.3f %6d\n" $mode $corner \
      $setup $setup_total $setup_count $hold $hold_total $hold_count]
    incr violations [expr {$setup_count + $hold_count}]
  }

  with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set limit_count [regexp -all -line {\(VIOLATED\)|VIOLATED$} $limits]
  incr violations $limit_count
  append summary "limit violations $limit_count\n"

  set file [open [file join $layout_dir final_timing_$mode.rpt] w]
  puts $file $summary
  puts $file $limits
  foreach corner {slow fast} {
    with_output_to_variable skew { report_clock_skew -scenes $corner -digits 3 }
    with_output_to_variable paths {
      report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 3
      report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 3
    }
    puts $file "Corner $corner\n$skew\n$paths"
  }
  close $file

  set file [open [file join $layout_dir final_timing_$mode.sum] w]
  puts $file $summary
  puts $file "violations $violations"
  close $file
  puts $summary
}
