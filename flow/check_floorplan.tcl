# ==============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ==============================================================================

source [file join [file dirname [info script]] layout_settings.tcl]

read_lef $::env(LAYOUT_TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(CHECK_PLACED_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set failures 0

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

proc microns {dbu} { return [expr {double($dbu) / $::units}] }

proc plain {name} { return [string map {\\ ""} $name] }

puts "check_floorplan: targets of level $level"

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] die_lx die_ly die_ux die_uy
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_lx core_ly core_ux core_uy

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set aspect [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
result [expr {$aspect >= $die_aspect_min && $aspect <= $die_aspect_max}] "die aspect" \
  [format "%.2f x %.2f um, %.4f (%.2f to %.2f, long side east-west)" \
    [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $aspect $die_aspect_min $die_aspect_max]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}

proc role_of {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $::participant_master} { return participant }
  if {[string match *endpoint* $name]} { return endpoint }
  if {[string match *permit* $name]} { return permit }
  return unknown
}

# Pin edge of a macro in the block: the kit's SRAMs carry all their pins on
# the master's south edge, which R0 keeps south and MX turns north.
proc pin_edge {inst} {
  set master [$inst getMaster]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} { incr low } else { incr high }
      }
    }
  }
  set edge [expr {$low >= $high ? "south" : "north"}]
  if {[$inst getOrient] in {MX R180}} { set edge [expr {$edge eq "south" ? "north" : "south"}] }
  return $edge
}

set middle [expr {($core_lx + $core_ux) / 2}]
set columns [dict create west {} east {}]
foreach inst $macros {
  set box [$inst getBBox]
  set side [expr {[microns [$box xMax]] < $middle ? "west" : "east"}]
  dict lappend columns $side [list [microns [$box yMax]] $inst]
}

set column_faults {}
set orientation_faults {}
set gap_list {}
foreach side {west east} expected [list $west_column $east_column] {
  set stack [lmap entry [lsort -real -decreasing -index 0 [dict get $columns $side]] {lindex $entry 1}]
  set roles [lmap inst $stack {role_of $inst}]
  if {[lsort $roles] ne [lsort $expected]} {
    lappend column_faults "$side column holds {$roles}"
  }
  set lefts [lsort -unique [lmap inst $stack {[$inst getBBox] xMin}]]
  if {[llength $lefts] > 1} { lappend column_faults "$side column is not aligned" }
  if {[llength $stack] && abs([microns [[[lindex $stack 0] getBBox] yMax]] - $core_uy) > 0.01} {
    lappend column_faults "$side column is not flush with the north core edge"
  }

  # From the top: pins south, then north, in facing pairs
  set previous ""
  set index 0
  foreach inst $stack {
    set want [expr {[incr index] % 2 ? "south" : "north"}]
    if {[pin_edge $inst] ne $want} {
      lappend orientation_faults "[plain [$inst getName]] ([$inst getOrient]) faces [pin_edge $inst], expected $want"
    }
    if {$previous ne ""} {
      set gap [expr {[microns [[$previous getBBox] yMin]] - [microns [[$inst getBBox] yMax]]}]
      lappend gap_list [list [pin_edge $previous] [pin_edge $inst] $gap]
    }
    set previous $inst
  }
}
result [expr {![llength $column_faults] && [llength $macros] == 9}] "macro columns" \
  [expr {[llength $column_faults] ? [join $column_faults "; "] : "west: endpoint and participant, east: permit, flush north"}]
result [expr {![llength $orientation_faults]}] "macro orientation" \
  [expr {[llength $orientation_faults] ? [join $orientation_faults "; "] : "R0 and MX in facing pairs down each column"}]

