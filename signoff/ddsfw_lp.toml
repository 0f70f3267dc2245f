# ==============================================================================
# ddsfw_lp.toml  Sign-off configuration of the low-power derivative
# ==============================================================================

# Release 3.1: release 3.0 with its power on the workload cut to 90%, in
# the slot, ports and pins of 3.0. The derivative's limits alone, which
# repeat those of 3.0 beside the power goal and the method that measures it.
# Power takes the kit's SRAM Liberty, and this file adds no [power] key.
# Design, bench and constraints come from the release worktree
# (flow/releases.mk), named from the root; -D design=design.json with
# --only design,bench runs the root's base design file at this level.
include = "signoff/ddsfw_lp.limits.toml"
design  = "$design"

[vars]
build       = "build/release_3_1/build/ddsfw_lp"
design      = "build/release_views_3_1/ddsfw_3_1.json"
constraints = "build/release_views_3_1/constraints"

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
sdc  = ["$constraints/ddsfw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$constraints/ddsfw_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The extra rules take over an hour on a die of this size; make drc-extra
# runs them alone.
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
# Slot and pins of release 3.0
# ------------------------------------------------------------------------------

# The low-power derivative replaces 3.0 in the same slot, so the outline,
# every port, pin shape and place, and the pin order are those of 3.0. The
# start is the final layout of 3.0 as make rebuilds it in the release
# worktree (flow/releases.mk).
[frozen]
start  = "build/release_3/build/ddsfw_compact/layout/final.def"
keep   = ["outline", "ports", "pins", "pin_order"]
reason = "release 3.1 drops into the slot of release 3.0 with its pins unchanged"
