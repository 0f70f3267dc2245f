# ==============================================================================
# clock_balance.tcl  Clock balancing round on the routed tree
# ==============================================================================

# Routing moves the register arrivals away from the tree builder's
# estimate, unevenly over the die, so the routed tree is measured on
# sign-off's extraction and whole subtrees are shifted into one window.
# Extraction runs in openroad and timing in the router, each step of this
# file in a session of its own.

source [file join [file dirname [info script]] layout_setup.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]

set balance_step [expr {[info exists ::env(CLOCK_BALANCE_STEP)] ? $::env(CLOCK_BALANCE_STEP) : "balance"}]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Settings that flow/finish.mk passes to the stage itself
proc stage_setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# The limit on the spread of the register arrivals (ns) is a setting of the
# make file, which the clock-spread check reads too
set balance_clock        clk_core
set balance_spread_limit [stage_setting CLOCK_SPREAD_LIMIT]

# The plan aims this far under the limit, for what the routes of the changed
# nets and their neighbours move, and takes up to 0.02 ns more where no
# window of the aim is reached. A round plans in passes on the timer until
# its arrivals are within the aim, and is then routed and extracted. A
# routed round that ends this far under the limit is the last.
set balance_aim_margin   0.03
set balance_done_margin  0.01
set balance_rounds       4
set balance_passes       4

# Delay cell and the delay of one inserted cell before a subtree, slow
# corner (ns). One sg13g2_buf_2 before a tree buffer added 0.098 to 0.118 ns
# on 2.0, and 0.041 to 0.050 ns at the fast corner.
set balance_delay_cell   sg13g2_buf_2
set balance_insert_delay {0.09 0.12}
set balance_max_inserts  3

# A resized buffer takes one of the kit's clock buffers; its shift is tried
# on the timer and planned give or take the tolerance (ns)
set balance_resize_tolerance 0.01
set balance_resize_reach     0.12

# A subtree is moved up by joining its top buffer to the input net of the
# buffer that drives it, when that buffer stands within this reach (um) and
# the net above takes one more load within the tree's fanout limit. A
# buffer that all its loads leave is removed. The gain is planned as the
# measured stage of the buffer above, give or take the tolerance. (A gain
# tried on the timer, with a reach of 200 um, planned worse on 2.0.)
set balance_hoist_reach     60.0
set balance_hoist_tolerance 0.03
set balance_max_fanout      8

# Fast-corner shift as a share of the slow one: 0.42 to 0.43 for the
# inserted buffers above, 0.44 for the whole tree
set balance_fast_share   {0.40 0.45}

# The plan keeps the slack of every path that a shift touches this far
# above the worst slack before the stage, mode by mode and corner by
# corner. It reads the paths within the reach (ns, by corner) of the worst
# slack, up to the count per endpoint. The judgement at the end allows no
# loss of setup in the strict modes within their window, and a loss of hold
# up to the guard where hold stays positive, because the fast corner's
# share of a shift is an estimate.
set balance_timing_guard 0.003
set balance_path_reach   {slow 0.40 fast 0.20}
set balance_path_count   50

# The mean register arrival (the insertion delay) ends between these two
# offsets from its value before the stage (ns); make passes the upper one
# (CLOCK_BALANCE_MEAN_RISE). The port budgets count from
# the register nearest the mean, so a lower mean costs the scan inputs hold
# at the fast corner, where their paths are the worst once the SRAM branches
# are mended, and a higher one costs the ports setup: sign-off's worst
# setup path on 2.0 runs from tick_1ms, whose bound ignores the clock
# latency but not the reference register's. On 2.0 no window within 3 ps of
# the old mean is reached (the participant registers that feed the SRAMs
# may come only about 0.1 ns earlier for hold); with 0.060 the stage reached
# 0.187 ns with the mean 0.027 ns higher, and sign-off's setup fell from
# 0.560 to 0.532 ns on that port path (tools/README.rst, section 10).
set balance_mean_band      0.000
set balance_mean_tolerance [stage_setting CLOCK_BALANCE_MEAN_RISE]

# Setup may not get worse in these modes and corners while it lies within
# the strict window of zero; the worst setup elsewhere is a port budget (2.0
# ns at the fast corner, 22.6 ns in shift mode). The register that launches
# a port path moves with its own branch, which may end anywhere in the
# balancing window, so such a mode may lose the mean tolerance and the
# window's width. At 120 MHz the worst path of the large tables starts the
# stage 0.47 ns clear, where the rerouted clock nets cost it 3 ps; above the
# window it may lose the mean tolerance too, down to the window.
set balance_setup_strict   {{func slow}}
set balance_strict_window  0.25

# SRAM clocks keep their lead over the mean register arrival
# (sram_clock_lead): an SRAM branch whose lead the routed tree left short by
# more than balance_sram_short (ns) is moved up the tree where that brings
# the lead nearer, and the clock of any other SRAM may move by the tolerance
# (ns) at most. On 2.0 the routed clock of participant SRAM 0 came 0.145 ns
# short, and set the block's hold slack at its data inputs. Resizing a
# buffer that an SRAM branch shares with a balanced subtree moved that SRAM's
# clock by just over 0.010 ns on 3.0 (trial hold-8), with setup and hold
# unchanged, so the tolerance is 0.015 ns.
set balance_sram_short     0.10
set balance_sram_tolerance 0.015

set balance_modes        {func shift}
set balance_corners      {slow fast}

# ------------------------------------------------------------------------------
# Extraction step (openroad)
# ------------------------------------------------------------------------------

if {$balance_step eq "extract"} {
  extract_signoff_parasitics $::env(CLOCK_BALANCE_DEF) $layout_dir $::env(CLOCK_BALANCE_NAME) $balance_corners
  exit 0
}

# ------------------------------------------------------------------------------
# Timing step: one mode at one corner
# ------------------------------------------------------------------------------

