# ==============================================================================
# ddsfw_large.limits.toml  Specification limits of the large-table derivative
# ==============================================================================

# The large-table derivative of the DDS pinhole filter block: the function of
# the low-power derivative with twice its table capacity (512 participant
# slots, 1,024 endpoint entries, 4,096 permit entries) in three 512x64 and
# six 1024x64 SRAMs, with clk_core at 120 MHz, in an outline of 1.3:1 of its
# own. Power is measured by the method of the low-power derivative (the
# workload run of the testbench, functional mode, typical corner) and is
# recorded, not bounded. Every other limit is that of the 120 MHz block.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 47000                      # planned size: 44,857 at 133 MHz with the base tables, plus wider indices and a match queue of 8

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1 and TopMetal2

[power]
mode     = "func"
corner   = "typ_1p20V_25C"         # the typical corner, 1.20 V, 25 C
workload = "test=workload"         # the workload run of the bench: one beat per cycle with installs
from_ns  = 0.0                     # the whole run, as for the low-power derivative

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.333             # 120 MHz: a 1024x64 read takes up to 7.58 ns at the slow corner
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
min    = 7.68                      # one 64-bit beat per clk_core cycle at 8.333 ns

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

# Capacity, from the bench: entries held at once, each counted only when a
# later lookup or match of the run finds it
[[goal]]
figure = "bench_participant_capacity"
min    = 512

[[goal]]
figure = "bench_endpoint_capacity"
min    = 1024
