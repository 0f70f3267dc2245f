# ==============================================================================
# synth.tcl  Synthesis of the pinhole filter with gatesyn
# ==============================================================================
#
# Usage: gatesyn tools/synth.tcl SETTINGS.tcl
#
# The settings file is written by make and sets design_top, rtl_files,
# parameters, defines, reset_inputs, clock_gate_cells, cell_lib, macro_libs, lef_files,
# barred_file, sdc_file, sdc_dirs, threads and out_dir.

source [lindex $argv 0]
file mkdir $out_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The cell library comes first, because the first Liberty sets the units
read_liberty $cell_lib
foreach lib $macro_libs { read_liberty $lib }

# The technology LEF replaces the Liberty wire load model, which more than
# doubles a large block on this kit
read_lef {*}$lef_files

set barred [open $barred_file r]
set_dont_use [split [string trim [read $barred]] "\n"]
close $barred

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register of the RTL keeps its own flop, with the stored value of the
# source, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set_reset_inputs $reset_inputs

set overrides {}
foreach {name value} $parameters { lappend overrides -parameter $name=$value }
foreach define $defines { lappend overrides -define $define }
read_rtl -top $design_top {*}$overrides {*}$rtl_files

set sdc_options {}
foreach dir $sdc_dirs { lappend sdc_options -read_dir $dir }
read_sdc {*}$sdc_options $sdc_file

# Clock gates are placed by hand behind their wrapper, and one that is always
# enabled would otherwise be removed. Registers are left out of the search,
# because they have no cell to name yet.
set gates {}
foreach cell [delete_from_list [get_cells -hierarchical *] [all_registers -cells]] {
    if {[get_property $cell ref_name] in $clock_gate_cells} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }
puts "synth: [llength $gates] clock gates kept"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/ddsfw.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                  > $out_dir/results.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_checks -path_count 20    > $out_dir/paths.txt
report_cell_usage -flat         > $out_dir/cell_usage.txt
report_check_types              > $out_dir/check_types.txt
report_memories                 > $out_dir/memories.txt
report_self_check               > $out_dir/self_check.txt

# Cell counts by kind; logic cells leave out buffers and ties
set all_cells 0
set macros 0
set buffers 0
set inverters 0
set ties 0
set area 0.0
foreach cell [get_cells -hierarchical *] {
    incr all_cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr macros
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    } elseif {[string match *tie* [get_property $cell ref_name]]} {
        incr ties
    }
}
set registers 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} { incr registers }
}

set counts [open $out_dir/counts.txt w]
puts $counts "cells         $all_cells"
puts $counts "logic_cells   [expr {$all_cells - $buffers - $ties}]"
puts $counts "registers     $registers"
puts $counts "macros        $macros"
puts $counts "buffers       $buffers"
puts $counts "inverters     $inverters"
puts $counts "ties          $ties"
puts $counts "area_um2      [format %.1f $area]"
puts $counts "setup_wns_ns  [format %.3f [expr {min(0.0, [worst_slack -max])}]]"
puts $counts "setup_tns_ns  [format %.3f [total_negative_slack -max]]"
close $counts