set gap_faults {}
foreach entry $gap_list {
  lassign $entry upper lower gap
  if {$upper eq "south" && $lower eq "north"} {
    if {abs($gap - $channel_width) > 0.1 * $channel_width} { lappend gap_faults [format "channel %.2f um" $gap] }
  } elseif {$upper eq "north" && $lower eq "south"} {
    if {abs($gap - $back_to_back_gap) > 1.0} { lappend gap_faults [format "back-to-back gap %.2f um" $gap] }
  }
}
set spine 0.0
if {[llength [dict get $columns west]] && [llength [dict get $columns east]]} {
  set west_ux [tcl::mathfunc::max {*}[lmap entry [dict get $columns west] {microns [[[lindex $entry 1] getBBox] xMax]}]]
  set east_lx [tcl::mathfunc::min {*}[lmap entry [dict get $columns east] {microns [[[lindex $entry 1] getBBox] xMin]}]]
  set spine [expr {$east_lx - $west_ux}]
}
if {abs($spine - $spine_width) > 1.0} { lappend gap_faults [format "spine %.2f um" $spine] }
result [expr {![llength $gap_faults]}] "channels and spine" \
  [expr {[llength $gap_faults] ? [join $gap_faults "; "] : [format "channels %.0f, back to back %.0f, spine %.2f um" $channel_width $back_to_back_gap $spine]}]

# Keep-outs: each macro with its halos lies inside one hard blockage
set hard {}
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} {
    incr partial
    continue
  }
  set box [$blockage getBBox]
  lappend hard [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set halo_faults {}
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {max($core_lx, [microns [$box xMin]] - $halo_side)}]
  set ux [expr {min($core_ux, [microns [$box xMax]] + $halo_side)}]
  if {[pin_edge $inst] eq "south"} {
    set ly [expr {max($core_ly, [microns [$box yMin]] - $halo_pin)}]
    set uy [expr {min($core_uy, [microns [$box yMax]] + $halo_side)}]
  } else {
    set ly [expr {max($core_ly, [microns [$box yMin]] - $halo_side)}]
    set uy [expr {min($core_uy, [microns [$box yMax]] + $halo_pin)}]
  }
  lappend halo_boxes [list $lx $ly $ux $uy]
  set covered 0
  foreach rect $hard {
    lassign $rect blx bly bux buy
    if {$blx <= $lx + 0.01 && $bly <= $ly + 0.01 && $bux >= $ux - 0.01 && $buy >= $uy - 0.01} { set covered 1 }
  }
  if {!$covered} { lappend halo_faults [plain [$inst getName]] }
}
result [expr {![llength $halo_faults] && [llength $macros]}] "macro keep-out" \
  [expr {[llength $halo_faults] ? "no halo blockage: [join $halo_faults {, }]" : "[llength $macros] halos ($halo_side um, $halo_pin um at the pins), $partial partial blockages"}]

# ------------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------------

# Area of the union of the halo boxes, over a grid of their own edges
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# The cells of the floorplan stage are read from that stage's DEF text
set cell_area 0.0
set file [open $::env(CHECK_FLOORPLAN_DEF) r]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master ne "NULL" && [$master getType] ne "BLOCK"} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $file
set free [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - [union_area $halo_boxes]}]
set utilization [expr {$free > 0 ? $cell_area / $free : 0}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] "utilization" \
  [format "%.2f %% (%.0f um2 of cells over %.0f um2 outside macros and halos; %.0f +- %.0f %%)" \
    [expr {100 * $utilization}] $cell_area $free [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# ------------------------------------------------------------------------------
# Region densities at global placement
# ------------------------------------------------------------------------------

# The cells of the floorplan stage, at their places after global placement
# and before any repair, over the row area of each region. The band lies
# below the lower column, a channel or gap between the macros of its
# column, and the spine between the columns.
set floorplan_cells [dict create]
set file [open $::env(CHECK_FLOORPLAN_DEF) r]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {$inside && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} { dict set floorplan_cells $name 1 }
}
close $file

set column_boxes {}
set band_top $core_uy
foreach inst $macros {
  set box [$inst getBBox]
  set side [expr {[microns [$box xMax]] < $middle ? "west" : "east"}]
  if {![dict exists $column_boxes $side]} {
    dict set column_boxes $side [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]]
  }
  lassign [dict get $column_boxes $side] lx ux bottom
  dict set column_boxes $side [list $lx $ux [expr {min($bottom, [microns [$box yMin]])}]]
}
dict for {side box} $column_boxes {
  set band_top [expr {min($band_top, [lindex $box 2] - $halo_side)}]
}

proc region_of {x y} {
  dict for {side box} $::column_boxes {
    lassign $box lx ux bottom
    if {$x >= $lx && $x < $ux} { return [expr {$y >= $bottom - $::halo_side ? "channels" : "band"}] }
  }
  return [expr {$y < $::band_top ? "band" : "spine"}]
}

