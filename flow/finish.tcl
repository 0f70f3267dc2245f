# ==============================================================================
# finish.tcl  Fill cells, final database and hand-off views
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

set finish_step $::env(FINISH_STEP)

# ------------------------------------------------------------------------------
# Portable vias
# ------------------------------------------------------------------------------

# The grid's vias between Metal5 and the top metals come from the kit's
# rules viaTop1Array and viaTop2Array, which other copies of the technology
# LEF name differently, and a DEF reader stops at a rule that its LEF lacks.
# Every via made by a rule is therefore written out as plain rectangles.
proc centered_cuts {count size spacing} {
  set total [expr {$count * $size + ($count - 1) * $spacing}]
  if {$total % 2} { error "finish: a via array of odd width $total" }
  set starts {}
  for {set index 0} {$index < $count} {incr index} {
    lappend starts [expr {-$total / 2 + $index * ($size + $spacing)}]
  }
  return $starts
}

proc write_vias_as_shapes {def_file} {
  set file [open $def_file r]
  set lines [split [read -nonewline $file] \n]
  close $file

  set result {}
  set in_vias 0
  set count 0
  foreach line $lines {
    if {[string match "VIAS *" $line]} { set in_vias 1 }
    if {[string match "END VIAS*" $line]} { set in_vias 0 }
    if {!$in_vias || ![regexp {^\s*- (\S+) \+ VIARULE \S+ (.*);\s*$} $line -> name fields]} {
      lappend result $line
      continue
    }
    if {![regexp {^\s*\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)\s*$} \
            $fields -> cut_x cut_y bottom cut top space_x space_y bottom_x bottom_y top_x top_y rows columns]} {
      error "finish: via $name has fields that are not handled: $fields"
    }
    set xs [centered_cuts $columns $cut_x $space_x]
    set ys [centered_cuts $rows $cut_y $space_y]
    set half_x [expr {-[lindex $xs 0]}]
    set half_y [expr {-[lindex $ys 0]}]
    set shapes {}
    foreach {layer enclosure_x enclosure_y} [list $bottom $bottom_x $bottom_y $top $top_x $top_y] {
      set x [expr {$half_x + $enclosure_x}]
      set y [expr {$half_y + $enclosure_y}]
      lappend shapes "+ RECT $layer ( -$x -$y ) ( $x $y )"
    }
    foreach x $xs {
      foreach y $ys {
        lappend shapes "+ RECT $cut ( $x $y ) ( [expr {$x + $cut_x}] [expr {$y + $cut_y}] )"
      }
    }
    lappend result "    - $name"
    foreach shape [lrange $shapes 0 end-1] { lappend result "      $shape" }
    lappend result "      [lindex $shapes end] ;"
    incr count
  }

  set file [open $def_file.partial w]
  puts $file [join $result \n]
  close $file
  file rename -force $def_file.partial $def_file
  puts "finish: $count vias of $def_file written as shapes"
}

if {$finish_step eq "vias"} {
  write_vias_as_shapes [file join $layout_dir final.def]
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill cells only. The kit's decap cells break rule M1.b in the DRC
# deck.
if {$finish_step eq "fill"} {
  read_stage [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "route"}]

  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  global_connect

  with_output_to_variable report { check_placement -verbose }
  if {[regexp -nocase {violation|error|fail} $report]} {
    puts $report
    error "finish: the filled placement is not legal"
  }
  check_supplies

  write_stage final
  write_vias_as_shapes [file join $layout_dir final.def]
}

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

set handoff_dir  $::env(HANDOFF_DIR)
set handoff_name [file join $handoff_dir $::env(LAYOUT_TOP)]

# Abstract and netlist
if {$finish_step eq "views"} {
  file mkdir $handoff_dir
  read_stage final
  write_abstract_lef -bloat_occupied_layers $handoff_name.lef
  write_verilog $handoff_name.v

  # TopMetal2 is the chip's outside the supply pins, so its obstruction is
  # taken out of the abstract. The pins keep their own shapes.
  set file [open $handoff_name.lef r]
  set text [read $file]
  close $file
  set obs [string first "\n  OBS\n" $text]
  if {$obs < 0} { error "views: the abstract has no obstructions" }
  set tail [string range $text $obs end]
  if {![regsub {\n\s*LAYER TopMetal2 ;(\n\s*RECT[^\n]*;)+} $tail "" tail]} {
    error "views: the abstract has no TopMetal2 obstruction"
  }
  set file [open $handoff_name.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$obs - 1}]]$tail"
  close $file
}

# Constraints of one mode. The slow parasitics are read ahead of the SDC, so
# that the reference register of the port budgets is chosen on the extracted
# clock tree.
if {$finish_step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_stage final
  read_spef [file join $layout_dir final_slow.spef]
  set ::clock_tree_built 1
  read_constraints
  write_sdc -map_hpins ${handoff_name}_$mode.sdc
}

# Timing model of one mode and corner, in a session of its own. With several
# corners loaded, the fast model took the slow clock-to-output. The
# constraints are a copy without set_driving_cell, because the driver would
# be counted into every arc of the model.
if {$finish_step eq "liberty"} {
  set mode   $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
  read_db [file join $layout_dir final.odb]
  read_spef [file join $layout_dir final_$corner.spef]
  set ::clock_tree_built 1
  read_constraints
  write_timing_model -library_name $::env(LAYOUT_TOP)_${mode}_$corner ${handoff_name}_${mode}_$corner.lib
}