# Worst setup and hold slack, and the paths near them by their start and end
# cell ("port" for a port), for the plan of the next round. An endpoint with
# the full count of paths gets a floor: its other paths have at least that
# slack.
if {$balance_step eq "timing"} {
  set corner $::env(CLOCK_BALANCE_CORNER)
  set libs $::env([dict get {slow LAYOUT_LIBS fast LAYOUT_LIBS_FAST} $corner])
  read_signoff_timing $libs $::env(CLOCK_BALANCE_DB) $::env(CLOCK_BALANCE_SPEF) $::env(LAYOUT_SDC)

  proc cell_of {pin} {
    if {[get_property $pin is_port]} { return port }
    return [get_full_name [get_cells -of_objects $pin]]
  }

  set file [open $::env(CLOCK_BALANCE_OUT).partial w]
  set worst [dict create]
  foreach side {max min} {
    set value 1e9
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
      set value [expr {min($value, [get_property $path slack])}]
    }
    dict set worst $side $value
  }
  puts $file [format "worst %.4f %.4f" [dict get $worst max] [dict get $worst min]]
  foreach side {max min} {
    set counts [dict create]
    set last [dict create]
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 \
                    -endpoint_path_count $balance_path_count -unique_paths_to_endpoint \
                    -slack_max [expr {[dict get $worst $side] + [dict get $balance_path_reach $corner]}]] {
      set end [cell_of [get_property $path endpoint]]
      set slack [get_property $path slack]
      puts $file [format "pair %s %s %s %.4f" $side [cell_of [get_property $path startpoint]] $end $slack]
      dict incr counts $end
      dict set last $end $slack
    }
    dict for {end count} $counts {
      if {$count >= $balance_path_count} { puts $file [format "floor %s %s %.4f" $side $end [dict get $last $end]] }
    }
  }
  close $file
  file rename -force $::env(CLOCK_BALANCE_OUT).partial $::env(CLOCK_BALANCE_OUT)
  exit 0
}

if {$balance_step ne "balance"} { error "clock_balance: no step $balance_step" }
foreach name {CLOCK_SPREAD_LIMIT CLOCK_BALANCE_MEAN_RISE LAYOUT_SDC_SHIFT CLOCK_BALANCE_PNR CLOCK_BALANCE_OPENROAD} {
  if {[stage_setting $name] eq ""} { error "clock_balance: $name is not set; flow/finish.mk sets it for the stage" }
}

# ------------------------------------------------------------------------------
# Sessions of their own
# ------------------------------------------------------------------------------

set stage_start [clock seconds]

proc read_list {name} {
  set file [open [file join $::env(LAYOUT_KIT_LISTS) $name] r]
  set names [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $names
}

# Runs this file for another step in a session of its own, and stops on a
# failed session as make does for a stage
proc run_step {tool log settings} {
  set saved {}
  foreach {name value} $settings {
    lappend saved $name [expr {[info exists ::env($name)] ? [list $::env($name)] : ""}]
    set ::env($name) $value
  }
  set failed [catch { exec {*}$tool -exit -no_init [info script] >& $log } message]
  foreach {name value} $saved {
    if {[llength $value]} { set ::env($name) [lindex $value 0] } else { unset ::env($name) }
  }
  set file [open $log r]
  set text [read $file]
  close $file
  if {$failed || [regexp -line {^\[ERROR|^Error} $text]} {
    puts [join [lrange [split $text \n] end-20 end] \n]
    error "clock_balance: the session of $log failed"
  }
}

# Sign-off's extraction of a DEF into NAME_slow.spef and NAME_fast.spef
proc extract_layout {def name} {
  run_step [list {*}$::env(CLOCK_BALANCE_OPENROAD) -threads $::env(LAYOUT_THREADS)] \
    [file join $::layout_dir clock_balance_extract_$name.log] \
    [list CLOCK_BALANCE_STEP extract CLOCK_BALANCE_DEF $def CLOCK_BALANCE_NAME $name]
}

# The flow's timing of a database in both modes at both corners. Returns a
# dict of mode, corner and worst setup and hold slack, and keeps the paths
# near the worst slack for the plan: ::paths holds records of mode, corner,
# side, start, end and slack (a floor has start "*"), and ::paths_of the
# record numbers of each cell.
proc time_layout {db name} {
  set sdcs [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SDC_SHIFT)]
  set result [dict create]
  set ::paths {}
  array unset ::paths_of
  foreach mode $::balance_modes {
    foreach corner $::balance_corners {
      set out [file join $::layout_dir clock_balance_timing_${name}_${mode}_$corner.txt]
      run_step $::env(CLOCK_BALANCE_PNR) [file rootname $out].log \
        [list CLOCK_BALANCE_STEP timing CLOCK_BALANCE_CORNER $corner CLOCK_BALANCE_DB $db \
           CLOCK_BALANCE_SPEF [file join $::layout_dir ${name}_$corner.spef] \
           CLOCK_BALANCE_OUT $out LAYOUT_SDC [dict get $sdcs $mode]]
      set file [open $out r]
      while {[gets $file line] >= 0} {
        set fields [split $line]
        switch -- [lindex $fields 0] {
          worst { dict set result $mode $corner [lrange $fields 1 2] }
          pair  { lassign $fields - side start end slack; add_path $mode $corner $side $start $end $slack }
          floor { lassign $fields - side end slack; add_path $mode $corner $side * $end $slack }
        }
      }
      close $file
      if {![dict exists $result $mode $corner]} { error "clock_balance: $out has no worst slack" }
    }
  }
  return $result
}

proc add_path {mode corner side start end slack} {
  set index [llength $::paths]
  lappend ::paths [list $mode $corner $side $start $end $slack]
  if {$start ne "*"} { lappend ::paths_of($start) $index }
  if {$end ne $start} { lappend ::paths_of($end) $index }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Late arrival of the rising clock edge at a pin, as flow/clock_report.tcl
# reads it
proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 5 $pin }
  if {[regexp "\\($::balance_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $late
  }
  error "clock_balance: no rising edge of $::balance_clock at [get_full_name $pin]"
}

# Register clock pins as flow/clock_report.tcl takes them: no SRAMs and no
# clock gates. Returns a dict of register name and late arrival.
proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $::balance_clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    if {[get_property [get_lib_cells -of_objects $cell] name] in $::clock_gate_cells} continue
    dict set arrivals [get_full_name $cell] [late_arrival $pin]
    set ::register_pin([get_full_name $cell]) $pin
  }
  return $arrivals
}