set region_free [dict create band 0.0 channels 0.0 spine 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [microns [expr {[$box yMax] - [$box yMin]}]]
  set y [expr {[microns [$box yMin]] + $height / 2}]
  for {set x [microns [$box xMin]]} {$x < [microns [$box xMax]]} {set x [expr {$x + 9.6}]} {
    set piece [expr {min(9.6, [microns [$box xMax]] - $x)}]
    dict set region_free [region_of [expr {$x + $piece / 2}] $y] \
      [expr {[dict get $region_free [region_of [expr {$x + $piece / 2}] $y]] + $piece * $height}]
  }
}

set region_cells [dict create band 0.0 channels 0.0 spine 0.0]
set placed_count 0
set file [open $::env(CHECK_GLOBAL_DEF) r]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {!$inside || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} continue
  if {![dict exists $floorplan_cells $name]} continue
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "check_floorplan: no LEF master $master_name" }
  if {[$master getType] eq "BLOCK"} continue
  if {![regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y]} { error "check_floorplan: $name is not placed in $::env(CHECK_GLOBAL_DEF)" }
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set region [region_of [expr {[microns $x] + $width / 2}] [expr {[microns $y] + $height / 2}]]
  dict set region_cells $region [expr {[dict get $region_cells $region] + $width * $height}]
  incr placed_count
}
close $file

set density_faults {}
set density_text {}
dict for {region limit} $region_density_max {
  set free [dict get $region_free $region]
  set density [expr {$free > 0 ? [dict get $region_cells $region] / $free : 1.0}]
  lappend density_text [format "%s %.1f %% (at most %.0f)" $region [expr {100 * $density}] [expr {100 * $limit}]]
  if {$density > $limit} { lappend density_faults [format "%s %.1f %% over %.0f %%" $region [expr {100 * $density}] [expr {100 * $limit}]] }
}
result [expr {![llength $density_faults] && $placed_count > 0}] "region density" \
  [expr {[llength $density_faults] ? [join $density_faults "; "] : "[join $density_text {, }], $placed_count floorplan cells"}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set spine_lx $core_lx
set spine_ux $core_ux
foreach inst $macros {
  set box [$inst getBBox]
  if {[microns [$box xMax]] < $middle} { set spine_lx [expr {max($spine_lx, [microns [$box xMax]])}] }
  if {[microns [$box xMin]] > $middle} { set spine_ux [expr {min($spine_ux, [microns [$box xMin]])}] }
}

set pin_faults {}
set pin_count 0
set layer_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [plain [$bterm getName]]
  set expected ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set expected $side } }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed_signal_layers} { lappend layer_faults "$name on $layer" }
      set distances [dict create west [expr {$x - $die_lx}] east [expr {$die_ux - $x}] \
                                 south [expr {$y - $die_ly}] north [expr {$die_uy - $y}]]
      set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      incr pin_count
      if {$side ne $expected} {
        lappend pin_faults "$name on $side (expected $expected)"
      } else {
        foreach pattern $spine_pins {
          if {[string match $pattern $name] && ($x < $spine_lx || $x > $spine_ux)} {
            lappend pin_faults "$name outside the spine"
          }
        }
        # A west or east pin stands beside the band or a channel, never
        # beside a macro or its halo, which blocks Metal1 to Metal4
        if {$side in {west east}} {
          foreach entry [dict get $columns $side] {
            set box [[lindex $entry 1] getBBox]
            if {$y > [microns [$box yMin]] - $halo_side && $y < [microns [$box yMax]] + $halo_side} {
              lappend pin_faults "$name beside [plain [[lindex $entry 1] getName]]"
            }
          }
        }
      }
    }
  }
}
result [expr {![llength $pin_faults] && $pin_count}] "pin side" \
  [expr {[llength $pin_faults] ? "[llength $pin_faults] misplaced: [join [lrange $pin_faults 0 9] {; }]" : "$pin_count pins on their edges, bus pins in the spine, none beside a macro"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set limits_top ""
set limits [file join [file dirname [info script]] .. signoff $level.limits.toml]
if {![file exists $limits]} { error "check_floorplan: no limits file $limits" }
set file [open $limits r]
while {[gets $file line] >= 0} {
  regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> limits_top
}
close $file
set layer_ok [expr {$max_signal_layer eq $limits_top && $min_signal_layer in $allowed_signal_layers && ![llength $layer_faults]}]
result $layer_ok "routing layers" \
  "signals $min_signal_layer to $max_signal_layer (limit $limits_top)[expr {[llength $layer_faults] ? ", pins above: [join $layer_faults {, }]" : ""}]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Spare cells are told apart by name alone. They are reported in a section
# of their own and never counted as chain flops.
set spare_pattern spare_*

proc is_spare {inst} {
  return [string match $::spare_pattern [plain [$inst getName]]]
}

proc passes_through {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match *buf* $name] || [string match *inv* $name] || [string match *dlygate* $name]}]
}

