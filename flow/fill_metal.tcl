# ==============================================================================
# fill_metal.tcl  Metal fill of the final layout
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

proc stop {message} {
  puts "fill-metal: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
  return $::env($name)
}

set rules       [setting FILL_METAL_RULES]
set clock_space [setting FILL_METAL_CLOCK_SPACE]
set pin_space   [setting FILL_METAL_PIN_SPACE]
set edge_space  [setting FILL_METAL_EDGE_SPACE]
if {![file readable $rules]} { stop "$rules is missing" }

# Layers named in the rules, read without a JSON package, which the router's
# Tcl lacks
set file [open $rules r]
set matches [regexp -all -inline {"name":\s*"([^"]+)"} [read $file]]
close $file
set fill_layers [lsort -unique [lmap {match name} $matches { set name }]]
if {![llength $fill_layers]} { stop "$rules names no layer" }

read_stage final
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {[llength [$block getFills]]} { stop "[file join $layout_dir final.odb] holds fill already" }
foreach name $fill_layers {
  if {[$tech findLayer $name] eq "NULL"} { stop "$rules names a layer $name that the technology lacks" }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Fill obstructions hold for this session only and are removed before the
# stage is written, so that no later tool takes them for blockages.
set keepouts {}
proc keep_out {layer x1 y1 x2 y2 space} {
  if {[$layer getName] ni $::fill_layers} return
  set margin [dbu $space]
  set obstruction [odb::dbObstruction_create $::block $layer \
    [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  $obstruction setFillObstruction
  lappend ::keepouts $obstruction
}

# SRAMs, on every layer that their abstract obstructs
set macro_count 0
foreach inst [find_macros] {
  set box [$inst getBBox]
  set layers {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && $layer ni $layers} { lappend layers $layer }
  }
  foreach layer $layers {
    keep_out $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
  }
  incr macro_count
}

# Block pins
set pin_count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      keep_out [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_space
      incr pin_count
    }
  }
}

# Clock nets, wires and vias alike. Their keep-out is wider than the rules'
# spacing because capacitance on the tree delays the clock arrival, from
# which the port budgets are counted.
set clock_count 0
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr clock_count
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers { keep_out $layer {*}$box $clock_space }
    }
  }
}
if {!$clock_count} { stop "no routed clock net found, so no clock keep-out would be made" }
puts "fill-metal: keep-outs around $macro_count SRAMs, $pin_count pin shapes and $clock_count clock nets,\
  [llength $keepouts] rectangles"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The margin at the die edge spares the chip any spacing to the block's fill
set die [$block getDieArea]
set area [list [expr {[microns [$die xMin]] + $edge_space}] [expr {[microns [$die yMin]] + $edge_space}] \
               [expr {[microns [$die xMax]] - $edge_space}] [expr {[microns [$die yMax]] - $edge_space}]]
set start [clock milliseconds]
density_fill -rules $rules -area $area
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

foreach obstruction $keepouts { odb::dbObstruction_destroy $obstruction }
foreach obstruction [$block getObstructions] {
  if {[$obstruction isFillObstruction]} { stop "a fill obstruction is left in the database" }
}

# Fill by layer
set fills [$block getFills]
if {![llength $fills]} { stop "no fill was placed" }
foreach name $fill_layers {
  set shapes($name) 0
  set fill_area($name) 0.0
}
foreach fill $fills {
  set name [[$fill getTechLayer] getName]
  if {![info exists shapes($name)]} { stop "fill was placed on $name, which the rules do not name" }
  set rect [$fill getRect]
  incr shapes($name)
  set fill_area($name) [expr {$fill_area($name) + double([$rect dx]) * [$rect dy]}]
}
set units [$tech getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy]}]
set file [open [file join $layout_dir metal_fill.tsv] w]
puts $file "layer\tshapes\tarea_um2\tdie_percent"
foreach name $fill_layers {
  set percent [expr {100.0 * $fill_area($name) / $die_area}]
  puts $file [format "%s\t%d\t%.1f\t%.2f" $name $shapes($name) [expr {$fill_area($name) / $units / $units}] $percent]
  puts [format "fill-metal: %-8s %7d shapes, %6.2f%% of the die" $name $shapes($name) $percent]
}
close $file
puts "fill-metal: [llength $fills] fill shapes in $seconds s"

write_stage final

# ------------------------------------------------------------------------------
# Extraction view
# ------------------------------------------------------------------------------

# The extractor passes over the FILLS section, so a copy of the DEF carries
# every fill shape once more as a wire of a grounded special net. It is
# written after the stage, whose database must not hold that net.
set net [odb::dbNet_create $block metal_fill]
if {$net eq "NULL"} { stop "the layout already holds a net metal_fill" }
$net setSpecial
$net setSigType GROUND
set swire [odb::dbSWire_create $net ROUTED]
foreach fill $fills {
  set rect [$fill getRect]
  odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
}
set view [file join $layout_dir final_fill_wires.def]
write_def $view.partial
file rename -force $view.partial $view
puts "fill-metal: $view"
