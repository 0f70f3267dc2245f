# ==============================================================================
# Makefile  Build of the DDS pinhole filter block
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS   += --no-builtin-rules

DESIGN      := ddsfw
DESIGN_TOP  := ddsfw_top
THREADS     := 8

# The level selects its design file, whose first clock gives the core period
# and whose defines select the table sizes. The root's level is the
# large-table derivative. The base design file is the function of release
# 3.1 (LEVEL=ddsfw_lp), whose synthesis is proved equal to the 3.1 RTL.
LEVEL       ?= ddsfw_large
DESIGN_FILE := $(if $(filter ddsfw_large,$(LEVEL)),design_large.json,design.json)
BUILD       := build/$(LEVEL)
DESIGN_KEY   = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); $(1)' $(DESIGN_FILE))
CORE_PERIOD := $(call DESIGN_KEY,print(design["clocks"][0]["period_ns"]))
RTL_DEFINES := $(call DESIGN_KEY,print(" ".join(f"{name}={value}" for name, value in (design.get("defines") or {}).items())))

include tools/tools.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Packages first, then the modules in name order
RTL_FILES   := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := $(sort $(wildcard model/*.sv tb/*.sv))

# Match queue depth override. Left empty, the RTL default holds
MATCH_QUEUE_DEPTH :=
PARAMETERS  := $(if $(MATCH_QUEUE_DEPTH),MATCH_QUEUE_DEPTH $(MATCH_QUEUE_DEPTH))

RESET_INPUTS := rst_core_n rst_pt_n

SDC_FUNC    := $(call DESIGN_KEY,print(design["flow"]["sdc"][0]))
SDC_SHIFT   := constraints/ddsfw_shift.sdc
SDC_FILES   := $(sort $(wildcard constraints/*.sdc))
SDC_DIRS    := /opt/signoff

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

PDK_ROOT        ?= /opt/pdk
KIT_DIR         := $(PDK_ROOT)/ihp-sg13g2
KIT_CELLS       := $(KIT_DIR)/libs.ref/sg13g2_stdcell
KIT_SRAM        := $(KIT_DIR)/libs.ref/sg13g2_sram
MACROS          := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
CLOCK_GATE_CELL := sg13g2_slgcp_1

CELL_LIB_SLOW   := $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP    := $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST   := $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_SLOW := $(MACROS:%=$(KIT_SRAM)/lib/%_slow_1p08V_125C.lib)
MACRO_LIBS_TYP  := $(MACROS:%=$(KIT_SRAM)/lib/%_typ_1p20V_25C.lib)
MACRO_LIBS_FAST := $(MACROS:%=$(KIT_SRAM)/lib/%_fast_1p32V_m55C.lib)
TECH_LEF        := $(KIT_CELLS)/lef/sg13g2_tech.lef
CELL_LEF        := $(KIT_CELLS)/lef/sg13g2_stdcell.lef
MACRO_LEFS      := $(MACROS:%=$(KIT_SRAM)/lef/%.lef)
CELL_VERILOG    := $(KIT_CELLS)/verilog/sg13g2_stdcell.v $(KIT_CELLS)/verilog/sg13g2_udp.v
MACRO_VERILOG   := $(MACROS:%=$(KIT_SRAM)/verilog/%.v) $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

KIT_LISTS_DIR   := $(BUILD)/kit
KIT_LISTS       := $(addprefix $(KIT_LISTS_DIR)/,barred.txt barred_hold.txt hold_cells.txt clock_cells.txt README)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the sha256 of each input and the settings of its stage. It is
# rewritten only when that text changes, so a stage is redone for new content
# and never for a new date alone.
define update_stamp
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Kit lists
# ------------------------------------------------------------------------------

.PHONY: kit
kit: $(KIT_LISTS)

$(KIT_LISTS_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum flow/kit_setup.tcl $(sort $(wildcard $(KIT_CELLS)/lib/*.lib)) > $@.new
	$(call update_stamp,$@)

$(KIT_LISTS) &: $(KIT_LISTS_DIR)/inputs.sha256
	tclsh flow/kit_setup.tcl $(KIT_DIR) $(KIT_LISTS_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR      := $(BUILD)/synth
SYNTH_SETTINGS := $(SYNTH_DIR)/settings.tcl
SYNTH_NETLIST  := $(SYNTH_DIR)/ddsfw.v
SYNTH_INPUTS    = $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(KIT_LISTS_DIR)/barred.txt \
                  $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The settings file is the stamp of the stage as well as its input
$(SYNTH_SETTINGS): FORCE $(KIT_LISTS)
	@mkdir -p $(@D)
	@{ echo "# $(SYNTH_VERSION)"; \
	   sha256sum $(SYNTH_INPUTS) | sed 's/^/# /'; \
	   echo "set design_top       $(DESIGN_TOP)"; \
	   echo "set rtl_files        {$(RTL_FILES)}"; \
	   echo "set parameters       {$(PARAMETERS)}"; \
	   echo "set defines          {$(RTL_DEFINES)}"; \
	   echo "set reset_inputs     {$(RESET_INPUTS)}"; \
	   echo "set clock_gate_cells {$(CLOCK_GATE_CELL)}"; \
	   echo "set cell_lib         $(CELL_LIB_SLOW)"; \
	   echo "set macro_libs       {$(MACRO_LIBS_SLOW)}"; \
	   echo "set lef_files        {$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)}"; \
	   echo "set barred_file      $(KIT_LISTS_DIR)/barred.txt"; \
	   echo "set sdc_file         $(SDC_FUNC)"; \
	   echo "set sdc_dirs         {$(SDC_DIRS)}"; \
	   echo "set threads          $(THREADS)"; \
	   echo "set out_dir          $(SYNTH_DIR)"; } > $@.new
	$(call update_stamp,$@)

$(SYNTH_NETLIST): $(SYNTH_SETTINGS)
	rm -f $@
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_SETTINGS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; echo "synthesis failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@if grep -En '$(SYNTH_FAIL)' $(SYNTH_DIR)/synth.log; then \
	  echo "synthesis log has errors, see $(SYNTH_DIR)/synth.log"; rm -f $@; exit 1; fi
	@test -s $@
	@cat $(SYNTH_DIR)/counts.txt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

NETLIST     := $(SYNTH_NETLIST)
EQUIV_DIR   := $(BUILD)/equiv
EQUIV_HINTS := $(SYNTH_DIR)/stages

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha256: FORCE $(NETLIST) $(SYNTH_SETTINGS)
	@mkdir -p $(@D)
	@{ echo "# $(EQUIV_VERSION)"; \
	   echo "# hints $(EQUIV_HINTS)"; \
	   sha256sum $(NETLIST) $(SYNTH_SETTINGS) tools/equiv.tcl; } > $@.new
	$(call update_stamp,$@)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(EQUIV) $(SYNTH_SETTINGS) $(NETLIST) $(EQUIV_DIR) $(EQUIV_HINTS) > $(EQUIV_DIR)/run.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/run.log; echo "equivalence failed, see $(EQUIV_DIR)/run.log"; exit 1; }
	@tail -n 3 $(EQUIV_DIR)/run.log
	cp $< $@

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

BENCH_TOP   := ddsfw_tb
SEED        := 1
BENCH_DIR   := $(BUILD)/bench

# One run for each plusargs entry of design.json, as in sign-off, or only
# BENCH_ARGS when it is given
BENCH_ARGS  :=
BENCH_DESIGN := $(DESIGN_FILE)
BENCH_LIST   = python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))'

.PHONY: bench
bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "# $(SIM_VERSION)"; \
	   echo "# $(SIM_OPTIONS) top $(BENCH_TOP) seed $(SEED) arguments $(BENCH_ARGS) defines $(RTL_DEFINES) period $(CORE_PERIOD)"; \
	   sha256sum $(BENCH_DESIGN) $(RTL_FILES) $(BENCH_FILES) $(CELL_VERILOG) $(MACRO_VERILOG); } > $@.new
	$(call update_stamp,$@)

# A run passes when its last line is BENCH PASS. The first clock's period is
# the last plusarg, as sign-off gives it.
$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.sha256
	rm -f $@
	@test -n "$(BENCH_FILES)" || { echo "no testbench files in tb/ or model/"; exit 1; }
	@$(if $(BENCH_ARGS),echo '$(BENCH_ARGS)',$(BENCH_LIST)) > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',-'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  if $(SIM) $(SIM_OPTIONS) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix -v ,$(CELL_VERILOG) $(MACRO_VERILOG)) \
	       $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SEED) $$plusargs +period_ns=$(CORE_PERIOD) \
	       > $$log 2>&1 \
	     && ! grep -Eq '$(SIM_FAIL)|BENCH FAIL' $$log \
	     && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	    echo "bench $$name: pass"; \
	  else \
	    echo "bench $$name: FAIL, see $$log"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed = 0
	cp $< $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

include flow/layout.mk
include flow/finish.mk
include flow/releases.mk
include tests/checks.mk
include tests/units.mk

# Netlist of a stage, for equivalence with the RTL
$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb flow/write_netlist.tcl
	NETLIST_STAGE=$* $(PNR) -exit -no_init flow/write_netlist.tcl > $(LAYOUT_DIR)/$*_netlist.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/$*_netlist.log; exit 1; }
	@if grep -Eq '$(PNR_FAIL)' $(LAYOUT_DIR)/$*_netlist.log; then tail -n 20 $(LAYOUT_DIR)/$*_netlist.log; rm -f $@; exit 1; fi

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Sign-off of the sources (coverage joins at RTL freeze) and the unit benches
# with their bad cases, then the layout through placement with the stitched
# netlist proved equal to the RTL, the early sign-off on the placed DEF, and
# the floorplan and scan targets with their bad cases
SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
CI_DIR         := build/signoff

# The base level's configuration names release 3.1 in its worktree; these
# settings point it at the root's own files and build
SIGNOFF_BASE   := -D design=design.json -D constraints=constraints -D build=build/ddsfw_lp
SIGNOFF_ROOT   := $(if $(filter ddsfw_lp,$(LEVEL)),$(SIGNOFF_BASE))

.PHONY: ci ci-sources ci-layout finish signoff own-checks
ci: ci-sources ci-layout

# The bench of both design files: the large level's with coverage and
# mutants, and the base design file's at the 3.1 level. The unit benches
# run at both sizes.
ci-sources:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ROOT) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/ci
	$(SIGNOFF) run signoff/ddsfw_lp.toml $(SIGNOFF_BASE) --only design,bench --out $(CI_DIR)/ci_base
	$(MAKE) units units-bad
	$(MAKE) units units-bad UNITS_DEFINES=

ci-layout: $(LAYOUT_DIR)/scan_stitch.v
	$(MAKE) equiv NETLIST=$(LAYOUT_DIR)/scan_stitch.v EQUIV_DIR=$(BUILD)/equiv_placed
	$(MAKE) layout check-floorplan check-floorplan-bad
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ROOT) --early $(LAYOUT_DIR)/detail_place.def --out $(CI_DIR)/early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The layout to GDS with its ECO and hand-off views, then the whole sign-off
# and the project's own checks. A sign-off that fails still lets the own
# checks run, and the target fails at the end.
finish: layout-final layout-eco handoff

# Every check runs even when one before it fails, and the target fails at
# the end if any did.
OWN_CHECKS := "units units-bad" \
              "units units-bad UNITS_DEFINES=" \
              "equiv NETLIST=$(LAYOUT_DIR)/final.v EQUIV_DIR=$(BUILD)/equiv_final" \
              "scan-sim scan-sim-bad SCAN_NETLIST=$(LAYOUT_DIR)/final.v" \
              "xcheck xcheck-bad" \
              "check-floorplan check-floorplan-bad" \
              "rc-correlate" \
              "margin-check" \
              "handoff-check handoff-check-bad" \
              "timer-compare timer-compare-bad" \
              "kit-timing kit-timing-bad" \
              "reset-timing reset-timing-bad reset-timing-synth" \
              "reset-timing-synth LEVEL=ddsfw_lp" \
              "clock-spread clock-spread-bad" \
              "area-account area-account-bad" \
              "metal-fill metal-fill-windows metal-fill-timing density-windows-bad" \
              "sram-access sram-access-bad" \
              "power-estimate-synth power-estimate-placed power-estimate-bad" \
              "power-map power-map-bad"

own-checks: $(LAYOUT_DIR)/final.v
	@status=0; \
	for targets in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$targets || { echo "own-checks: $$targets FAILED"; status=1; }; \
	done; \
	exit $$status

# Release 4.0 from a clean checkout to GDS, its whole sign-off and own
# checks. Its frozen ports and pin order are those of the 3.1 layout, which
# the release worktree builds first (flow/releases.mk).
.PHONY: signoff-4.0 release-4.0
signoff-4.0: finish release-3.1-layout
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --record --out $(CI_DIR)/full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The release run of the derivative's configuration, on the build that the
# whole sign-off judged, with an out folder of its own
release-4.0: finish release-3.1-layout
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release --out $(CI_DIR)/release

# Every release. Release 1.0 is built first. Then 3.0, 3.1, 4.0, 2.1 and
# 2.0 are signed off one after another, the older ones each in its worktree,
# 3.0 ahead of 3.1 and 3.1 ahead of 4.0 since each layout is the frozen
# start of the next, and beside them 1.0 and 1.1 in their own worktree.
# Each stream writes its log to the sign-off folder. The older releases need
# a full clone.
signoff:
	@mkdir -p $(CI_DIR)
	$(MAKE) release-1.0-layout
	status=0; \
	( status=0; \
	  $(MAKE) signoff-3.0 || status=1; \
	  $(MAKE) signoff-3.1 || status=1; \
	  $(MAKE) signoff-4.0 || status=1; \
	  $(MAKE) signoff-2.1 || status=1; \
	  $(MAKE) signoff-2.0-after-1.0 || status=1; \
	  exit $$status ) > $(CI_DIR)/signoff_3_x_2_x.log 2>&1 & newer=$$!; \
	( status=0; \
	  $(MAKE) signoff-1.0 || status=1; \
	  $(MAKE) eco-signoff || status=1; \
	  exit $$status ) > $(CI_DIR)/signoff_1_x.log 2>&1 & older=$$!; \
	wait $$newer || status=1; \
	wait $$older || status=1; \
	grep -h '^SIGNOFF' $(CI_DIR)/signoff_3_x_2_x.log $(CI_DIR)/signoff_1_x.log; \
	grep -h 'FAILED\|differs from the released file' $(CI_DIR)/signoff_3_x_2_x.log $(CI_DIR)/signoff_1_x.log || true; \
	exit $$status

# ------------------------------------------------------------------------------
# Own timing checks
# ------------------------------------------------------------------------------

include flow/timing.mk
include flow/fill.mk
include flow/power.mk
include flow/power_estimate.mk
include tests/power.mk

# The kit's extra DRC rules on the final GDS, which the whole run leaves out
# because they take about an hour on this die. The configuration is copied
# with only that setting changed.
EXTRA_DRC_CONFIG := $(BUILD)/extra_drc/$(notdir $(SIGNOFF_CONFIG))

.PHONY: drc-extra
drc-extra: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(dir $(EXTRA_DRC_CONFIG))
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_DRC_CONFIG)
	grep -qx 'extra_rules = true' $(EXTRA_DRC_CONFIG)
	$(SIGNOFF) run $(EXTRA_DRC_CONFIG) $(SIGNOFF_ROOT) --only drc --out $(CI_DIR)/drc_extra

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(BUILD)