# Loads reached from a net through buffers and inverters. Spare cells met on
# the way are noted with the chain being traced.
set chained_spares [dict create]
proc reached {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [plain [$bterm getName]]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[passes_through $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        continue
      }
      if {[is_spare $inst]} { dict set ::chained_spares [plain [$inst getName]] $::chain }
    }
  }
  return $found
}

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [plain [$bterm getName]] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set next "NULL"
    foreach pin {A CLK} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}

proc is_pattern {inst patterns} {
  foreach pattern $patterns { if {[string match $pattern [plain [$inst getName]]]} { return 1 } }
  return 0
}

set scan_flops {}
set scan_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  incr scan_cells
  if {![is_spare $inst]} { lappend scan_flops $inst }
}

set chain_faults {}
set sizes {}
set chained 0
set chain_count [expr {$core_chains + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set flops {}
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    lappend sizes 0
    continue
  }
  set net [$scan_in getNet]
  set end ""
  set steps 0
  while {1} {
    set next [reached $net]
    set ports [lsearch -all -inline -index 0 $next port]
    set next_flops [lsearch -all -inline -index 0 $next flop]
    if {[llength $next_flops] == 1 && [incr steps] <= $scan_cells} {
      set inst [lindex $next_flops 0 1]
      if {![is_spare $inst]} { lappend flops $inst }
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} { lappend chain_faults "chain $chain breaks at [plain [$inst getName]]"; break }
      continue
    }
    if {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0 && ![llength $next_flops]} {
      set end "scan_out\[$chain\]"
    } else {
      lappend chain_faults "chain $chain leaves [llength $flops] flops in without reaching scan_out\[$chain\]"
    }
    break
  }
  lappend sizes [llength $flops]
  incr chained [llength $flops]
  if {$end eq ""} continue

  set clocks [lsort -unique [lmap inst $flops {clock_port $inst}]]
  set want [expr {$chain == $passthrough_chain ? "clk_pt" : "clk_core"}]
  if {$clocks ne [list $want]} { lappend chain_faults "chain $chain is clocked by {$clocks}" }
  if {[llength $flops] && [is_pattern [lindex $flops end] $sync_first_stages]} {
    lappend chain_faults "chain $chain ends on [plain [[lindex $flops end] getName]]"
  }
  if {$chain == $passthrough_chain} {
    set stages [llength [lmap inst $flops {expr {[is_pattern $inst $passthrough_stages] ? 1 : [continue]}}]]
    if {$stages != $passthrough_flops} {
      lappend chain_faults "chain $chain holds $stages pass-through flops, not $passthrough_flops"
    }
  }
}
if {$chained != [llength $scan_flops]} {
  lappend chain_faults "$chained of [llength $scan_flops] scan flops are on a chain"
}
set core_sizes [lrange $sizes 0 [expr {$core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_sizes] - [tcl::mathfunc::min {*}$core_sizes]}]
if {$spread > 1} { lappend chain_faults "core chains differ by $spread flops" }
result [expr {![llength $chain_faults]}] "scan chains" \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 9] "; "] : "$chain_count chains of {$sizes} flops, core balanced, chain $passthrough_chain on clk_pt"}]

# ------------------------------------------------------------------------------
# Pass-through stages
# ------------------------------------------------------------------------------

