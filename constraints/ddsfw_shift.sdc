# ==============================================================================
# ddsfw_shift.sdc  Scan shift mode constraints of the pinhole filter
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clock ports at 25 MHz. Chain 7 holds only clk_pt
# flops, so the two clocks still share no path.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_pt   -period 40.0 [get_ports clk_pt]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan multiplexers pass the chain data and clock gates are held open, so
# the timed paths are the shift paths
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers are bypassed and the tester holds the reset ports
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Port budgets and bounds (ns)
# ------------------------------------------------------------------------------

array set ddsfw_sdc {
    ingress      10.0
    stream       10.0
    passthrough  10.0
    other        10.0
    core_bound   40.0
    pt_bound     40.0
}

source constraints/ddsfw_ports.sdc
