# ==============================================================================
# ddsfw_eco.toml  Sign-off configuration of release 1.1, an ECO on 1.0
# ==============================================================================

# Release 1.1 is built in the worktree of release 1.0 (flow/releases.mk).
# Its design file, mode constraints and frozen table are copies that name
# the worktree's files from the project's root.

include = ["signoff/ddsfw.limits.toml", "build/release_views/ddsfw_eco_frozen.toml"]
name    = "ddsfw-eco"
design  = "build/release_views/ddsfw_1_1.json"

[vars]
build = "build/release/build/ddsfw"
eco   = "build/release/build/ddsfw_eco"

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
sdc  = ["build/release_views/constraints/ddsfw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/release_views/constraints/ddsfw_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------

# Set from the cone report of the patch (make eco-cone and the netlist step)
# before the layout's sign-off run: the copied cones add 1,137 cells and 2
# registers, take out 400 dead gates and touch 2,604 nets. The repair may add
# as many cells again, the router may move up to twice as many neighbouring
# wires as it routes, and no start cell may move or change size.

[[goal]]
figure = "cells_added"
max    = 2274                      # 2 x 1,137

[[goal]]
figure = "cells_removed"
max    = 400

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 7812                      # 3 x 2,604

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into eight chains by the layout flow, and the ECO's new register joins chain 4"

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