set stage_faults {}
set stage_detail {}
foreach pattern $passthrough_stages fraction {0.333 0.667} {
  set ys {}
  foreach inst $scan_flops {
    if {![string match $pattern [plain [$inst getName]]]} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $spine_lx || $x > $spine_ux} { lappend stage_faults "[plain [$inst getName]] outside the spine" }
    lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $ys]} {
    lappend stage_faults "no flops match $pattern"
    continue
  }
  set down [expr {($core_uy - [tcl::mathop::+ {*}$ys] / [llength $ys]) / ($core_uy - $band_top)}]
  if {abs($down - $fraction) > 0.05} { lappend stage_faults [format "%s at %.2f of the spine" $pattern $down] }
  lappend stage_detail [format "%.2f" $down]
}
result [expr {![llength $stage_faults]}] "pass-through stages" \
  [expr {[llength $stage_faults] ? [join [lrange $stage_faults 0 4] "; "] : "in the spine at [join $stage_detail { and }] of its height"}]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Clusters are named spare_<row>_<column>_<kind>. Together they hold about
# 1 % of the placed cells, every free point of the core lies within reach of
# one, and no two are bunched.
set spare_share          {0.005 0.02}
set spare_reach          300.0
set spare_spacing         50.0
set spare_radius          40.0
set spare_sample          20.0

proc is_flop {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

proc is_tie {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { return 0 }
  }
  return 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc cluster_of {name} {
  if {![regexp {^spare_(\d+)_(\d+)_} $name -> row column]} { return "" }
  return spare_${row}_$column
}

# An input counts as tied only when a tie of the spare's own cluster drives it
proc on_cluster_tie {iterm cluster} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [is_spare $driver] && [is_tie [$driver getMaster]] &&
                [cluster_of [plain [$driver getName]]] eq $cluster}]
}

# A metal-only ECO lists the spares it used, one a line: gate, spare,
# master, row, column and the spare's centre in um. Without a list every
# spare must be free.
set spares_listed [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""}]
set used [dict create]
set use_faults {}
if {$spares_listed} {
  set file [open $::env(CHECK_SPARES_USED) r]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[catch {llength $line} fields] || $fields != 7} {
      lappend use_faults "line $number of $::env(CHECK_SPARES_USED) does not hold 7 fields"
      continue
    }
    set name [lindex $line 1]
    if {[dict exists $used $name]} {
      lappend use_faults "$name is listed twice"
      continue
    }
    dict set used $name $line
  }
  close $file
}

set clusters [dict create]
set wiring_faults {}
set free_kinds [dict create]
set free_clusters [dict create]
set used_clusters [dict create]
set spare_count 0
set cell_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # Fill and decap cells of a routed layout are left out of the count, so
  # that the share means the same on a placed and a final DEF
  if {[$master getType] eq "BLOCK" || [$master isFiller]} continue
  incr cell_count
  if {![is_spare $inst]} continue
  incr spare_count
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set name [plain [$inst getName]]
  if {![regexp {^spare_(\d+)_(\d+)_(.+)$} $name -> row column kind]} {
    lappend wiring_faults "$name names no cluster"
    continue
  }
  set cluster spare_${row}_$column
  dict lappend clusters $cluster $inst
  dict incr free_clusters $cluster 0
  dict incr used_clusters $cluster 0
  if {[dict exists $used $name]} continue

  # Inputs on a tie of the cluster, outputs open, ties loaded by their own
  # cluster alone
  set faults {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {![on_cluster_tie $iterm $cluster]} { lappend faults "$pin is not tied" }
    } elseif {$net eq "NULL"} {
      continue
    } elseif {[is_tie $master]} {
      foreach bterm [$net getBTerms] { lappend faults "$pin drives port [plain [$bterm getName]]" }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_name [plain [[$load getInst] getName]]
        if {![is_spare [$load getInst]] || [cluster_of $load_name] ne $cluster} {
          lappend faults "$pin drives $load_name outside its cluster"
        }
      }
    } elseif {[load_count $net]} {
      lappend faults "$pin is not open"
    }
  }
  if {[llength $faults]} {
    lappend wiring_faults {*}$faults
  } else {
    dict incr free_kinds $kind
    dict incr free_clusters $cluster
  }
}

# One mix in every cluster, the commonest taken as the cluster's own
set mixes [dict create]
dict for {key insts} $clusters {
  set mix [dict create]
  foreach inst $insts { dict incr mix [string map {sg13g2_ ""} [[$inst getMaster] getName]] }
  set mix [join [lmap {master count} [lsort -stride 2 -index 0 $mix] {list $count $master}] ", "]
  dict lappend mixes $mix $key
}
set common_mix ""
set common_count 0
dict for {mix keys} $mixes {
  if {[llength $keys] > $common_count} {
    set common_mix $mix
    set common_count [llength $keys]
  }
}
set mix_faults {}
dict for {mix keys} $mixes {
  if {$mix eq $common_mix} continue
  set more [expr {[llength $keys] > 1 ? " and [expr {[llength $keys] - 1}] more hold" : " holds"}]
  lappend mix_faults "[lindex $keys 0]$more {$mix}"
}

