# ==============================================================================
# ddsfw_large.toml  Sign-off configuration of the large-table derivative
# ==============================================================================

# Release 4.0: the function of release 3.1 with 512 participant slots, 1,024
# endpoint entries and 4,096 permit entries, at 120 MHz in an outline of its
# own, with the ports and pin order of 3.1. Power takes the kit's SRAM
# Liberty by the method of the locked limits.
include = "signoff/ddsfw_large.limits.toml"
design  = "design_large.json"

[vars]
build = "build/ddsfw_large"

[files]
synth = "$build/synth/ddsfw.v"
def   = "$build/layout/final.def"
gds   = "$build/layout/final.gds"

# The installed kit's LEF names the top vias as the layout does; the platform
# copy of the technology LEF names them differently and cannot read our DEF.
# The frozen start, the final layout of 3.1, holds the 256x64 participant
# macros, whose LEF the reader of that DEF needs beside the cells.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ddsfw_large_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddsfw_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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
# Ports and pin order of release 3.1
# ------------------------------------------------------------------------------

# The derivative keeps the chip's interface: every port and the order of the
# pins along each edge are those of 3.1, while the outline and the pin places
# are its own. The start is the final layout of 3.1 as make rebuilds it in
# the release worktree (flow/releases.mk).
[frozen]
start  = "build/release_3_1/build/ddsfw_lp/layout/final.def"
keep   = ["ports", "pin_order"]
reason = "release 4.0 keeps the ports and pin order of release 3.1 in an outline of its own"
