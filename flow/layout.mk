# ==============================================================================
# layout.mk  Layout stages from floorplan to detailed placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The top Makefile names the kit files, the netlist and the constraints; the
# defaults below serve where this file is included alone.
PDK_ROOT         ?= /opt/pdk
LAYOUT_KIT       := $(PDK_ROOT)/ihp-sg13g2
LAYOUT_MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

LAYOUT_TOP       ?= $(or $(DESIGN_TOP),ddsfw_top)
LAYOUT_DIR       ?= $(or $(BUILD),build/ddsfw)/layout
LAYOUT_NETLIST   ?= $(or $(SYNTH_NETLIST),build/ddsfw/synth/ddsfw.v)
LAYOUT_SDC       ?= $(or $(SDC_FUNC),constraints/ddsfw_func.sdc)
LAYOUT_KIT_LISTS ?= $(or $(KIT_LISTS_DIR),build/ddsfw/kit)
LAYOUT_THREADS   ?= $(or $(THREADS),8)
OPENROAD         ?= openroad

LAYOUT_TECH_LEF  ?= $(or $(TECH_LEF),$(LAYOUT_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef)
LAYOUT_LEFS      ?= $(or $(CELL_LEF),$(LAYOUT_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef) \
                    $(or $(MACRO_LEFS),$(LAYOUT_MACROS:%=$(LAYOUT_KIT)/libs.ref/sg13g2_sram/lef/%.lef))
LAYOUT_LIBS      ?= $(or $(CELL_LIB_SLOW),$(LAYOUT_KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib) \
                    $(or $(MACRO_LIBS_SLOW),$(LAYOUT_MACROS:%=$(LAYOUT_KIT)/libs.ref/sg13g2_sram/lib/%_slow_1p08V_125C.lib))
LAYOUT_KIT_RC    ?= $(LAYOUT_KIT)/libs.tech/librelane/config.tcl

export LAYOUT_TOP LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_KIT_LISTS LAYOUT_THREADS
export LAYOUT_TECH_LEF LAYOUT_LEFS LAYOUT_LIBS LAYOUT_KIT_RC

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage saves LAYOUT_DIR/STAGE.odb and STAGE.def. Its stamp STAGE.sum
# holds the sha256 of its script, the common scripts, its own inputs and the
# stamp of the stage before it. A stamp is rewritten only when that text
# changes, so make restarts from the first stage whose inputs changed, and a
# new date alone redoes nothing.
LAYOUT_STAGES := floorplan macros pins scan_replace power_grid regions \
                 global_place scan_stitch spares repair detail_place
LAYOUT_COMMON := flow/layout_setup.tcl flow/layout_settings.tcl flow/layer_rc.tcl flow/margins.tcl

floorplan_inputs    := $(LAYOUT_NETLIST) $(LAYOUT_KIT_LISTS)/barred.txt \
                       $(LAYOUT_TECH_LEF) $(LAYOUT_LEFS) $(LAYOUT_LIBS) $(LAYOUT_KIT_RC)
pins_inputs         := flow/pins_release.tcl
global_place_inputs := $(LAYOUT_SDC) $(filter-out $(LAYOUT_SDC),$(wildcard constraints/*.sdc))

.PHONY: FORCE
FORCE:

$(LAYOUT_DIR):
	mkdir -p $@

define layout_stage
$(LAYOUT_DIR)/$(1).sum: FORCE $(if $(2),$(LAYOUT_DIR)/$(2).sum) $($(1)_inputs) | $(LAYOUT_DIR)
	@{ echo "# $$(PNR_VERSION)"; \
	   echo "# threads $(LAYOUT_THREADS)"; \
	   sha256sum $(if $(2),$(LAYOUT_DIR)/$(2).sum) flow/$(1).tcl $(LAYOUT_COMMON) $($(1)_inputs); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sum $(if $(2),| $(LAYOUT_DIR)/$(2).odb)
	@test -n "$$(PNR)" || { echo "layout: PNR is not set, tools/tools.mk defines it"; exit 1; }
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	if $$(PNR) -exit -no_init flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 && \
	   ! grep -Eq '$$(PNR_FAIL)' $(LAYOUT_DIR)/$(1).log; then \
	  seconds=$$$$(( $$$$(date +%s) - start )); \
	  echo "layout: $(1) done in $$$$seconds s"; \
	  echo "$(1) $$$$seconds" >> $(LAYOUT_DIR)/stage_seconds.txt; \
	else \
	  rm -f $$@; \
	  tail -n 40 $(LAYOUT_DIR)/$(1).log; \
	  echo "layout: $(1) failed, see $(LAYOUT_DIR)/$(1).log"; \
	  exit 1; \
	fi
endef

$(eval $(call layout_stage,floorplan,))
$(eval $(call layout_stage,macros,floorplan))
$(eval $(call layout_stage,pins,macros))
$(eval $(call layout_stage,scan_replace,pins))
$(eval $(call layout_stage,power_grid,scan_replace))
$(eval $(call layout_stage,regions,power_grid))
$(eval $(call layout_stage,global_place,regions))
$(eval $(call layout_stage,scan_stitch,global_place))
$(eval $(call layout_stage,spares,scan_stitch))
$(eval $(call layout_stage,repair,spares))
$(eval $(call layout_stage,detail_place,repair))

# ------------------------------------------------------------------------------
# Reports and picture
# ------------------------------------------------------------------------------

$(LAYOUT_DIR)/placed_timing.rpt: $(LAYOUT_DIR)/detail_place.odb flow/report_placed.tcl
	@echo "layout: placed timing report"
	@if $(PNR) -exit -no_init flow/report_placed.tcl > $(LAYOUT_DIR)/report_placed.log 2>&1 && \
	   ! grep -Eq '$(PNR_FAIL)' $(LAYOUT_DIR)/report_placed.log; then \
	  grep -E '^(wns|tns|worst)' $@ || true; \
	else \
	  tail -n 40 $(LAYOUT_DIR)/report_placed.log; exit 1; \
	fi

$(LAYOUT_DIR)/ddsfw_placed.png: $(LAYOUT_DIR)/detail_place.odb flow/layout_image.tcl
	@echo "layout: picture"
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/layout_image.tcl > $(LAYOUT_DIR)/layout_image.log 2>&1 || \
	  { tail -n 20 $(LAYOUT_DIR)/layout_image.log; exit 1; }

# Cell area by unit and region, at global placement and placed
REGION_LEFS := $(filter-out $(LAYOUT_TECH_LEF),$(LAYOUT_LEFS))

$(LAYOUT_DIR)/region_report.txt: $(LAYOUT_DIR)/detail_place.odb flow/region_report.py
	python3 -B flow/region_report.py --def $(LAYOUT_DIR)/global_place.def --lef $(REGION_LEFS) --out $@.global
	python3 -B flow/region_report.py --def $(LAYOUT_DIR)/detail_place.def --lef $(REGION_LEFS) --out $@.placed
	cat $@.global $@.placed > $@
	rm -f $@.global $@.placed

.PHONY: region-report
region-report: $(LAYOUT_DIR)/region_report.txt

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

# $(1) floorplan DEF, $(2) placed DEF, $(3) global placement DEF
define check_floorplan
CHECK_FLOORPLAN_DEF=$(1) CHECK_PLACED_DEF=$(2) CHECK_GLOBAL_DEF=$(or $(3),$(2)) $(PNR) -exit -no_init flow/check_floorplan.tcl
endef

check-floorplan: $(LAYOUT_DIR)/detail_place.odb flow/check_floorplan.tcl
	$(call check_floorplan,$(LAYOUT_DIR)/power_grid.def,$(LAYOUT_DIR)/detail_place.def,$(LAYOUT_DIR)/global_place.def)

# The first bad case has an ingress pin on the north edge and a permit way
# turned to R0 in place of MX, and must fail on those two points. The second
# has a spare flop stitched into chain 0 and a plain flop without the spare
# prefix, and must fail the spare flop item on both. The third is the
# block's own floorplan with a fifth of its cells twice and its global
# placement with every cell above the band moved into it, and must fail the
# level's utilization and band density and nothing else. The fourth is the
# placed layout with the ingress pins moved 300 um north, beside the west
# column's lowest macro, and must fail the pin side item on them.
check-floorplan-bad: tests/cases/floorplan_bad.def tests/cases/spares_bad.def tests/cases/floorplan_level_bad.py \
    $(LAYOUT_DIR)/detail_place.odb flow/check_floorplan.tcl | $(LAYOUT_DIR)
	@if $(call check_floorplan,$<,$<) > $(LAYOUT_DIR)/check_floorplan_bad.log 2>&1; then \
	  cat $(LAYOUT_DIR)/check_floorplan_bad.log; echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	fi
	@grep -E '^FAIL' $(LAYOUT_DIR)/check_floorplan_bad.log
	@grep -q '^FAIL  pin side' $(LAYOUT_DIR)/check_floorplan_bad.log
	@grep -q '^FAIL  macro orientation' $(LAYOUT_DIR)/check_floorplan_bad.log
	@if $(call check_floorplan,tests/cases/spares_bad.def,tests/cases/spares_bad.def) > $(LAYOUT_DIR)/check_spares_bad.log 2>&1; then \
	  cat $(LAYOUT_DIR)/check_spares_bad.log; echo "check-floorplan-bad: the stitched spare passed"; exit 1; \
	fi
	@grep -E '^FAIL  spare' $(LAYOUT_DIR)/check_spares_bad.log
	@grep -q '^FAIL  spare flops .*spare_2_3_flop sits in chain 0' $(LAYOUT_DIR)/check_spares_bad.log
	@grep -q '^FAIL  spare flops .*u_counters.stray_q is a plain flop not named as a spare' $(LAYOUT_DIR)/check_spares_bad.log
	python3 -B tests/cases/floorplan_level_bad.py --floorplan $(LAYOUT_DIR)/power_grid.def \
	  --global-place $(LAYOUT_DIR)/global_place.def \
	  --out-floorplan $(LAYOUT_DIR)/level_bad_floorplan.def --out-global $(LAYOUT_DIR)/level_bad_global.def
	@if $(call check_floorplan,$(LAYOUT_DIR)/level_bad_floorplan.def,$(LAYOUT_DIR)/detail_place.def,$(LAYOUT_DIR)/level_bad_global.def) \
	    > $(LAYOUT_DIR)/check_level_bad.log 2>&1; then \
	  cat $(LAYOUT_DIR)/check_level_bad.log; echo "check-floorplan-bad: the overfull floorplan passed"; exit 1; \
	fi
	@grep -E '^FAIL' $(LAYOUT_DIR)/check_level_bad.log
	@grep -q '^FAIL  utilization ' $(LAYOUT_DIR)/check_level_bad.log
	@grep -q '^FAIL  region density *band ' $(LAYOUT_DIR)/check_level_bad.log
	@grep -qx 'check_floorplan: 2 failed' $(LAYOUT_DIR)/check_level_bad.log
	python3 -B tests/cases/pins_beside_macro.py --def $(LAYOUT_DIR)/detail_place.def --north 300 \
	  --out $(LAYOUT_DIR)/pins_bad_placed.def
	@if $(call check_floorplan,$(LAYOUT_DIR)/power_grid.def,$(LAYOUT_DIR)/pins_bad_placed.def,$(LAYOUT_DIR)/global_place.def) \
	    > $(LAYOUT_DIR)/check_pins_bad.log 2>&1; then \
	  cat $(LAYOUT_DIR)/check_pins_bad.log; echo "check-floorplan-bad: the pins beside a macro passed"; exit 1; \
	fi
	@grep -E '^FAIL' $(LAYOUT_DIR)/check_pins_bad.log
	@grep -q '^FAIL  pin side .*s_axis_ingress_.* beside u_tables' $(LAYOUT_DIR)/check_pins_bad.log
	@echo "check-floorplan-bad: failed as expected"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

layout-floorplan: $(LAYOUT_DIR)/power_grid.odb
layout-global-place: $(LAYOUT_DIR)/scan_stitch.odb
layout: $(LAYOUT_DIR)/detail_place.odb $(LAYOUT_DIR)/placed_timing.rpt $(LAYOUT_DIR)/ddsfw_placed.png $(LAYOUT_DIR)/region_report.txt

layout-clean:
	rm -f $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_DIR)/$(stage).*) $(LAYOUT_DIR)/stage_seconds.txt

.PHONY: layout layout-floorplan layout-global-place layout-clean check-floorplan check-floorplan-bad