set share [expr {$cell_count ? double($spare_count) / $cell_count : 0}]
set count_faults {}
if {!$spare_count} {
  lappend count_faults "no spare cells"
} elseif {$share < [lindex $spare_share 0] || $share > [lindex $spare_share 1]} {
  lappend count_faults [format "%.2f %% of the cells (%.1f to %.1f %%)" [expr {100 * $share}] \
    [expr {100 * [lindex $spare_share 0]}] [expr {100 * [lindex $spare_share 1]}]]
}
set cell_faults [concat $count_faults $mix_faults $wiring_faults]
result [expr {![llength $cell_faults]}] "spare cells" \
  [expr {[llength $cell_faults] ? [join [lrange $cell_faults 0 9] "; "] : \
    [format "%d in %d clusters of {%s}, %.0f um2, %.2f %% of %d cells, %s" \
      $spare_count [dict size $clusters] $common_mix $spare_area [expr {100 * $share}] $cell_count \
      [expr {[dict size $used] ? "free ones with inputs tied, outputs open" : "inputs tied, outputs open"}]]}]

# Each listed spare in its place, of its master, with a loaded output and
# an input off the tie. A listed tie must drive a cell outside the spares.
set used_names {}
dict for {name entry} $used {
  lassign $entry - - master_name row column x y
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_spare $inst]} {
    lappend use_faults "$name is no spare of the layout"
    continue
  }
  set faults {}
  set master [$inst getMaster]
  set cluster [cluster_of $name]
  if {[$master getName] ne $master_name} { lappend faults "$name is [$master getName], listed as $master_name" }
  if {$cluster ne "spare_${row}_$column"} { lappend faults "$name is listed in cluster $row $column" }
  lassign [centre $inst] centre_x centre_y
  if {![string is double -strict $x] || ![string is double -strict $y] ||
      hypot($centre_x - $x, $centre_y - $y) > 0.01} {
    lappend faults [format "%s lies at (%.2f %.2f), listed at (%s %s)" $name $centre_x $centre_y $x $y]
  }
  set loads 0
  set outside 0
  set inputs_off 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend faults "$name/[[$iterm getMTerm] getName] is unconnected"
      } elseif {![on_cluster_tie $iterm $cluster]} {
        incr inputs_off
      }
    } elseif {$net ne "NULL"} {
      incr loads [load_count $net]
      incr outside [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![is_spare [$load getInst]]} { incr outside }
      }
    }
  }
  if {[is_tie $master]} {
    if {!$outside} { lappend faults "$name is listed and drives no cell outside the spares" }
  } else {
    if {!$loads} { lappend faults "$name is listed and its output drives nothing" }
    if {!$inputs_off} { lappend faults "$name is listed and every input is on a tie" }
  }
  if {[llength $faults]} {
    lappend use_faults {*}$faults
  } else {
    lappend used_names $name
    dict incr used_clusters $cluster
  }
}

set free_count [tcl::mathop::+ 0 {*}[dict values $free_clusters]]
set use_line "[llength $used_names] used"
if {[llength $used_names]} {
  append use_line " ([join [lmap name [lsort -dictionary $used_names] {
    string cat $name " in cluster " [join [lrange [split [cluster_of $name] _] 1 2]]
  }] {, }])"
}
append use_line ", $free_count free"
result [expr {![llength $use_faults]}] "spare use" \
  [expr {[llength $use_faults] ? [join [lrange $use_faults 0 9] "; "] : \
    [expr {$spares_listed ? "$use_line, as listed" : "$use_line, no used list"}]}]

