# ==============================================================================
# ddsfw.limits.toml  Specification limits of the DDS pinhole filter block
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                      # planned size as locked; the bar is 1.5 times this

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1 and TopMetal2

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.333             # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_pt"
modes          = ["func"]
period_ns      = 8.0               # 125 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_ingress_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = ["m_axis_verdict_*", "m_axis_reply_*"]
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = ["pt_in_*", "pt_out_*"]
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_ingress_gbps"
min    = 7.68                      # one 64-bit beat per clk_core cycle

[[goal]]
figure = "bench_cycles_per_check"
max    = 4.0                       # while installs proceed

[[goal]]
figure = "bench_max_verdict_latency_cycles"
max    = 11                        # from the beat that completes the writer GUID

[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 1.29
max    = 1.31

[[goal]]
figure = "die_area_um2"
min    = 3238000                   # outline frozen with the RTL:
max    = 3246000                   # 2053.92 x 1580.04 um = 3,245,276 um2 at 52%