proc statistics {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

# Late clock arrival of every cell whose paths the plan reads: registers,
# SRAMs and clock gates, by the timer's names. The ports count from the
# register nearest the mean arrival (constraints/ddsfw_ports.sdc), so
# "port" takes the mean.
proc sink_arrivals {arrivals} {
  set result $arrivals
  set values [dict values $arrivals]
  dict set result port [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict set result [plain [$inst getName]] [late_arrival [get_pins [plain [$inst getName]]/A_CLK]]
    } elseif {$master in $::clock_gate_cells} {
      dict set result [plain [$inst getName]] [late_arrival [get_pins [plain [$inst getName]]/CLK]]
    }
  }
  return $result
}

# Shift of a cell's clock since the paths were timed
proc moved_since_timed {sink} {
  if {![dict exists $::timed $sink] || ![dict exists $::now $sink]} { return 0.0 }
  return [expr {[dict get $::now $sink] - [dict get $::timed $sink]}]
}

# Slack of a path now, from its timed slack and what the tree changes
# since then moved its two ends. The fast corner takes the share that is
# worse for the path.
proc slack_now {corner side start end slack} {
  set change [expr {[moved_since_timed $start] - [moved_since_timed $end]}]
  if {$side eq "max"} { set change [expr {-$change}] }
  return [expr {$slack + [corner_share $corner $change]}]
}

proc corner_share {corner change} {
  if {$corner eq "slow"} { return $change }
  lassign $::balance_fast_share low high
  return [expr {$change * ($change < 0 ? $high : $low)}]
}

# Clock arrival of each SRAM, and the lead of each clock gate over the mean
# of the registers below it
proc offsets {arrivals} {
  set result [dict create]
  foreach inst [find_macros] {
    set pin [get_pins [plain [$inst getName]]/A_CLK]
    dict set result sram [plain [$inst getName]] [late_arrival $pin]
  }
  foreach node [dict keys $::tree_in] {
    set inst [$::block findInst $node]
    if {[[$inst getMaster] getName] ni $::clock_gate_cells} continue
    set values [lmap reg [dict get $::subtree $node regs] { dict get $arrivals $reg }]
    if {![llength $values]} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set result gate [plain $node] [expr {$mean - [late_arrival [get_pins [plain $node]/CLK]]}]
  }
  return $result
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

proc is_tree_node {master} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::tree_loads [[$iterm getNet] getName]]} {
      return $iterm
    }
  }
  error "clock_balance: [$inst getName] has no input on the clock tree"
}

# The tree below the clock port: for each node (buffer, inverter or gate)
# its input and output net, and for each net its nodes, registers and SRAMs
proc read_tree {} {
  set ::tree_in [dict create]
  set ::tree_out [dict create]
  set ::tree_loads [dict create]
  set queue [list [$::block findNet $::balance_clock]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [$net getName]
    dict set ::tree_loads $name [dict create nodes {} regs {} srams {}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} {
        dict with ::tree_loads $name { lappend srams [$inst getName] }
      } elseif {[is_tree_node $master]} {
        set out ""
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set out [$output getNet] }
        }
        if {$out eq ""} continue
        dict with ::tree_loads $name { lappend nodes [$inst getName] }
        dict set ::tree_in [$inst getName] $name
        dict set ::tree_out [$inst getName] [$out getName]
        lappend queue $out
      } else {
        dict with ::tree_loads $name { lappend regs [plain [$inst getName]] }
      }
    }
  }
}

# Per node: the registers below it and their lowest and highest arrival,
# every cell whose clock it carries (registers, SRAMs and gates, by the
# timer's names), and whether an SRAM hangs below it
proc summarize_tree {arrivals} {
  set ::subtree [dict create]
  set ::limits [dict create]
  foreach node [dict keys $::tree_in] { summarize_node $node $arrivals }
}

proc summarize_node {node arrivals} {
  if {[dict exists $::subtree $node]} { return [dict get $::subtree $node] }
  set loads [dict get $::tree_loads [dict get $::tree_out $node]]
  set regs [lmap reg [dict get $loads regs] { expr {[dict exists $arrivals $reg] ? $reg : [continue]} }]
  set sram [expr {[llength [dict get $loads srams]] > 0}]
  set sinks [concat [dict get $loads regs] [lmap macro [dict get $loads srams] { plain $macro }] [list [plain $node]]]
  foreach child [dict get $loads nodes] {
    set info [summarize_node $child $arrivals]
    lappend regs {*}[dict get $info regs]
    lappend sinks {*}[dict get $info sinks]
    if {[dict get $info sram]} { set sram 1 }
  }
  set values [lmap reg $regs { dict get $arrivals $reg }]
  set info [dict create regs $regs sinks $sinks sram $sram \
    low [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0}] \
    high [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0}]]
  dict set ::subtree $node $info
  return $info
}

# ------------------------------------------------------------------------------
# Timing of a shift
# ------------------------------------------------------------------------------

# The least slack that a mode and corner may end with: the worst slack
# before the stage, for hold everywhere and for setup where the limit lies.
# Elsewhere the worst setup paths are port budgets with over 2 ns of slack,
# which count from the register nearest the mean arrival and so move with
# the mean; they may lose what the mean tolerance allows.
proc slack_floor {mode corner side} {
  lassign [dict get $::timing_before $mode $corner] setup hold
  if {$side eq "min"} { return $hold }
  if {[list $mode $corner] in $::balance_setup_strict} {
    if {$setup < $::balance_strict_window} { return $setup }
    return [expr {max($::balance_strict_window, $setup - $::balance_mean_tolerance)}]
  }
  return [expr {$setup - $::balance_mean_tolerance - $::balance_spread_limit}]
}