# Free spares by kind and by cluster, rows from the south
puts "spares: $use_line"
puts "spares: free by kind [join [lmap {kind count} [lsort -dictionary -stride 2 -index 0 $free_kinds] {
  string cat $kind " " $count
}] {, }]"
set rows 0
set columns 0
foreach cluster [dict keys $clusters] {
  lassign [split $cluster _] - row column
  set rows [expr {max($rows, $row + 1)}]
  set columns [expr {max($columns, $column + 1)}]
}
for {set row 0} {$row < $rows} {incr row} {
  set counts {}
  for {set column 0} {$column < $columns} {incr column} {
    set cluster spare_${row}_$column
    lappend counts [format %3s [expr {[dict exists $free_clusters $cluster] ? [dict get $free_clusters $cluster] : "-"}]]
  }
  puts "spares: free in row $row [join $counts {}]"
}

if {[info exists ::env(CHECK_SPARES_REPORT)] && $::env(CHECK_SPARES_REPORT) ne ""} {
  set file [open $::env(CHECK_SPARES_REPORT) w]
  puts $file [format "%-12s %4s %4s" "# cluster" used free]
  foreach cluster [lsort -dictionary [dict keys $clusters]] {
    puts $file [format "%-12s %4d %4d" $cluster [dict get $used_clusters $cluster] [dict get $free_clusters $cluster]]
  }
  close $file
}

# Spread: cluster centres, their neighbours and their reach over the free
# core, sampled outside the macro halos
set centres {}
set widest 0.0
set widest_key ""
dict for {key insts} $clusters {
  set points [lmap inst $insts {centre $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance > $widest} {
      set widest $distance
      set widest_key $key
    }
  }
  lappend centres [list $key $x $y]
}

set spread_faults {}
set nearest {}
foreach entry $centres {
  lassign $entry key x y
  set closest 1e9
  foreach other $centres {
    if {[lindex $other 0] eq $key} continue
    set closest [expr {min($closest, hypot([lindex $other 1] - $x, [lindex $other 2] - $y))}]
  }
  lappend nearest [list $closest $key]
}
set nearest [lsort -real -index 0 $nearest]

set reach 0.0
set reach_point ""
for {set x [expr {$core_lx + $spare_sample / 2}]} {$x < $core_ux} {set x [expr {$x + $spare_sample}]} {
  for {set y [expr {$core_ly + $spare_sample / 2}]} {$y < $core_uy} {set y [expr {$y + $spare_sample}]} {
    set covered 0
    foreach box $halo_boxes {
      lassign $box lx ly ux uy
      if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} { set covered 1; break }
    }
    if {$covered} continue
    set closest 1e9
    foreach entry $centres {
      set closest [expr {min($closest, hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y))}]
    }
    if {$closest > $reach} {
      set reach $closest
      set reach_point [format "(%.0f %.0f)" $x $y]
    }
  }
}

if {[llength $centres] < 2} {
  lappend spread_faults "[llength $centres] clusters"
} else {
  if {$reach > $spare_reach} { lappend spread_faults [format "%s lies %.0f um from the nearest cluster" $reach_point $reach] }
  lassign [lindex $nearest 0] closest key
  if {$closest < $spare_spacing} { lappend spread_faults [format "%s lies %.0f um from another cluster" $key $closest] }
  if {$widest > $spare_radius} { lappend spread_faults [format "%s has a cell %.0f um from its centre" $widest_key $widest] }
}
result [expr {![llength $spread_faults]}] "spare spread" \
  [expr {[llength $spread_faults] ? [join $spread_faults "; "] : \
    [format "free core within %.0f um of a cluster (limit %.0f), nearest clusters %.0f to %.0f um apart (at least %.0f), cells within %.0f um of their cluster (limit %.0f)" \
      $reach $spare_reach [lindex $nearest 0 0] [lindex $nearest end 0] $spare_spacing $widest $spare_radius]}]

# Every plain flop is a spare, and no spare is a scan flop or on a chain
set flop_faults {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  set scan [expr {[$master findMTerm SCD] ne "NULL"}]
  if {[is_spare $inst]} {
    if {$scan} { lappend flop_faults "[plain [$inst getName]] is a scan flop" } else { incr spare_flops }
  } elseif {!$scan} {
    lappend flop_faults "[plain [$inst getName]] is a plain flop not named as a spare"
  }
}
dict for {name chain} $chained_spares {
  lappend flop_faults "$name sits in chain $chain"
}
result [expr {![llength $flop_faults]}] "spare flops" \
  [expr {[llength $flop_faults] ? [join [lrange $flop_faults 0 9] "; "] : \
    "$spare_flops plain spare flops, no spare in a chain, every other flop a scan flop"}]

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
