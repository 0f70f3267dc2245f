# ==============================================================================
# ddsfw_ports.sdc  Clock margins and port budgets for both modes
# ==============================================================================
#
# Sourced from the project's root by ddsfw_func.sdc and ddsfw_shift.sdc, once
# they have created the clocks, set the case analysis and filled ddsfw_sdc.

# ------------------------------------------------------------------------------
# Clock margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clk_core and clk_pt come from unrelated sources and have no fixed phase.
# No signal crosses between them, because the pass-through stages have their
# own clock, reset and scan chain. A clock group or a crossing bound would
# match no path, so none is written. A crossing brought in by a later change
# is then timed between the closest edges of the two clocks and fails at once.

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Reference arrival
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers. That is
# the ideal edge before the tree is built, and the clock pin of a reference
# register after it.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set pt_arrival   [at_mean_arrival clk_pt]

# ------------------------------------------------------------------------------
# Ingress stream (clk_core, west)
# ------------------------------------------------------------------------------

set ingress_inputs [get_ports {s_axis_ingress_tdata* s_axis_ingress_tkeep* s_axis_ingress_tlast
                               s_axis_ingress_tuser* s_axis_ingress_tvalid}]
set_input_delay  {*}$core_arrival -max $ddsfw_sdc(ingress) $ingress_inputs
set_input_delay  {*}$core_arrival -min 0.0                 $ingress_inputs
set_output_delay {*}$core_arrival -max $ddsfw_sdc(ingress) [get_ports s_axis_ingress_tready]
set_output_delay {*}$core_arrival -min 0.0                 [get_ports s_axis_ingress_tready]

# ------------------------------------------------------------------------------
# Verdict and reply streams (clk_core, east)
# ------------------------------------------------------------------------------

set stream_inputs  [get_ports {m_axis_verdict_tready m_axis_reply_tready}]
set stream_outputs [get_ports {m_axis_verdict_tdata* m_axis_verdict_tlast m_axis_verdict_tvalid
                               m_axis_reply_tdata* m_axis_reply_tlast m_axis_reply_tvalid}]
set_input_delay  {*}$core_arrival -max $ddsfw_sdc(stream) $stream_inputs
set_input_delay  {*}$core_arrival -min 0.0                $stream_inputs
set_output_delay {*}$core_arrival -max $ddsfw_sdc(stream) $stream_outputs
set_output_delay {*}$core_arrival -min 0.0                $stream_outputs

# ------------------------------------------------------------------------------
# Pass-through bus (clk_pt, north to south)
# ------------------------------------------------------------------------------

set_input_delay  {*}$pt_arrival -max $ddsfw_sdc(passthrough) [get_ports pt_in_data*]
set_input_delay  {*}$pt_arrival -min 0.0                     [get_ports pt_in_data*]
set_output_delay {*}$pt_arrival -max $ddsfw_sdc(passthrough) [get_ports pt_out_data*]
set_output_delay {*}$pt_arrival -min 0.0                     [get_ports pt_out_data*]

# ------------------------------------------------------------------------------
# Core control (south)
# ------------------------------------------------------------------------------

set core_control [get_ports {tick_1ms rst_core_n}]
set_input_delay {*}$core_arrival -max $ddsfw_sdc(other) $core_control
set_input_delay {*}$core_arrival -min 0.0               $core_control
set_input_delay {*}$pt_arrival   -max $ddsfw_sdc(other) [get_ports rst_pt_n]
set_input_delay {*}$pt_arrival   -min 0.0               [get_ports rst_pt_n]

# tick_1ms toggles with no phase to clk_core and enters a two-stage
# synchronizer. Its path to the first stage is bounded to one core period.
set_max_delay -ignore_clock_latency $ddsfw_sdc(core_bound) -from [get_ports tick_1ms]
# A toggle with no phase to the clock has no hold time to meet
set_false_path -hold -from [get_ports tick_1ms]

# rst_core_n asserts asynchronously and is released through a synchronizer.
# Its path is bounded to one period, which in shift mode covers the direct
# path to every core flop.
set_max_delay -ignore_clock_latency $ddsfw_sdc(core_bound) -from [get_ports rst_core_n]
# Release is synchronized, so removal at the raw port is not checked
set_false_path -hold -from [get_ports rst_core_n]

# rst_pt_n is bounded as rst_core_n, for the pass-through stages
set_max_delay -ignore_clock_latency $ddsfw_sdc(pt_bound) -from [get_ports rst_pt_n]
# Release is synchronized, so removal at the raw port is not checked
set_false_path -hold -from [get_ports rst_pt_n]

# ------------------------------------------------------------------------------
# Test (south)
# ------------------------------------------------------------------------------

# Chains 0 to 6 hold core flops and chain 7 the pass-through flops
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set test_inputs [concat [get_ports {scan_mode scan_en}] $core_scan_in]
set_input_delay  {*}$core_arrival -max $ddsfw_sdc(other) $test_inputs
set_input_delay  {*}$core_arrival -min 0.0               $test_inputs
set_output_delay {*}$core_arrival -max $ddsfw_sdc(other) $core_scan_out
set_output_delay {*}$core_arrival -min 0.0               $core_scan_out

set_input_delay  {*}$pt_arrival -max $ddsfw_sdc(other) [get_ports {scan_in[7]}]
set_input_delay  {*}$pt_arrival -min 0.0               [get_ports {scan_in[7]}]
set_output_delay {*}$pt_arrival -max $ddsfw_sdc(other) [get_ports {scan_out[7]}]
set_output_delay {*}$pt_arrival -min 0.0               [get_ports {scan_out[7]}]
