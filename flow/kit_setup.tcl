# ==============================================================================
# kit_setup.tcl  Cell lists for synthesis and layout from the kit
# ==============================================================================
#
# Usage: tclsh flow/kit_setup.tcl KIT_DIR OUT_DIR
#
# Every list is a subset of the cells in the kit's own Liberty files. Nothing
# is added to the kit and no kit file is changed.

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh kit_setup.tcl KIT_DIR OUT_DIR"
    exit 2
}
lassign $argv kit_dir out_dir

# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

# Collects, for each cell: footprint, kit dont_use, clock gate flag and the
# functions of its output pins. Groups are tracked by brace depth, so the
# timing tables inside pins are skipped without being parsed.
proc read_cells {path} {
    upvar #0 cells cells
    set file [open $path r]
    set depth 0
    set cell ""
    set pin ""
    set pin_depth 0
    set cell_depth 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $line -> name]} {
            set cell $name
            set cell_depth [expr {$depth + 1}]
            dict set cells $cell seen 1
        } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $line -> name]} {
            set pin $name
            set pin_depth [expr {$depth + 1}]
        } elseif {$cell ne "" && $depth == $cell_depth} {
            if {[regexp {cell_footprint\s*:\s*"?([A-Za-z0-9_]+)"?} $line -> footprint]} {
                dict set cells $cell footprint $footprint
            } elseif {[regexp {^\s*dont_use\s*:\s*true} $line]} {
                dict set cells $cell dont_use 1
            } elseif {[regexp {clock_gating_integrated_cell\s*:} $line]} {
                dict set cells $cell clock_gate 1
            }
        } elseif {$pin ne "" && $depth == $pin_depth} {
            if {[regexp {direction\s*:\s*"?output"?} $line]} {
                dict set cells $cell outputs $pin direction output
            } elseif {[regexp {direction\s*:\s*"?input"?} $line]} {
                dict lappend cells $cell inputs $pin
            } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
                dict set cells $cell outputs $pin function $function
            } elseif {[regexp {^\s*three_state\s*:} $line]} {
                dict set cells $cell three_state 1
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$pin ne "" && $depth < $pin_depth} { set pin "" }
        if {$cell ne "" && $depth < $cell_depth} { set cell "" }
    }
    close $file
}

set cells [dict create]
set lib_dir [file join $kit_dir libs.ref sg13g2_stdcell lib]
set libs [lsort [glob -nocomplain -directory $lib_dir sg13g2_stdcell_*.lib]]
if {![llength $libs]} {
    puts stderr "kit_setup: no standard-cell Liberty in $lib_dir"
    exit 1
}
foreach lib $libs { read_cells $lib }
if {[dict size $cells] < 20} {
    puts stderr "kit_setup: only [dict size $cells] cells read from $lib_dir"
    exit 1
}

# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------

proc field {name key {default ""}} {
    upvar #0 cells cells
    if {[dict exists $cells $name $key]} { return [dict get $cells $name $key] }
    return $default
}

# The one output function of a single-input cell, with the input written as A
proc single_function {name} {
    set inputs [field $name inputs]
    set outputs [field $name outputs]
    if {[llength [lsort -unique $inputs]] != 1 || [dict size $outputs] != 1} { return "" }
    set output [lindex [dict values $outputs] 0]
    if {![dict exists $output function]} { return "" }
    set function [dict get $output function]
    return [string map [list [lindex $inputs 0] A " " "" "(" "" ")" ""] $function]
}

set buffers {}
set inverters {}
set clock_gates {}
set delay_cells {}
set kit_barred {}
set families [dict create]

foreach name [lsort [dict keys $cells]] {
    set footprint [field $name footprint]
    if {$footprint eq ""} { regsub {_[0-9]+$} $name "" footprint }
    set function [single_function $name]
    set plain [expr {![field $name three_state 0] && ![field $name clock_gate 0]}]

    # Delay cells are the kit's buffers of the dlygate footprints
    if {$plain && $function eq "A" && [string match dly* $footprint]} {
        lappend delay_cells $name
    } elseif {$plain && $function eq "A"} {
        lappend buffers $name
    } elseif {$plain && $function in {!A A'}} {
        lappend inverters $name
    }
    if {[field $name clock_gate 0]} { lappend clock_gates $name }
    if {[field $name dont_use 0]} { lappend kit_barred $name }

    # Drive families are counted among cells that have a logic output
    if {[dict size [field $name outputs]] && [regexp {_([0-9]+)$} $name -> drive]} {
        dict set families $footprint $drive $name
    }
}

# Weakest and strongest drive of each family with three drives or more
set drive_barred {}
dict for {footprint drives} $families {
    if {[dict size $drives] < 3} continue
    set sorted [lsort -integer [dict keys $drives]]
    lappend drive_barred [dict get $drives [lindex $sorted 0]]
    lappend drive_barred [dict get $drives [lindex $sorted end]]
}

if {![llength $buffers] || ![llength $inverters] || ![llength $clock_gates] || ![llength $delay_cells]} {
    puts stderr "kit_setup: buffers, inverters, clock gates or delay cells not found"
    exit 1
}

# ------------------------------------------------------------------------------
# Lists
# ------------------------------------------------------------------------------

set barred      [lsort -unique [concat $drive_barred $delay_cells $kit_barred]]
set barred_hold [lsort -unique [concat $drive_barred $kit_barred]]
set clock_cells [lsort -unique [concat $buffers $inverters $clock_gates]]

proc write_list {path names} {
    set file [open $path.new w]
    foreach name $names { puts $file $name }
    close $file
    file rename -force $path.new $path
}

file mkdir $out_dir
write_list [file join $out_dir barred.txt]      $barred
write_list [file join $out_dir barred_hold.txt] $barred_hold
write_list [file join $out_dir hold_cells.txt]  [lsort $delay_cells]
write_list [file join $out_dir clock_cells.txt] $clock_cells

set readme [open [file join $out_dir README] w]
puts $readme "Cell lists built by flow/kit_setup.tcl from the Liberty files in"
puts $readme "$lib_dir. One cell name a line."
puts $readme ""
puts $readme "barred.txt       barred from synthesis and from every repair but hold"
puts $readme "                 ([llength $drive_barred] weakest or strongest drives, [llength $delay_cells] delay cells,"
puts $readme "                 [llength $kit_barred] cells that the kit marks dont_use)"
puts $readme "barred_hold.txt  barred during hold repair (barred.txt without the delay cells)"
puts $readme "hold_cells.txt   delay cells, allowed in hold repair only"
puts $readme "clock_cells.txt  the only cells allowed on clock nets: buffers, inverters, clock gates"
close $readme

puts "kit_setup: [dict size $cells] cells, [llength $barred] barred, [llength $delay_cells] delay, [llength $clock_cells] clock"