# How far (ns, slow corner) the subtree below a node may move later and
# earlier while every path with one end below it and the other end outside
# keeps its slack above the worst slack before the stage. A later clock
# costs setup on the paths that the subtree launches and hold on those that
# it captures, an earlier one the reverse. A floor counts as a path from
# outside.
proc shift_limits {node} {
  if {[dict exists $::limits $node]} { return [dict get $::limits $node] }
  set inside [dict create]
  foreach sink [dict get $::subtree $node sinks] { dict set inside $sink 1 }
  set later 1.0
  set earlier 1.0
  set share [lindex $::balance_fast_share 1]
  dict for {sink -} $inside {
    if {![info exists ::paths_of($sink)]} continue
    foreach index $::paths_of($sink) {
      lassign [lindex $::paths $index] mode corner side start end slack
      if {[dict exists $inside $start] && [dict exists $inside $end]} continue
      set slack [slack_now $corner $side $start $end $slack]
      set worst [slack_floor $mode $corner $side]
      set room [expr {($slack - $worst - $::balance_timing_guard) / ($corner eq "slow" ? 1.0 : $share)}]
      if {($side eq "max") == ($end eq $sink)} {
        set earlier [expr {min($earlier, $room)}]
      } else {
        set later [expr {min($later, $room)}]
      }
    }
  }
  dict set ::limits $node [list $later $earlier]
  return [list $later $earlier]
}

# Paths whose two ends the plan moves apart, so that their slack would fall
# below the worst slack before the stage with the guard. Each shift is a
# range (slow corner), and the fast corner scales it by the share that is
# worse for the path. The ports move with the mean. Returns the nodes of
# the moves that cost the slack, and "port" where the mean did.
proc plan_faults {ops mean_shift} {
  array set moved {}
  foreach op $ops {
    lassign $op kind node count regs - - first last
    foreach sink [dict get $::subtree $node sinks] { set moved($sink) [list $first $last $node] }
  }
  set moved(port) [list $mean_shift $mean_shift port]
  set faults [dict create]
  lassign $::balance_fast_share share_low share_high
  foreach record $::paths {
    lassign $record mode corner side start end slack
    set from [expr {[info exists moved($start)] ? $moved($start) : {0 0 {}}}]
    set to [expr {[info exists moved($end)] ? $moved($end) : {0 0 {}}}]
    if {[lindex $from 2] eq [lindex $to 2]} continue
    set slack [slack_now $corner $side $start $end $slack]
    # Setup slack grows with the end's shift and falls with the start's,
    # hold slack the reverse
    if {$side eq "max"} {
      set change [expr {[lindex $to 0] - [lindex $from 1]}]
    } else {
      set change [expr {[lindex $from 0] - [lindex $to 1]}]
    }
    if {$change >= 0} continue
    if {$corner eq "fast"} { set change [expr {$change * $share_high}] }
    set worst [slack_floor $mode $corner $side]
    if {$slack + $change >= $worst + $::balance_timing_guard} continue
    if {$side eq "max"} {
      if {[lindex $from 1] > 0} { dict set faults [lindex $from 2] 1 }
      if {[lindex $to 0] < 0} { dict set faults [lindex $to 2] 1 }
    } else {
      if {[lindex $from 0] < 0} { dict set faults [lindex $from 2] 1 }
      if {[lindex $to 1] > 0} { dict set faults [lindex $to 2] 1 }
    }
  }
  return [dict keys $faults]
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

# Shift of the registers below a buffer when it takes another clock buffer,
# tried on the timer with the parasitics as they are
proc resize_shift {node master} {
  if {[dict exists $::resize_shifts $node,$master]} { return [dict get $::resize_shifts $node,$master] }
  set inst [$::block findInst $node]
  set old [[$inst getMaster] getName]
  set pin $::register_pin([lindex [dict get $::subtree $node regs] 0])
  set before [late_arrival $pin]
  replace_cell [get_cells [plain $node]] $master
  set shift [expr {[late_arrival $pin] - $before}]
  replace_cell [get_cells [plain $node]] $old
  dict set ::resize_shifts $node,$master $shift
  return $shift
}

# Other clock buffers for a node, nearest drive first
proc resize_choices {node} {
  set master [[[$::block findInst $node] getMaster] getName]
  if {![regexp {^sg13g2_buf_(\d+)$} $master -> drive]} { return {} }
  set choices {}
  foreach cell $::clock_buffers {
    regexp {_(\d+)$} $cell -> other
    if {$other != $drive} { lappend choices [list $cell [expr {abs(log($other) - log($drive))}]] }
  }
  return [lmap choice [lsort -real -index 1 $choices] { lindex $choice 0 }]
}

# Moving a node up joins its input to the input net of the buffer above it.
# Returns the node's net, the net above and the planned gain, or empty where
# the move is not allowed. Moves already planned count against the fanout
# of the net above and the loads left on the node's net.
proc hoist_plan {node ops} {
  set parent_net [dict get $::tree_in $node]
  set driver [[[$::block findNet $parent_net] getFirstOutput] getInst]
  set above [$driver getName]
  if {![dict exists $::tree_in $above]} { return "" }
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return "" }
  set target [dict get $::tree_in $above]
  if {$target eq $::balance_clock} { return "" }
  set leaving 0
  set joining 0
  foreach op $ops {
    if {[lindex $op 0] ne "hoist"} continue
    if {[lindex $op 4] eq $parent_net} { incr leaving }
    if {[lindex $op 5] eq $target} { incr joining }
    if {[lindex $op 4] eq $target || [lindex $op 5] eq $parent_net} { return "" }
  }
  if {[load_count $parent_net] - $leaving < 1} { return "" }
  if {[load_count $target] + $joining + 1 - ($leaving + 1 == [load_count $parent_net]) > $::balance_max_fanout} {
    return ""
  }
  lassign [[$::block findInst $node] getLocation] x y
  lassign [$driver getLocation] above_x above_y
  set distance [microns [expr {abs($x - $above_x) + abs($y - $above_y)}]]
  if {$distance > $::balance_hoist_reach} { return "" }
  if {![dict exists $::hoist_gains $node]} {
    set node_pin [get_pins [plain "$node/[[[clock_input [$::block findInst $node]] getMTerm] getName]"]]
    set above_pin [get_pins [plain "$above/[[[clock_input $driver] getMTerm] getName]"]]
    dict set ::hoist_gains $node [expr {[late_arrival $node_pin] - [late_arrival $above_pin]}]
  }
  return [list $parent_net $target [dict get $::hoist_gains $node] $::balance_hoist_tolerance]
}

