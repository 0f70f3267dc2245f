# ==============================================================================
# eco_timing.tcl  Extraction and timing set-up as sign-off runs them
# ==============================================================================

# The kit's rules are nominal only. The slow and fast corners scale the
# capacitance by the spread of the kit's other rule sets, in the unit line of
# each SPEF, as sign-off does.
set signoff_capacitance_scale {slow 1.12 typ 1 fast 0.88}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Runs in openroad on the layout's DEF, because the router's own extractor
# gives the nets about 5% more capacitance than sign-off and openroad cannot
# read the router's database. The cut layers keep the tech LEF's resistance,
# which is what sign-off extracts with. Writes NAME_CORNER.spef in folder.
proc extract_signoff_parasitics {def folder name corners} {
  foreach file [list $def $::env(LAYOUT_TECH_LEF) {*}$::env(LAYOUT_LEFS) $::env(LAYOUT_RCX_RULES)] {
    if {![file readable $file]} { error "extraction: $file is missing" }
  }
  foreach corner $corners {
    if {![dict exists $::signoff_capacitance_scale $corner]} { error "extraction: no corner $corner" }
  }

  read_lef $::env(LAYOUT_TECH_LEF)
  foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
  read_def $def

  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      puts "extraction: [$layer getName] [$layer getResistance] ohm a cut"
    }
  }

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(LAYOUT_RCX_RULES)
  set nominal [file join $folder ${name}_nominal.spef]
  write_spef $nominal

  set file [open $nominal r]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} { error "extraction: $nominal has no capacitance unit of 1 PF" }
  foreach corner $corners {
    set scale [dict get $::signoff_capacitance_scale $corner]
    set spef [file join $folder ${name}_$corner.spef]
    set file [open $spef.partial w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
    file rename -force $spef.partial $spef
    puts "extraction: $spef, capacitance scaled by $scale"
  }
  file delete $nominal
}

# ------------------------------------------------------------------------------
# Timing of one corner
# ------------------------------------------------------------------------------

# One corner a session, with the parasitics read before the constraints. The
# constraints choose each port's reference register from the clock arrivals
# that they find, and without wires, or with a second corner loaded, they
# choose other registers than sign-off does. The SPEF is read again after the
# constraints because the timer keeps the reduced nets of that first search,
# which a later set_load does not reach.
proc read_signoff_timing {libs database spef sdc} {
  if {![llength $libs]} { error "timing: no Liberty files given" }
  foreach name [concat $libs [list $database $spef $sdc]] {
    if {![file readable $name]} { error "timing: $name is missing" }
  }

  foreach lib $libs { read_liberty $lib }
  read_db $database
  set ::clock_tree_built 1
  read_spef $spef
  check_annotation $spef

  with_output_to_variable messages { read_sdc $sdc }
  puts $messages
  if {[regexp -nocase {warning|error} $messages]} {
    error "constraints: $sdc gave the warnings above"
  }
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  read_spef $spef
}

# A SPEF of an older layout leaves the new nets without wires, and the
# timer then reads them fast. Unused macro outputs drive no load and are
# passed over.
proc check_annotation {spef} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated} $text -> count] ||
      ![regexp {Found (\d+) partially} $text -> partial]} {
    error "timing: cannot read the parasitic annotation report"
  }
  set bare {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Found* $line]} continue
    set name [string map {\\ ""} $line]
    set pin [get_pins -quiet $line]
    if {![llength $pin]} { set pin [get_ports -quiet $line] }
    if {[llength $pin] != 1} { error "timing: unannotated driver $name is no pin or port" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend bare $name
    }
  }
  if {$partial || [llength $bare]} {
    puts [join [lrange $bare 0 19] \n]
    error "timing: $spef leaves [llength $bare] loaded nets bare and $partial in part"
  }
  puts "timing: $spef annotates every loaded net ([expr {$count - [llength $bare]}] unloaded drivers)"
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# The worst count endpoints of a side, each once, worst first, as lists of
# endpoint, slack and capture clock
proc worst_endpoints {side count} {
  set rows {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    if {$name in [lmap row $rows { lindex $row 0 }]} continue
    set clock [get_property $path endpoint_clock]
    lappend rows [list $name [get_property $path slack] [expr {$clock eq "" ? "" : [get_name $clock]}]]
    if {[llength $rows] == $count} break
  }
  return $rows
}
