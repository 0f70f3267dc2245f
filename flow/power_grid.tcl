# ==============================================================================
# power_grid.tcl  Supply connection and power grid
# ==============================================================================

source [file join [file dirname [info script]] layout_setup.tcl]
read_stage scan_replace

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Cell rails on Metal1 reach TopMetal1 through via stacks. TopMetal2 carries
# the block's supply pins on a few wide stripes and stays free otherwise, so
# the chip can route over the block.
set rail_width       0.44
set top1_width       2.4
set top1_pitch      80.0
set top1_offset     20.0
set top2_width       8.0
set top2_pitch     320.0
set top2_offset     60.0

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 and block Metal1 to
# Metal4, so Metal5 stripes cross each macro and reach TopMetal1 above. VDD!
# covers only the 38.8 um next to the pin edge, and a pitch below that puts a
# VDD stripe over it in either orientation.
set sram_width       1.8
set sram_pitch      30.0
set sram_offset      6.0

define_pdn_grid -macro -name sram_grid -voltage_domains CORE \
  -cells [list $participant_master $table_master] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_width -pitch $sram_pitch -offset $sram_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies
foreach net {VDD VSS} {
  with_output_to_variable report { check_power_grid -net $net }
  puts $report
  if {[regexp -nocase {error|warning|unconnected|not connected} $report]} {
    error "power_grid: $net is not connected throughout"
  }
}

write_stage power_grid
