# ==============================================================================
# cts.tcl  Clock trees, early SRAM clocks and timing repair
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

define_corners slow fast
foreach lib $::env(LAYOUT_LIBS)      { read_liberty -corner slow $lib }
foreach lib $::env(LAYOUT_LIBS_FAST) { read_liberty -corner fast $lib }
read_db [file join $layout_dir detail_place.odb]
read_constraints

set block [ord::get_db_block]

proc read_list {name} {
  set file [open [file join $::env(LAYOUT_KIT_LISTS) $name] r]
  set names [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $names
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Setup slack that repair aims for behind the tree, the stage's written
# margin. Wires are still placement estimates.
source [file join [file dirname [info script]] margins.tcl]
set cts_setup_margin   $setup_margin(cts)

# Hold repair behind the tree mends only the ends that miss hold. The
# global-route stage pads to its margin on routed estimates, and padding here
# to 0.10 ns had placed 1,253 buffers, after which that stage still found
# 1,038 ends under its margin.
set cts_hold_margin    0.0

# The SRAM clock lead is a layout setting, since placement timing plans it too
set sram_clock_pin     A_CLK
set sram_clock_buffer  sg13g2_buf_8

# The tree takes the kit's clock buffers less the barred drives. Inverters
# are left out so that every node of the tree carries the rising edge and
# can feed an SRAM branch.
set clock_buffers {}
foreach cell [read_list clock_cells.txt] {
  if {[string match sg13g2_buf_* $cell] && $cell ni [read_list barred.txt]} {
    lappend clock_buffers $cell
  }
}
set clock_root_buffer  sg13g2_buf_8
set clock_max_fanout   8
set clock_max_skew     0.20

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The SRAM clock pins are taken off the clock before the tree is built, so
# that the builder does not balance them with the registers. They get
# branches of their own below.
set srams [find_macros]
foreach inst $srams {
  set iterm [$inst findITerm $sram_clock_pin]
  if {[$iterm getNet] eq "NULL"} { error "cts: [$inst getName]/$sram_clock_pin has no clock" }
  $iterm disconnect
}

# Each clock group gets its buffer at the centre of its registers before the
# tree is built. The builder takes the buffer as one sink and builds the
# group's own subtree below it.
foreach {group patterns} $clock_groups {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set matched 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
    if {!$matched} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    if {[[$iterm getNet] getName] ne "clk_core"} {
      error "cts: clock group $group: $name is not clocked by clk_core itself"
    }
    lappend pins [get_pins $name/CLK]
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  if {![llength $pins]} { error "cts: clock group $group matches no register" }
  set center [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  insert_buffer -net [get_nets clk_core] -load_pins $pins -buffer_cell $clock_root_buffer \
    -buffer_name clock_group_$group -net_name clock_group_${group}_net -location $center
  puts [format "cts: clock group %s, %d registers below one buffer at (%.0f %.0f)" $group [llength $pins] {*}$center]
}
foreach inst [$block getInsts] {
  if {[string match clock_group_* [$inst getName]]} { [[$inst findITerm X] getNet] setSigType CLOCK }
}

# The skew bound is an option of the router's own, which its hook file adds
set cts_options {}
set cts_hook [file join [file dirname [info script]] .. tools cts_hook.tcl]
if {[file exists $cts_hook]} { source $cts_hook }

# So is padding only the ends under the hold margin
set hold_repair_options {}
set repair_hook [file join [file dirname [info script]] .. tools repair_hook.tcl]
if {[file exists $repair_hook]} { source $repair_hook }

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_max_fanout {*}$cts_options

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock arrival helpers
# ------------------------------------------------------------------------------

# Arrival of the rising clock edge at a pin, midway between early and late.
# Empty where the pin sees no rising edge of the clock.
proc rising_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Register clock pins of a clock, without macros and clock gates
proc register_clock_pins {clock} {
  set macros [lmap inst [find_macros] { plain [$inst getName] }]
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $macros} continue
    if {[string match *gcp* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    lappend pins $pin
  }
  return $pins
}

proc arrival_statistics {pins clock corner} {
  set values {}
  foreach pin $pins {
    set value [rising_arrival $pin $clock $corner]
    if {$value ne ""} { lappend values $value }
  }
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Clock nets reached from a net through buffers, inverters and clock gates
proc clock_network {root_net} {
  set found {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "BLOCK"} continue
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ------------------------------------------------------------------------------
# SRAM clock branches
# ------------------------------------------------------------------------------

# Each SRAM clock pin hangs on a buffer of its own, driven from the node of
# the clock tree whose rising arrival at the slow corner comes closest to the
# mean register arrival less the lead. The first pass guesses the delay of
# the new branch, and the second takes the measured delay and picks again.
# Only nodes with a free load slot are taken. The tree near the north edge
# is already late, so a node may lie far from its SRAM. The buffer then
# stands at the node and drives the long wire itself, which keeps the load
# of the tree node unchanged.
set sram_tap_reach 900.0

set register_pins [register_clock_pins clk_core]
lassign [arrival_statistics $register_pins clk_core slow] count low mean high
set sram_target [expr {$mean - $sram_clock_lead}]
puts [format "cts: clk_core registers %d, slow arrival %.3f to %.3f, mean %.3f, SRAM target %.3f" \
  $count $low $high $mean $sram_target]

set taps {}
foreach net [clock_network [$block findNet clk_core]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set pin [get_pins [plain "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  set arrival [rising_arrival $pin clk_core slow]
  if {$arrival eq ""} continue
  lappend taps [list $net $arrival {*}[pin_location $driver]]
}
puts "cts: [llength $taps] clock tree nodes can feed an SRAM branch"

proc choose_tap {sram_x sram_y target taken} {
  set best ""
  set best_cost 1e9
  foreach tap $::taps {
    lassign $tap net arrival x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance > $::sram_tap_reach} continue
    set extra [expr {[dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0}]
    if {[load_count $net] + $extra >= $::clock_max_fanout} continue
    set cost [expr {abs($arrival - $target) + 0.0001 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "cts: no clock tree node within $::sram_tap_reach um of an SRAM" }
  return $best
}

set branch_delay [dict create]
foreach inst $srams { dict set branch_delay [$inst getName] 0.30 }

foreach pass {1 2} {
  set taken [dict create]
  set report {}
  foreach inst $srams {
    set name [$inst getName]
    set iterm [$inst findITerm $sram_clock_pin]
    lassign [pin_location $iterm] x y
    set tap [choose_tap $x $y [expr {$sram_target - [dict get $branch_delay $name]}] $taken]
    lassign $tap tap_net tap_arrival tap_x tap_y
    dict incr taken [$tap_net getName]

    set buffer_name "sram_clkbuf_[regsub -all {[^A-Za-z0-9]+} $name _]"
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $buffer_name]
      set branch [odb::dbNet_create $block "${buffer_name}_net"]
      $branch setSigType CLOCK
      [$buffer findITerm X] connect $branch
      $iterm connect $branch
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net

    $buffer setLocation [dbu $tap_x] [dbu $tap_y]
    $buffer setPlacementStatus PLACED
    lappend report [list $inst $tap_net $tap_arrival]
  }
  estimate_parasitics -placement

  foreach entry $report {
    lassign $entry inst tap_net tap_arrival
    set pin [get_pins [plain "[$inst getName]/$sram_clock_pin"]]
    set arrival [rising_arrival $pin clk_core slow]
    dict set branch_delay [$inst getName] [expr {$arrival - $tap_arrival}]
    puts [format "cts: pass %d %s from %s at %.3f, SRAM clock %.3f" $pass [plain [$inst getName]] \
      [$tap_net getName] $tap_arrival $arrival]
  }
}
foreach inst $srams {
  set_dont_touch [get_cells "sram_clkbuf_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"]
}
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock checks
# ------------------------------------------------------------------------------

set worst_fanout 0
foreach clock {clk_core clk_pt} {
  foreach net [clock_network [$block findNet $clock]] {
    set fanout [load_count $net]
    if {$fanout > $worst_fanout} { set worst_fanout $fanout }
    if {$fanout > $clock_max_fanout} {
      puts "cts: clock net [$net getName] drives $fanout loads"
    }
  }
}
if {$worst_fanout > $clock_max_fanout} { error "cts: a clock net drives over $clock_max_fanout loads" }

foreach cell [get_cells *] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match clkbuf* [get_full_name $cell]] && $master ni $clock_buffers} {
    error "cts: [get_full_name $cell] is a $master, which is not a clock cell"
  }
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design

repair_timing -setup -setup_margin $cts_setup_margin

# Hold repair sees the shift paths too, with the scan controls left free,
# and may use the delay cells that every other step is barred from.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set hold_cells [read_list hold_cells.txt]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

detailed_placement
global_connect
estimate_parasitics -placement

with_output_to_variable placement { check_placement -verbose }
if {[regexp -nocase {violation|error|fail} $placement]} {
  puts $placement
  error "cts: the placement is not legal"
}
check_supplies

set unbuffered [lmap bterm [input_ports] { expr {[unbuffered_load $bterm] ? [$bterm getName] : [continue]} }]
if {[llength $unbuffered]} { error "cts: inputs without a buffer: [lrange $unbuffered 0 9]" }

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst slack and total negative slack of one corner
proc corner_slack {corner side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total]
}

set report_file [open [file join $layout_dir cts_clock.rpt] w]

puts $report_file "Register clock arrival (ns, rising edge, midway between early and late)"
puts $report_file [format "%-10s %-6s %8s %8s %8s %8s %8s" clock corner registers min mean max spread]
foreach clock {clk_core clk_pt} {
  set pins [register_clock_pins $clock]
  foreach corner {slow fast} {
    lassign [arrival_statistics $pins $clock $corner] count low mean high
    set mean_arrival($clock,$corner) $mean
    puts $report_file [format "%-10s %-6s %8d %8.3f %8.3f %8.3f %8.3f" \
      $clock $corner $count $low $mean $high [expr {$high - $low}]]
  }
}

puts $report_file ""
puts $report_file "SRAM clock arrival against the mean register arrival of clk_core (ns)"
puts $report_file [format "%-52s %8s %8s %8s %8s" sram slow lead fast lead]
foreach inst $srams {
  set pin [get_pins [plain "[$inst getName]/$sram_clock_pin"]]
  set line [format "%-52s" [plain [$inst getName]]]
  foreach corner {slow fast} {
    set arrival [rising_arrival $pin clk_core $corner]
    append line [format " %8.3f %8.3f" $arrival [expr {$mean_arrival(clk_core,$corner) - $arrival}]]
  }
  puts $report_file $line
}

puts $report_file ""
puts $report_file "Largest clock net fanout: $worst_fanout"
foreach corner {slow fast} {
  with_output_to_variable text { report_clock_skew -scenes $corner -digits 3 }
  puts $report_file "\nCorner $corner\n$text"
}

puts $report_file ""
puts $report_file [format "%-6s %9s %10s %9s %10s" corner "setup" "setup TNS" "hold" "hold TNS"]
foreach corner {slow fast} {
  set line [format "%-6s %9.3f %10.3f %9.3f %10.3f" $corner {*}[corner_slack $corner max] {*}[corner_slack $corner min]]
  puts $report_file $line
  puts "cts: $line"
}
close $report_file

write_stage cts
