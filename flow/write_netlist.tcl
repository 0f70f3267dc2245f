# ==============================================================================
# write_netlist.tcl  Netlist of a layout stage for equivalence
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]

set stage $::env(NETLIST_STAGE)
read_stage $stage

write_verilog [file join $layout_dir $stage.v]
