# ==============================================================================
# ddsfw_133_eco.toml  Sign-off configuration of release 2.1, metal-only on 2.0
# ==============================================================================

# The grade's limits alone, as for release 2.0. Release 2.1 is built in the
# worktree of release 2.0 (flow/releases.mk), and its design file names the
# patched copy of the sources that its build makes there.
include = "signoff/ddsfw_133.limits.toml"
name    = "ddsfw_133-eco"
design  = "build/release_views_2/ddsfw_2_1.json"

[vars]
build = "build/release_2/build/ddsfw_133"
eco   = "build/release_2/build/ddsfw_133_eco"

# The reference netlist is the 2.1 RTL synthesized anew, with the registers
# of 2.0 alone
[files]
synth = "$eco/synth/ddsfw.v"
def   = "$eco/layout/final.def"
gds   = "$eco/layout/final.gds"

# The installed kit's LEF names the top vias as the layout does; the platform
# copy of the technology LEF names them differently and cannot read our DEF.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/release_views_2/constraints/ddsfw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/release_views_2/constraints/ddsfw_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The extra rules take over an hour on a die of this size; make drc-extra-2.1
# runs them alone.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Base layers of release 2.0
# ------------------------------------------------------------------------------

# Every cell, tap and filler of 2.0 stays where it is, with its clock tree,
# ports, pins and outline, as make builds 2.0 in the worktree.
[frozen]
start  = "build/release_2/build/ddsfw_133/layout/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 2.1 changes the metal and via layers of release 2.0 alone"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Set from the patch before the first route: one spare input pair and two
# moved pins touch 7 nets (eco_touched.txt), and the router may move up to
# twice as many neighbouring wires as it routes.
[[goal]]
figure = "nets_rerouted"
max    = 21                        # 3 x 7

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into eight chains by the layout flow of 2.0, which 2.1 keeps"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["tick_1ms"]
reason = "millisecond tick from the chip, asynchronous to clk_core"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_pt_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer"

[[crossing]]
scheme = "static"
from   = ["rst_core_n", "rst_pt_n"]
modes  = ["shift"]
reason = "scan mode passes the reset ports straight to the flops, held by the tester"
