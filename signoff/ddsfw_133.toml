# ==============================================================================
# ddsfw_133.toml  Sign-off configuration of the 133 MHz speed grade
# ==============================================================================

# Release 2.0 is built in a worktree of the commit before release 2.1 was
# folded into the sources (flow/releases.mk). Its design file and mode
# constraints are copies that name the worktree's files from the project's
# root. The grade's limits alone: with the 120 MHz limits included as well,
# their clk_core period would bind first.
include = "signoff/ddsfw_133.limits.toml"
design  = "build/release_views_2/ddsfw_2_0.json"

[vars]
build = "build/release_2/build/ddsfw_133"

[files]
synth = "$build/synth/ddsfw.v"
def   = "$build/layout/final.def"
gds   = "$build/layout/final.gds"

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

# The extra rules take over an hour on a die of this size; a release leaves
# them out above 10,000 cells as well.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into eight chains by the layout flow"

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

# ------------------------------------------------------------------------------
# Slot of release 1.0
# ------------------------------------------------------------------------------

# The grade drops into the chip's slot of release 1.0, so its outline, ports,
# pins and pin order are held to the final layout of 1.0 as make rebuilds it
# in the release worktree (flow/releases.mk).
[frozen]
start = "build/release/build/ddsfw/layout/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]
