# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage global_place
read_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set by_name([plain [$inst getName]]) $inst
}

proc flops_of {clock} {
  set insts {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst $::by_name([get_full_name $cell])
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    lappend insts $inst
  }
  return $insts
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Serpentine order, west to east and back, in bands
set band_height 40.0

proc snake_order {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set band [expr {int($y / $::band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set core_flops [snake_order [flops_of clk_core]]
set passthrough [snake_order [flops_of clk_pt]]
puts "scan_stitch: [llength $core_flops] clk_core flops, [llength $passthrough] clk_pt flops"

set scan_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_count }
}
if {$scan_count != [llength $core_flops] + [llength $passthrough]} {
  error "scan_stitch: $scan_count scan flops, but [llength $core_flops] + [llength $passthrough] on the two clocks"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Core chains within one flop of each other
set chains {}
set total [llength $core_flops]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  lappend chains [lrange $core_flops $start [expr {$end - 1}]]
  set start $end
}
lappend chains $passthrough

# A chain must not end on the first stage of a synchronizer, because the
# scan output would then time an unsynchronized signal. Such a flop trades
# places with the nearest earlier flop that is not one.
proc is_sync_first_stage {inst} {
  set name [plain [$inst getName]]
  foreach pattern $::sync_first_stages {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set sync_count 0
foreach flops $chains {
  foreach inst $flops { incr sync_count [is_sync_first_stage $inst] }
}
puts "scan_stitch: $sync_count synchronizer first stages"

set fixed {}
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  if {[is_sync_first_stage [lindex $flops $last]]} {
    puts "scan_stitch: [plain [[lindex $flops $last] getName]] moved off the end of a chain"
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![is_sync_first_stage [lindex $flops $index]]} break
    }
    set swap [lindex $flops $index]
    lset flops $index [lindex $flops $last]
    lset flops $last $swap
  }
  lappend fixed $flops
}
set chains $fixed

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[plain [$inst getName]]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties every scan output low. The tie's path to the port is cut and
# removed back to the first net that still has other loads.
proc release_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} break
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set scan_out_buffer [[ord::get_db] findMaster sg13g2_buf_2]

set chain_numbers {}
for {set chain 0} {$chain < $core_chains} {incr chain} { lappend chain_numbers $chain }
lappend chain_numbers $passthrough_chain

set listing [open [file join $layout_dir scan_chains.txt] w]
foreach flops $chains chain $chain_numbers {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $net
    set net [output_net $inst Q]
    puts $listing "$chain [plain [$inst getName]]"
  }

  # The last flop reaches the port through a buffer of its own, because its
  # output may already drive a port of the bus.
  set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$chain"]
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  release_port $scan_out
  set net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm X] connect $net
  $scan_out connect $net
  puts [format "scan_stitch: chain %d  %5d flops" $chain [llength $flops]]
}
close $listing

set sizes [lmap flops [lrange $chains 0 [expr {$core_chains - 1}]] {llength $flops}]
if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
  error "scan_stitch: core chains are not balanced ($sizes)"
}

check_constraints

write_stage scan_stitch
