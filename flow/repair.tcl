# ==============================================================================
# repair.tcl  Electrical and setup repair on the placement
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage spares
read_constraints

# Scan inputs reach their first flops only now
puts "repair: [buffer_unbuffered_inputs] port buffers"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# scan_en reaches every flop but is held at 0 by case analysis, and the
# repair leaves nets under case analysis unbuffered. The case is lifted for
# this step so that scan_en gets its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Drive of long nets. The global route puts some nets of 150 to 250 um on
# Metal4 and Metal5 that the detailed router lays on Metal2 and Metal3, with
# up to 70 % more capacitance. Behind a drive-1 gate that error passes
# almost whole into the stage delay, and one such path read 6.7 % fast at
# global route (requirement 11). Where the kit has a drive-2 gate of the
# same function that synthesis may use, it takes such a net.
set long_net_length 150.0
set drives_raised 0
set file [open [file join $::env(LAYOUT_KIT_LISTS) barred.txt] r]
set barred [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || ![regexp {^(sg13g2_\w+)_1$} [$master getName] -> function]} continue
  set stronger [get_lib_cells -quiet */${function}_2]
  if {![llength $stronger] || "${function}_2" in $barred} continue
  set xs {}
  set ys {}
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "" || $net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {$span <= $long_net_length} continue
  replace_cell [get_cells [plain [$inst getName]]] [lindex $stronger 0]
  incr drives_raised
}
puts "repair: $drives_raised drive-1 gates on nets over $long_net_length um raised to drive 2"

# Global placement leaves a few cells over the macros, and the tie cells go
# to the SRAM pins they hold. Legalizing moved some of them 200 um, into the
# channel above or below, and cost up to 1 ns on their paths, so the cells
# are made legal before setup repair sees them.
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# Placement wires are estimates and the clock is still ideal. Setup repair
# aims past zero by the stage's written margin.
source [file join [file dirname [info script]] margins.tcl]
set placement_setup_margin $setup_margin(place)

repair_timing -setup -setup_margin $placement_setup_margin

global_connect
check_supplies

report_worst_slack -max -digits 3
report_tns -digits 3

write_stage repair
