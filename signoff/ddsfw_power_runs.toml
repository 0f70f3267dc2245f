# ==============================================================================
# ddsfw_power_runs.toml  Power of a final netlist on other bench runs
# ==============================================================================

# Power of the final netlist of one build on one run of the bench, chosen by
# -D test=NAME, for the runs that the workload leaves out. Releases differ
# only in -D build=FOLDER, and in -D design=FILE, -D func=FILE and
# -D shift=FILE, which name the design file and mode constraints of the
# release's own worktree or level. Every macro of both table sizes is
# listed, so that one configuration serves the base and the large tables. The compact derivative's limits carry no power
# table, and every other limit of the low-power derivative is theirs.
include = "signoff/ddsfw_compact.limits.toml"
name    = "ddsfw-power"
design  = "$design"

[vars]
build       = "build/ddsfw_compact"
design      = "design.json"
func        = "constraints/ddsfw_func.sdc"
shift       = "constraints/ddsfw_shift.sdc"
test        = "discovery"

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
sdc  = ["$func"]

[[mode]]
name = "shift"
sdc  = ["$shift"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into eight chains by the layout flow"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Functional mode at the typical corner over the whole run, as the workload
# is judged
[power]
mode     = "func"
corner   = "typ_1p20V_25C"
workload = "test=$test"
from_ns  = 0.0
