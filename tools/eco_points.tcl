# ==============================================================================
# eco_points.tcl  Register inputs that a functional change moves, by eqcheck
# ==============================================================================
#
# Usage: tclsh tools/eco_points.tcl SETTINGS.tcl OLD.v NEW.v WORK_DIR POINTS.txt
#
# SETTINGS.tcl is the settings file of the released synthesis; it gives the
# top, the libraries and the thread count. The scan enable is held low, so
# that a layout netlist compares in functional mode. Registers are paired by name, and
# one sweep lists every compare point that differs. The run must decide every
# point: an undecided point, or no difference at all, fails.

package require json

lassign $argv settings old_netlist new_netlist work_dir points_file
set points_file [file normalize $points_file]
source $settings

# eqcheck refuses paths through symbolic links and inputs in its own folder
file mkdir $work_dir
set work [exec realpath $work_dir]
file delete -force $work/in $work/report.json $work/points.log
file mkdir $work/in
file copy $new_netlist $work/in/new.v

# Registers by instance name, cell and clock net, as synthesis writes them
proc registers {file_name} {
  set file [open $file_name r]
  set text [read $file]
  close $file
  set found {}
  foreach {match cell name clock} [regexp -all -inline {\n\s+(sg13g2_\w*df\w*) (\\\S+|\S+)\s+\([^;]*?\.CLK\(([^)]*)\)} $text] {
    dict set found [string trimleft $name \\] [list $cell [string trim $clock]]
  }
  return [list $text $found]
}
lassign [registers $old_netlist] old_text old_registers
lassign [registers $new_netlist] new_text new_registers

# A register that only the changed netlist has gets a placeholder of its name
# in the released one, with its data input tied low, so that registers still
# pair one to one. Its data input is then a point that differs, and every
# point that reads it is compared as well. A register that the change
# removes is not supported.
set added {}
dict for {name fields} $new_registers {
  if {![dict exists $old_registers $name]} { lappend added $name }
}
dict for {name fields} $old_registers {
  if {![dict exists $new_registers $name]} {
    puts stderr "eco_points: register $name is removed by the change, which is not supported"
    exit 1
  }
}
set placeholders ""
foreach name $added {
  lassign [dict get $new_registers $name] cell clock
  if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $clock]} {
    puts stderr "eco_points: new register $name is clocked by $clock, not by a port"
    exit 1
  }
  append placeholders "  $cell \\$name  (.Q(), .CLK($clock), .D(1'b0), .RESET_B(1'b1));\n"
}
set end [string last "endmodule" $old_text]
set copy [open $work/in/old.v w]
puts -nonewline $copy "[string range $old_text 0 $end-1]$placeholders[string range $old_text $end end]"
close $copy
puts "eco_points: [llength $added] new registers: $added"

set libraries [join [lmap lib [concat [list $cell_lib] $macro_libs] { string cat ' $lib ' }] ", "]
set job [open $work/job.yaml w]
puts $job "input_paths: \['in/old.v', 'in/new.v'\]"
puts $job "verilog_design1_top: '$design_top'"
puts $job "verilog_design2_top: '$design_top'"
puts $job "liberty_files: \[$libraries\]"
puts $job "registers: paired"
puts $job "clock: \['clk_core', 'clk_pt'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "search: points"
puts $job "max_reported_differences: 10000"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'points.log'"
close $job

cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
set code 0
if {$status} { set code [lindex [dict get $options -errorcode] end] }
if {![file exists report.json]} {
  puts stderr "eco_points: eqcheck ended with status $code and wrote no report"
  exit 1
}
set report [json::json2dict [read [open report.json r]]]

# A sweep that leaves points ends with status 2 and one reason, points-left,
# whose objects are 'differs POINT' or 'open POINT'
if {$code == 0} {
  puts stderr "eco_points: the two netlists are equal, so there is nothing to change"
  exit 1
}
set reasons [dict get $report reasons]
if {$code != 2 || [llength $reasons] != 1 || [dict get [lindex $reasons 0] code] ne "points-left"} {
  puts stderr "eco_points: eqcheck ended with status $code: [dict get $report why]"
  exit 1
}
set points {}
foreach object [dict get [lindex $reasons 0] objects] {
  lassign [split $object " "] kind point
  if {$kind ne "differs"} {
    puts stderr "eco_points: $object is not decided"
    exit 1
  }
  lappend points $point
}
if {![llength $points]} {
  puts stderr "eco_points: no point listed"
  exit 1
}

set file [open $points_file w]
puts $file "# register inputs that differ, by eqcheck, from $old_netlist to $new_netlist"
foreach name $added { puts $file "# new register $name" }
foreach point [lsort $points] { puts $file $point }
close $file
puts "eco_points: [llength $points] points differ"