proc load_count {net} {
  set loads [dict get $::tree_loads $net]
  return [expr {[llength [dict get $loads nodes]] + [llength [dict get $loads regs]] + [llength [dict get $loads srams]]}]
}

# Plans the moves that bring every register below a node into [low, high].
# A move is a list of kind (delay or hoist), node, cells or 1, registers,
# the nets that a hoist leaves and joins, and the planned shift range.
# Appends to ops and returns 0 where the registers cannot all be brought in.
proc plan_node {node low high ops_name} {
  upvar $ops_name ops
  set info [dict get $::subtree $node]
  if {![llength [dict get $info regs]]} { return 1 }
  set first [dict get $info low]
  set last [dict get $info high]
  if {$first >= $low && $last <= $high} { return 1 }
  lassign $::balance_insert_delay least most
  if {![dict get $info sram] && ![dict exists $::forbidden $node]} {
    lassign [shift_limits $node] later earlier
    if {($first < $low && $last <= $high && $low - $first <= $::balance_resize_reach) ||
        ($first >= $low && $last > $high && $last - $high <= $::balance_resize_reach)} {
      foreach master [resize_choices $node] {
        set shift [resize_shift $node $master]
        set shift_low [expr {$shift - $::balance_resize_tolerance}]
        set shift_high [expr {$shift + $::balance_resize_tolerance}]
        if {$first + $shift_low >= $low && $last + $shift_high <= $high &&
            $shift_high <= $later && -$shift_low <= $earlier} {
          lappend ops [list resize $node 1 [llength [dict get $info regs]] {} {} $shift_low $shift_high $master]
          return 1
        }
      }
    }
    if {$first < $low && $last <= $high} {
      for {set count 1} {$count <= $::balance_max_inserts} {incr count} {
        if {$first + $count * $least >= $low && $last + $count * $most <= $high && $count * $most <= $later} {
          lappend ops [list delay $node $count [llength [dict get $info regs]] {} {} \
            [expr {$count * $least}] [expr {$count * $most}]]
          return 1
        }
      }
    }
    if {$first >= $low && $last > $high} {
      set hoist [hoist_plan $node $ops]
      if {[llength $hoist]} {
        lassign $hoist parent_net target gain tolerance
        set gain_high [expr {$gain + $tolerance}]
        set gain_low [expr {$gain - $tolerance}]
        if {$first - $gain_high >= $low && $last - $gain_low <= $high && $gain_high <= $earlier} {
          lappend ops [list hoist $node 1 [llength [dict get $info regs]] $parent_net $target \
            [expr {-$gain_high}] [expr {-$gain_low}]]
          return 1
        }
      }
    }
  }
  set loads [dict get $::tree_loads [dict get $::tree_out $node]]
  set done 1
  foreach child [dict get $loads nodes] {
    if {![plan_node $child $low $high ops]} {
      set done 0
      if {!$::diagnose} { return 0 }
    }
  }
  foreach reg [dict get $loads regs] {
    if {![dict exists $::arrivals $reg]} continue
    set value [dict get $::arrivals $reg]
    if {$value < $low || $value > $high} {
      lappend ::blocked [list $node $first $last]
      return 0
    }
  }
  return $done
}

