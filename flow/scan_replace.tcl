# ==============================================================================
# scan_replace.tcl  Swap every flop for its scan twin
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage pins

set block [ord::get_db_block]
set db [ord::get_db]

# scan_replace crashes on this kit once the power grid exists, so the swap is
# made here on the database, ahead of the grid. Each flop is rebuilt under
# its own name with the same nets, and its scan enable goes to scan_en. The
# scan data inputs stay open until stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master]} continue

  set scan_master [$db findMaster [dict get $scan_flop_map $master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  dict incr swapped $master
}

dict for {master count} $swapped {
  puts [format "scan_replace: %6d %-18s -> %s" $count $master [dict get $scan_flop_map $master]]
}

# Flops without a scan twin
foreach cell [all_registers -edge_triggered -cells] {
  set master [get_property $cell ref_name]
  if {[[$db findMaster $master] getType] eq "BLOCK"} continue
  if {[lsearch -exact [dict values $scan_flop_map] $master] < 0} {
    error "scan_replace: [get_full_name $cell] ($master) has no scan twin"
  }
}

write_stage scan_replace
