# ==============================================================================
# ddsfw_large_func.sdc  Functional mode constraints of the large tables
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_pt   -period 8.0   [get_ports clk_pt]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan multiplexers pass functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in circuit
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Port budgets and bounds (ns)
# ------------------------------------------------------------------------------

array set ddsfw_sdc {
    ingress      3.3
    stream       4.2
    passthrough  3.6
    other        4.2
    core_bound   8.333
    pt_bound     8.0
}

source constraints/ddsfw_ports.sdc
