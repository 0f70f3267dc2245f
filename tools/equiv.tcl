# ==============================================================================
# equiv.tcl  Equivalence of a netlist to the RTL with eqcheck
# ==============================================================================
#
# Usage: tclsh tools/equiv.tcl SETTINGS.tcl NETLIST WORK_DIR HINTS_DIR
#
# SETTINGS.tcl is the settings file of the synthesis that the netlist comes
# from; it gives the top, the RTL files, the parameters, the defines, the
# libraries and the thread count. Exit status 0 only for a proof.

lassign $argv settings netlist work_dir hints_dir
source $settings

proc run {args} {
    puts "equiv: $args"
    if {[catch {exec {*}$args >@stdout 2>@stderr} message options]} {
        set code [lindex [dict get $options -errorcode] end]
        puts stderr "equiv: [lindex $args 0] ended with status $code"
        exit 1
    }
}

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the resolved folder with its inputs one level down
file mkdir $work_dir
set work [exec realpath $work_dir]
file delete -force $work/in $work/report.json $work/equiv.log
file mkdir $work/in

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# scan_out is tied low in the RTL and driven by the chains after layout, so
# it is compared in neither design
set options [list --top $design_top --threads $threads --remove-port scan_out]
foreach lib [concat [list $cell_lib] $macro_libs] { lappend options --lib $lib }
foreach {name value} $parameters { lappend options -G $name=$value }
if {[info exists defines]} {
    foreach define $defines { lappend options -D $define }
}
run gatesyn ref {*}$options -o $work/in/ref.v --findings $work/in/ref.findings {*}$rtl_files

# Where the RTL leaves a value open (x, an undriven net, full_case or
# parallel_case), an x of the reference may take any value in the netlist, as
# in sign-off's own comparison. The places are printed, so that each is read.
set findings [open $work/in/ref.findings r]
set unknown {}
foreach line [split [read $findings] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case z}} { lappend unknown $line }
}
close $findings
set golden_x free
if {[llength $unknown]} {
    set golden_x dont_care
    puts "equiv: the reference has open values, compared as don't care:"
    foreach line $unknown { puts "  $line" }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# A copy without the scan_out port; its nets stay as plain wires
set source [open $netlist r]
set text [read $source]
close $source
set header_end [string first ";" $text [string first "module $design_top" $text]]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\s*\)} $header ")" header
regsub {\(\s*scan_out\s*,\s*} $header "(" header
regsub {,\s*scan_out\s*,} $header "," header
set body [string range $text $header_end+1 end]
if {![regsub {\n(\s*)output(\s+\[7:0\])?\s+scan_out\s*;} $body "\n\\1wire\\2 scan_out;" body]} {
    puts stderr "equiv: no scan_out output in $netlist"
    exit 1
}
set copy [open $work/in/net.v w]
puts -nonewline $copy "$header$body"
close $copy

set hints {}
if {$hints_dir ne "" && [file isdirectory $hints_dir]} {
    file copy -force $hints_dir $work/in/stages
    set hints "hints: \['in/stages'\]"
}

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Both clocks are listed. With two clocks the pulse rule is off, so glitches
# and crossings are left to sign-off's crossing check.
set libraries [join [lmap lib [concat [list $cell_lib] $macro_libs] { string cat ' $lib ' }] ", "]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design_top'"
puts $job "verilog_design2_top: '$design_top'"
puts $job "liberty_files: \[$libraries\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'clk_pt'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {$hints ne ""} { puts $job $hints }
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
close $job

cd $work
run eqcheck --config job.yaml
puts "equiv: $netlist equals the RTL"