# SRAM branches whose lead is short move up the tree where the lead comes
# nearer to sram_clock_lead and the SRAM's own paths allow it
proc plan_srams {mean ops_name} {
  upvar $ops_name ops
  foreach inst [find_macros] {
    set name [plain [$inst getName]]
    set lead [expr {$mean - [dict get $::offsets_now sram $name]}]
    if {$::sram_clock_lead - $lead <= $::balance_sram_short} continue
    set node [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
    if {![dict exists $::tree_in [$node getName]]} continue
    set hoist [hoist_plan [$node getName] $ops]
    if {![llength $hoist]} continue
    lassign $hoist parent_net target gain tolerance
    set after [expr {$lead + $gain}]
    if {abs($after - $::sram_clock_lead) >= abs($lead - $::sram_clock_lead)} continue
    set gain_high [expr {$gain + $tolerance}]
    if {$gain_high > [lindex [shift_limits [$node getName]] 1]} continue
    lappend ops [list hoist [$node getName] 1 0 $parent_net $target \
      [expr {-$gain_high}] [expr {-($gain - $tolerance)}]]
    puts [format "clock_balance_move: SRAM %s lead %.3f ns, planned %.3f" $name $lead $after]
  }
}

proc plan_window {low high fixed} {
  set ops $fixed
  set ::blocked {}
  foreach root [dict get $::tree_loads $::balance_clock nodes] {
    if {![plan_node $root $low $high ops]} { return "" }
  }
  set cost 0
  set moved 0
  set displacement 0.0
  set mean_shift 0.0
  foreach op $ops {
    lassign $op kind node count regs - - first last
    incr cost $count
    incr moved $regs
    set middle [expr {($first + $last) / 2.0}]
    set displacement [expr {$displacement + $regs * abs($middle)}]
    set mean_shift [expr {$mean_shift + $regs * $middle}]
  }
  return [dict create low $low high $high ops $ops cost $cost moved $moved \
    displacement $displacement mean_shift [expr {$mean_shift / [dict size $::arrivals]}]]
}

# Whether a plan leaves the mean within its band, or nearer to it
proc mean_allowed {off shift} {
  set after [expr {$off + $shift}]
  if {$after >= $::balance_mean_band && $after <= $::balance_mean_tolerance} { return 1 }
  set distance [expr {$off < $::balance_mean_band ? $::balance_mean_band - $off : $off - $::balance_mean_tolerance}]
  set distance_after [expr {$after < $::balance_mean_band ? $::balance_mean_band - $after : $after - $::balance_mean_tolerance}]
  return [expr {$distance > 0 && $distance_after < $distance}]
}

# Windows of the aimed width in 5 ps steps around the mean arrival. The
# mean insertion delay is kept within its band, since the port budgets
# count from the register nearest it and the SRAM leads from the mean
# itself. Of the windows that the registers reach,
# the one that shifts them least in sum is taken, where its moves keep every
# path within the guard when both ends move; a move that costs a path is
# left out and its subtree planned again below it.
proc plan_round {aim fixed} {
  set values [dict values $::arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set mean_off [expr {$mean - [lindex $::stats_before 2]}]
  set candidates {}
  for {set step 0} {$step * 0.005 <= $aim} {incr step} {
    set low [expr {$mean - 0.005 * $step}]
    set high [expr {$low + $aim}]
    set ::forbidden [dict create]
    set plan [plan_window $low $high $fixed]
    if {$plan eq ""} continue
    if {![mean_allowed $mean_off [dict get $plan mean_shift]]} continue
    lappend candidates [list [dict get $plan displacement] [dict get $plan cost] $low $high]
  }
  foreach candidate [lsort -integer -index 1 [lsort -real -index 0 $candidates]] {
    lassign $candidate displacement cost low high
    set ::forbidden [dict create]
    for {set pass 0} {$pass < 20} {incr pass} {
      set plan [plan_window $low $high $fixed]
      if {$plan eq ""} break
      if {![mean_allowed $mean_off [dict get $plan mean_shift]]} break
      set faults [plan_faults [dict get $plan ops] [dict get $plan mean_shift]]
      if {![llength $faults]} { return $plan }
      # A path from or to a port asks for another mean, so another window
      if {"port" in $faults} break
      foreach node $faults { dict set ::forbidden $node 1 }
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

proc apply_delay {node count} {
  set inst [$::block findInst $node]
  set iterm [clock_input $inst]
  set pin [get_pins [plain "$node/[[$iterm getMTerm] getName]"]]
  set rule [[$iterm getNet] getNonDefaultRule]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell $::balance_delay_cell -load_pins $pin \
      -location [list [microns $x] [microns $y]] -buffer_name clock_balance_buf -net_name clock_balance_net]
    set net [$iterm getNet]
    $net setSigType CLOCK
    if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
    lappend ::added [get_full_name $buffer]
  }
}

proc apply_resize {node master} {
  set inst [$::block findInst $node]
  lappend ::resized [list $node [[$inst getMaster] getName] $master]
  replace_cell [get_cells [plain $node]] $master
}

proc apply_hoist {node} {
  set inst [$::block findInst $node]
  set iterm [clock_input $inst]
  set left [$iterm getNet]
  set above [[$left getFirstOutput] getInst]
  set target [[clock_input $above] getNet]
  # The SRAM branch buffers are dont_touch for the repairs, and stay so
  set kept_whole [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $target
  $inst setDoNotTouch $kept_whole
  lappend ::hoisted [list $node [$above getName] [$target getName]]
  set loads 0
  foreach other [$left getITerms] { if {[$other isInputSignal]} { incr loads } }
  if {!$loads} {
    lappend ::removed [$above getName]
    odb::dbInst_destroy $above
    odb::dbNet_destroy $left
  }
}

# Only the new cells move: every cell that stood keeps its place
proc legalize {kept} {
  foreach inst $kept { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $kept { $inst setPlacementStatus PLACED }
  global_connect
  with_output_to_variable placement { check_placement -verbose }
  if {[regexp -nocase {violation|error|fail} $placement]} {
    puts $placement
    error "clock_balance: the placement is not legal"
  }
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------

if {$balance_delay_cell ni [read_list clock_cells.txt] || $balance_delay_cell in [read_list barred.txt]} {
  error "clock_balance: $balance_delay_cell is not one of the kit's clock cells"
}

# The routed database as the route stage wrote it, extracted as sign-off
# extracts
extract_layout [file join $layout_dir route.def] clock_balance_before
set timing_before [time_layout [file join $layout_dir route.odb] clock_balance_before]

read_signoff_timing $::env(LAYOUT_LIBS) [file join $layout_dir route.odb] \
  [file join $layout_dir clock_balance_before_slow.spef] $::env(LAYOUT_SDC)
set_layer_parasitics
set_dont_use [read_list barred.txt]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

set arrivals [register_arrivals]
read_tree
summarize_tree $arrivals
set regs_in_tree 0
dict for {net loads} $tree_loads { incr regs_in_tree [llength [dict get $loads regs]] }
set stats_before [statistics [dict values $arrivals]]
set offsets_before [offsets $arrivals]
puts [format "clock_balance: before, %d registers (%d loads on the tree), min %.3f mean %.3f max %.3f spread %.3f ns" \
  [lindex $stats_before 0] $regs_in_tree {*}[lrange $stats_before 1 end]]

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

set diagnose 0
set added {}
set hoisted {}
set removed {}
set resized {}
set clock_buffers {}
foreach cell [read_list clock_cells.txt] {
  if {[regexp {^sg13g2_buf_\d+$} $cell] && $cell ni [read_list barred.txt]} { lappend clock_buffers $cell }
}
set aim [expr {$balance_spread_limit - $balance_aim_margin}]
set stats $stats_before
set round 0
set work_name clock_balance_round

while {[lindex $stats 4] > $balance_spread_limit - $balance_done_margin && $round < $balance_rounds} {
  incr round
  set round_start [clock seconds]
  global_route -start_incremental
  set timed [sink_arrivals $arrivals]
  set now $timed
  set first_new [llength $added]
  set first_resized [llength $resized]
  set predicted $stats
  set applied 0

  # Plans on the timer's arrivals of the changed tree, until they are within
  # the aim. New nets have no wires yet, so the route can still move them.
  for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    set hoist_gains [dict create]
    set resize_shifts [dict create]
    set limits [dict create]
    set offsets_now [offsets $arrivals]
    set sram_ops {}
    if {$pass == 1} { plan_srams [lindex $predicted 2] sram_ops }
    set plan ""
    foreach width [list $aim [expr {$aim + 0.01}] [expr {$aim + 0.02}]] {
      set plan [plan_round $width $sram_ops]
      if {$plan ne ""} break
    }
    if {$plan ne "" && ![llength [dict get $plan ops]]} break
    if {$plan eq "" && [llength $sram_ops]} {
      puts "clock_balance: round $round moves the SRAM branches alone, and plans the registers on their new timing"
      set plan [dict create low 0 high 0 ops $sram_ops cost [llength $sram_ops] moved 0]
    }
    if {$plan eq ""} {
      # The leaves that a window centred on the mean cannot take
      set low [expr {[lindex $predicted 2] - $aim / 2}]
      set high [expr {$low + $aim}]
      set diagnose 1
      set forbidden [dict create]
      set blocked {}
      set ops $sram_ops
      foreach root [dict get $tree_loads $balance_clock nodes] { plan_node $root $low $high ops }
      set diagnose 0
      puts [format "clock_balance: round %d pass %d, in the window %.3f to %.3f ns these leaves cannot be moved in:" \
        $round $pass $low $high]
      foreach entry [lrange $blocked 0 19] {
        lassign $entry node first last
        puts [format "clock_balance_leaf: %-44s %.3f to %.3f, may move %.3f later and %.3f earlier" [plain $node] \
          $first $last {*}[shift_limits $node]]
      }
      if {$pass > 1 || $round > 1} break
      error [format "clock_balance: round %d finds no window of %.3f ns that the registers reach without loss of setup or hold" $round $aim]
    }
    set delays 0
    foreach op [dict get $plan ops] {
      if {[lindex $op 0] eq "delay"} { incr delays [lindex $op 2] }
    }
    puts [format "clock_balance: round %d pass %d plan, window %.3f to %.3f ns, %d buffers before %d subtrees, %d resized, %d moved up, %d registers shifted" \
      $round $pass [dict get $plan low] [dict get $plan high] $delays \
      [llength [lsearch -all -index 0 [dict get $plan ops] delay]] \
      [llength [lsearch -all -index 0 [dict get $plan ops] resize]] \
      [llength [lsearch -all -index 0 [dict get $plan ops] hoist]] [dict get $plan moved]]
    foreach op [dict get $plan ops] {
      lassign $op kind node count regs - - first last master
      set info [dict get $subtree $node]
      puts [format "clock_balance_move: %-6s %-50s %4d registers %.3f to %.3f, shift %+.3f to %+.3f %s" \
        [expr {$kind eq "delay" ? "delay$count" : $kind}] [plain $node] $regs [dict get $info low] [dict get $info high] \
        $first $last $master]
    }
    incr applied [llength [dict get $plan ops]]
    set pass_resized [llength $resized]
    set reversible 1
    foreach op [dict get $plan ops] {
      lassign $op kind node count - - - - - master
      switch -- $kind {
        delay  { apply_delay $node $count; set reversible 0 }
        resize { apply_resize $node $master }
        hoist  { apply_hoist $node; set reversible 0 }
      }
    }
    set before_pass $predicted
    set arrivals [register_arrivals]
    set predicted [statistics [dict values $arrivals]]
    puts [format "clock_balance: round %d pass %d on the timer, min %.3f mean %.3f max %.3f spread %.3f ns, %d s" \
      $round $pass {*}[lrange $predicted 1 end] [expr {[clock seconds] - $round_start}]]
    # Resizes that leave the spread wider, through the loads that they
    # change on the nets above, are taken back, and the round goes to route
    set stop 0
    if {$pass > 1 && $reversible && [lindex $predicted 4] > [lindex $before_pass 4]} {
      foreach entry [lreverse [lrange $resized $pass_resized end]] {
        replace_cell [get_cells [plain [lindex $entry 0]]] [lindex $entry 1]
      }
      set resized [lrange $resized 0 [expr {$pass_resized - 1}]]
      incr applied -[llength [dict get $plan ops]]
      set arrivals [register_arrivals]
      set predicted [statistics [dict values $arrivals]]
      puts "clock_balance: round $round pass $pass widened the spread and is taken back"
      set stop 1
    }
    set now [sink_arrivals $arrivals]
    read_tree
    summarize_tree $arrivals
    if {$stop || [lindex $predicted 4] <= $aim} break
  }

  if {!$applied} {
    global_route -end_incremental
    puts "clock_balance: round $round finds no further move"
    incr round -1
    break
  }

  set new [dict create]
  foreach name [lrange $added $first_new end] { dict set new $name 1 }
  foreach entry [lrange $resized $first_resized end] { dict set new [plain [lindex $entry 0]] 1 }
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [plain [$inst getName]]]} { lappend kept $inst }
  }
  legalize $kept
  global_route -end_incremental

  set drc_file [file join $layout_dir clock_balance_drc.rpt]
  detailed_route -output_drc $drc_file -bottom_routing_layer Metal1 -top_routing_layer $max_signal_layer
  set violations [detailed_route_num_drvs]
  set antenna_faults [check_antennas]
  puts "clock_balance: round $round routed, $violations router violations, $antenna_faults antenna violations"
  if {$violations > 0 || $antenna_faults > 0} {
    error "clock_balance: $violations router violations and $antenna_faults antenna violations remain, see $drc_file"
  }
  check_supplies

  # Sign-off's extraction of the round, and the flow's timing of it for the
  # plan of the next round
  set work [file join $layout_dir $work_name]
  write_def $work.def
  write_db $work.odb
  extract_layout $work.def $work_name
  read_spef [file join $layout_dir ${work_name}_slow.spef]
  set arrivals [register_arrivals]
  set stats [statistics [dict values $arrivals]]
  puts [format "clock_balance: round %d extracted, min %.3f mean %.3f max %.3f spread %.3f ns" \
    $round {*}[lrange $stats 1 end]]

  set timing_round [time_layout $work.odb $work_name]
  dict for {mode corners} $timing_round {
    dict for {corner values} $corners {
      puts [format "clock_balance: round %d %-5s %-4s setup %.3f hold %.3f ns" $round $mode $corner {*}$values]
    }
  }
  read_tree
  summarize_tree $arrivals
}

# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

if {$round == 0} {
  puts "clock_balance: the routed tree is within the limit, nothing changed"
  set timing_after $timing_before
} else {
  set timing_after $timing_round
}
set offsets_after [offsets $arrivals]

puts [format "clock_balance: after, %d registers, min %.3f mean %.3f max %.3f spread %.3f ns (limit %.3f)" \
  [lindex $stats 0] {*}[lrange $stats 1 end] $balance_spread_limit]
puts [format "clock_balance: insertion delay %.3f ns before, %.3f after (%+.3f, band %+.3f to %+.3f)" \
  [lindex $stats_before 2] [lindex $stats 2] [expr {[lindex $stats 2] - [lindex $stats_before 2]}] \
  $balance_mean_band $balance_mean_tolerance]
puts [format "clock_balance: %d cells added (%s), %d removed, %d resized, %d subtrees moved up, %d rounds" \
  [llength $added] $balance_delay_cell [llength $removed] [llength $resized] [llength $hoisted] $round]
foreach entry $resized {
  puts "clock_balance_move: resized [plain [lindex $entry 0]] from [lindex $entry 1] to [lindex $entry 2]"
}
foreach entry $hoisted {
  puts "clock_balance_move: moved up [plain [lindex $entry 0]] from the net of [plain [lindex $entry 1]] to [lindex $entry 2]"
}
foreach name $removed { puts "clock_balance_move: removed [plain $name], left without loads" }

set faults {}
foreach mode $balance_modes {
  foreach corner $balance_corners {
    lassign [dict get $timing_before $mode $corner] setup_before hold_before
    lassign [dict get $timing_after $mode $corner] setup_after hold_after
    puts [format "clock_balance: %-5s %-4s setup %.3f -> %.3f ns, hold %.3f -> %.3f ns" \
      $mode $corner $setup_before $setup_after $hold_before $hold_after]
    # Slacks are compared as the flow's timing reports them, to the picosecond
    set setup_floor [slack_floor $mode $corner max]
    if {round($setup_after * 1000) < round($setup_floor * 1000)} {
      lappend faults [format "setup of %s at %s is worse: %.3f ns against %.3f, least allowed %.3f" \
        $mode $corner $setup_after $setup_before $setup_floor]
    }
    # A hold miss that routing left is mended by the timing ECO stage after
    # extraction, so the stage may end below zero where it started there,
    # but never worse
    set hold_floor [expr {$hold_before < 0 ? $hold_before : max(0.0, $hold_before - $balance_timing_guard)}]
    if {round($hold_after * 1000) < round($hold_floor * 1000)} {
      lappend faults [format "hold of %s at %s is worse: %.3f ns against %.3f" $mode $corner $hold_after $hold_before]
    }
  }
}

set leads_before {}
set leads_after {}
foreach inst [find_macros] {
  set name [plain [$inst getName]]
  set lead_before [expr {[lindex $stats_before 2] - [dict get $offsets_before sram $name]}]
  set lead_after [expr {[lindex $stats 2] - [dict get $offsets_after sram $name]}]
  puts [format "clock_balance_move: SRAM %-50s lead %.3f -> %.3f ns (aim %.2f)" $name $lead_before $lead_after $sram_clock_lead]
  lappend leads_before $lead_before
  lappend leads_after $lead_after
  set moved [expr {[dict get $offsets_after sram $name] - [dict get $offsets_before sram $name]}]
  if {abs($lead_after - $sram_clock_lead) > abs($lead_before - $sram_clock_lead) &&
      abs($moved) > $balance_sram_tolerance} {
    lappend faults [format "the clock of %s moved %+.3f ns, and its lead from %.3f to %.3f ns, farther from %.2f" \
      $name $moved $lead_before $lead_after $sram_clock_lead]
  }
}
puts [format "clock_balance: SRAM leads %.3f to %.3f ns before, %.3f to %.3f after (aim %.2f)" \
  [tcl::mathfunc::min {*}$leads_before] [tcl::mathfunc::max {*}$leads_before] \
  [tcl::mathfunc::min {*}$leads_after] [tcl::mathfunc::max {*}$leads_after] $sram_clock_lead]
set gate_changes {}
dict for {name lead} [dict get $offsets_before gate] {
  if {![dict exists $offsets_after gate $name]} continue
  lappend gate_changes [expr {[dict get $offsets_after gate $name] - $lead}]
}
puts [format "clock_balance: clock gate leads over their registers changed by %+.3f to %+.3f ns, %d of %d by over 5 ps" \
  [tcl::mathfunc::min {*}$gate_changes] [tcl::mathfunc::max {*}$gate_changes] \
  [llength [lmap change $gate_changes { expr {abs($change) > 0.005 ? 1 : [continue]} }]] [llength $gate_changes]]

set mean_change [expr {[lindex $stats 2] - [lindex $stats_before 2]}]
if {round($mean_change * 1000) > round($balance_mean_tolerance * 1000)} {
  lappend faults [format "the insertion delay rose by %.3f ns, more than %.3f" $mean_change $balance_mean_tolerance]
}
if {[lindex $stats 4] > $balance_spread_limit} {
  lappend faults [format "the spread of %s is %.3f ns, over the limit of %.3f ns" $balance_clock [lindex $stats 4] $balance_spread_limit]
}
if {[llength $faults]} {
  foreach fault $faults { puts "clock_balance: FAIL $fault" }
  error "clock_balance: [join $faults {; }]"
}

write_stage clock_balance
foreach suffix {.def .odb _slow.spef _fast.spef} { file delete [file join $layout_dir $work_name$suffix] }
puts "clock_balance: done in [expr {[clock seconds] - $stage_start}] s"
