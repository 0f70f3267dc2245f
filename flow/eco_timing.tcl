# ==============================================================================
# eco_timing.tcl  Timing set-up of the ECO, as sign-off times
# ==============================================================================

# Sign-off times one corner a session, reads the platform's copy of the cell
# Liberty, extracts in openroad and reads the constraints after the
# parasitics. The final timing step of the layout does none of these.

set signoff_capacitance_scale {slow 1.12 fast 0.88}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Runs in openroad on the layout's DEF, because the router's own extractor
# puts the worst endpoints up to 107 ps below sign-off and openroad cannot
# read the router's database. The cut layers keep the tech LEF's resistance,
# which is what sign-off extracts with. The corners scale the capacitance in
# the unit line of the SPEF, as sign-off does.
proc extract_signoff_parasitics {def folder} {
  read_lef $::env(LAYOUT_TECH_LEF)
  foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
  read_def $def

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(LAYOUT_RCX_RULES)
  set nominal [file join $folder signoff_nominal.spef]
  write_spef $nominal

  set file [open $nominal r]
  set text [read $file]
  close $file
  dict for {corner scale} $::signoff_capacitance_scale {
    set spef [file join $folder signoff_$corner.spef]
    set file [open $spef.partial w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    file rename -force $spef.partial $spef
  }
  file delete $nominal
}

# ------------------------------------------------------------------------------
# Timing of one corner
# ------------------------------------------------------------------------------

# corner is slow or fast and picks ECO_LIBS_SLOW or ECO_LIBS_FAST. The
# constraints choose each port's reference register from the clock arrivals
# they find, so the parasitics are read first and every corner gets a
# session of its own. The SPEF is read again after the constraints because
# the timer keeps the reduced nets of that first search, which a later
# set_load does not reach.
proc read_signoff_timing {corner database spef} {
  set libs_variable ECO_LIBS_[string toupper $corner]
  if {![info exists ::env($libs_variable)]} { error "timing: $libs_variable is not set" }
  foreach name [concat $::env($libs_variable) [list $database $spef $::env(LAYOUT_SDC)]] {
    if {![file readable $name]} { error "timing: $name is missing" }
  }

  foreach lib $::env($libs_variable) { read_liberty $lib }
  read_db $database
  set ::clock_tree_built 1
  read_spef $spef
  check_annotation $spef

  with_output_to_variable messages { read_sdc $::env(LAYOUT_SDC) }
  puts $messages
  if {[regexp -nocase {warning|error} $messages]} {
    error "constraints: $::env(LAYOUT_SDC) gave the warnings above"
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
