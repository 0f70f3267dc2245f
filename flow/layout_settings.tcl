# ==============================================================================
# layout_settings.tcl  Floorplan, pin and scan targets of the block
# ==============================================================================

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

# The sign-off level whose limits these settings meet
set level ddsfw_large

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The large-table derivative has an outline of its own, 1.3:1 at 52 %
# starting utilization, computed from its first synthesis (plan, section
# 18.7) and frozen with it.
set die_width           2376.00
set die_height          1828.00
set target_utilization     0.52
set utilization_tolerance  0.02
set die_aspect             1.30
set die_aspect_min         1.29
set die_aspect_max         1.31
set core_margin           10.0

# ------------------------------------------------------------------------------
# Macro columns
# ------------------------------------------------------------------------------

# Roles come from the master and the SRAM's hierarchical name. Columns are
# listed from the north core edge down.
set participant_master     RM_IHPSG13_1P_512x64_c2_bm_bist
set table_master           RM_IHPSG13_1P_1024x64_c2_bm_bist
set west_column            {endpoint endpoint participant participant participant}
set east_column            {permit permit permit permit}

# Channel and spine widths. Each column stands a halo, in whole sites, from
# its core edge, and the spine takes the rest of the core width.
set channel_width        120.0
set back_to_back_gap      20.0
set column_strip          10.08
set spine_width          766.72

# Keep-outs. Back-to-back macros sit exactly two side halos apart. The pin
# edge keeps only about one row, so that the read-data registers can sit at
# the pins.
set halo_side             10.0
set halo_pin               4.0
set mouth_depth           40.0

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# The pass-through stages stand in boxes of their own in the middle of the
# spine. The other units have no region: the placer puts the table units
# beside their macros unaided, and every fence that held them there or in
# the spine pushed the units that it left out into the band, where the
# nets between the band and the spine then overran the spine's tracks
# (runs/compact_floorplan.rst).
set passthrough_region_width  160.0
set passthrough_region_density  0.5

# Starting density of each region at global placement, before repair
set region_density_max {band 0.65 channels 0.65 spine 0.65}

# ------------------------------------------------------------------------------
# Clock offsets
# ------------------------------------------------------------------------------

# The tree stage clocks every SRAM this much ahead of the mean register
# arrival, and placement timing plans it. The 1024x64 read takes 0.9 ns
# longer than the 512x64, while the inputs' setup and hold are the same, so
# the lead is 1.0 ns (plan, section 18.5). The gate lead is the mean advance
# of the clock gates over their registers on the previous tree (flow notes,
# section 11.2), and is checked again on each new tree.
set sram_clock_lead        1.00
set gate_clock_lead        0.60
set clock_gate_cells       {sg13g2_slgcp_1}

# Port buffers
set port_buffer            sg13g2_buf_4

# Clock groups. The launch and capture registers of each family of worst
# paths hang below one clock buffer of their own, so that they share the
# tree down to it and the derates of the unshared part stay small.
set clock_groups {
  hash {u_extractor.hash_* u_extractor.type_crc* u_extractor.topic_crc* u_extractor.delayed_*}
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_sides {
  west  {s_axis_ingress_*}
  east  {m_axis_verdict_* m_axis_reply_*}
  north {pt_in_data* clk_pt rst_pt_n}
  south {pt_out_data* clk_core rst_core_n tick_1ms scan_mode scan_en scan_in* scan_out*}
}
set spine_pins             {pt_in_data* pt_out_data* clk_pt rst_pt_n}

# The derivative keeps the pin order of release 3.1, which is that of
# release 1.0, so the pins are placed from a table of 1.0's final DEF
# (flow/pin_list.py) and moved with the spine of the larger outline. West
# and east pins keep their order and spacing, and each edge's group is moved
# as a whole to the middle of the band beside it, because the columns now
# reach lower than the 1.0 pins. The edge rules above then place nothing.
# The table's die and spine, halos included, are given here.
set release_pin_table      pins_release.tcl
set release_pin_centre     1
set release_die            {2053.92 1580.04}
set release_spine          {861.68 1192.24}
set bus_pins               {pt_in_data* pt_out_data*}
set horizontal_pin_layers  {Metal3}
set vertical_pin_layers    {Metal2 Metal4}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set min_signal_layer       Metal2
set max_signal_layer       Metal5
set allowed_signal_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_flop_map {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}
set core_chains            7
set passthrough_chain      7
set passthrough_flops      288
set passthrough_stages     {*pass*stage_one* *pass*stage_two*}

# First registers of the synchronizer wrappers. The core reset's clocked copy
# samples the asynchronous reset at its third stage.
set sync_first_stages      {*.stage1* *.stage3*}
