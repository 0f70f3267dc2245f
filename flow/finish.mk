# ==============================================================================
# finish.mk  Layout stages from clock tree to GDS and hand-off
# ==============================================================================

# Included after flow/layout.mk, whose settings and stamps it extends.

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

LAYOUT_LIBS_FAST    ?= $(or $(CELL_LIB_FAST),$(LAYOUT_KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib) \
                       $(or $(MACRO_LIBS_FAST),$(LAYOUT_MACROS:%=$(LAYOUT_KIT)/libs.ref/sg13g2_sram/lib/%_fast_1p32V_m55C.lib))
LAYOUT_LIBS_TYP     ?= $(or $(CELL_LIB_TYP),$(LAYOUT_KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib) \
                       $(or $(MACRO_LIBS_TYP),$(LAYOUT_MACROS:%=$(LAYOUT_KIT)/libs.ref/sg13g2_sram/lib/%_typ_1p20V_25C.lib))
LAYOUT_RCX_RULES    ?= $(LAYOUT_KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LAYOUT_CELL_GDS     ?= $(LAYOUT_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                       $(LAYOUT_MACROS:%=$(LAYOUT_KIT)/libs.ref/sg13g2_sram/gds/%.gds)
LAYOUT_GDS_TECH     ?= $(LAYOUT_KIT)/libs.tech/klayout/tech/sg13g2.lyt
LAYOUT_GDS_MAP      ?= $(LAYOUT_KIT)/libs.tech/klayout/tech/sg13g2.map
LAYOUT_SDC_SHIFT    ?= $(or $(SDC_SHIFT),constraints/ddsfw_shift.sdc)
HANDOFF_DIR         ?= $(or $(BUILD),build/ddsfw)/handoff
PYTHON_EXE          ?= python3

export LAYOUT_LIBS_FAST LAYOUT_RCX_RULES HANDOFF_DIR

FINISH_SCRIPTS := flow/cts.tcl flow/route.tcl flow/finish.tcl flow/eco.tcl flow/extract.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Stamps as in layout.mk: the sha256 of the script, the common scripts, the
# stage's own inputs and the stamp of the stage before it, with the step
# that the script is run for.
cts_inputs   := $(LAYOUT_LIBS_FAST) $(LAYOUT_SDC) constraints/ddsfw_ports.sdc $(wildcard tools/cts_hook.tcl) \
                $(addprefix $(LAYOUT_KIT_LISTS)/,clock_cells.txt hold_cells.txt barred.txt)
grt_inputs   := $(LAYOUT_LIBS_FAST) $(LAYOUT_KIT_LISTS)/hold_cells.txt
route_inputs := $(LAYOUT_RCX_RULES)
final_inputs :=

# $(1) stage, $(2) stage before, $(3) script, $(4) step settings
define finish_stage
$(LAYOUT_DIR)/$(1).sum: FORCE $(LAYOUT_DIR)/$(2).sum $($(1)_inputs) | $(LAYOUT_DIR)
	@{ echo "# $$(PNR_VERSION)"; \
	   echo "# threads $(LAYOUT_THREADS) $(4)"; \
	   sha256sum $(LAYOUT_DIR)/$(2).sum flow/$(3).tcl $(LAYOUT_COMMON) $($(1)_inputs); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sum | $(LAYOUT_DIR)/$(2).odb
	@test -n "$$(PNR)" || { echo "layout: PNR is not set, tools/tools.mk defines it"; exit 1; }
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	if env $(4) $$(PNR) -exit -no_init flow/$(3).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 && \
	   ! grep -Eq '$$(PNR_FAIL)|^Error' $(LAYOUT_DIR)/$(1).log; then \
	  seconds=$$$$(( $$$$(date +%s) - start )); \
	  echo "layout: $(1) done in $$$$seconds s"; \
	  echo "$(1) $$$$seconds" >> $(LAYOUT_DIR)/stage_seconds.txt; \
	  grep -E '^$(1): ' $(LAYOUT_DIR)/$(1).log || true; \
	else \
	  rm -f $$@; \
	  tail -n 40 $(LAYOUT_DIR)/$(1).log; \
	  echo "layout: $(1) failed, see $(LAYOUT_DIR)/$(1).log"; \
	  exit 1; \
	fi
endef

$(eval $(call finish_stage,cts,detail_place,cts,))
$(eval $(call finish_stage,grt,cts,route,ROUTE_STEP=global))
$(eval $(call finish_stage,route,grt,route,ROUTE_STEP=detailed))
$(eval $(call finish_stage,final,route,finish,FINISH_STEP=fill))

# ------------------------------------------------------------------------------
# Extraction and final timing
# ------------------------------------------------------------------------------

# The stamp follows the content of the final DEF, which the fill stage or
# an ECO writes
$(LAYOUT_DIR)/final_spef.sum: FORCE $(LAYOUT_DIR)/final.odb
	@{ echo "# $(PNR_VERSION)"; \
	   sha256sum $(LAYOUT_DIR)/final.def flow/extract.tcl $(LAYOUT_COMMON) $(LAYOUT_RCX_RULES) $(LAYOUT_KIT_RC); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

define run_pnr
	@start=$$(date +%s); \
	if env $(2) $(PNR) -exit -no_init $(1) > $(3) 2>&1 && ! grep -Eq '$(PNR_FAIL)|^Error' $(3); then \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "layout: $(4) done in $$seconds s"; \
	  echo "$(4) $$seconds" >> $(LAYOUT_DIR)/stage_seconds.txt; \
	else \
	  tail -n 40 $(3); echo "layout: $(4) failed, see $(3)"; exit 1; \
	fi
endef

$(LAYOUT_DIR)/final_slow.spef $(LAYOUT_DIR)/final_fast.spef $(LAYOUT_DIR)/final_typ.spef &: $(LAYOUT_DIR)/final_spef.sum
	@echo "layout: extraction"
	$(call run_pnr,flow/extract.tcl,EXTRACT_STEP=spef,$(LAYOUT_DIR)/extract.log,extract)

$(LAYOUT_DIR)/final_timing_func.sum: $(LAYOUT_DIR)/final_slow.spef $(LAYOUT_SDC) constraints/ddsfw_ports.sdc flow/extract.tcl
	@echo "layout: final timing, func"
	$(call run_pnr,flow/extract.tcl,EXTRACT_STEP=timing TIMING_MODE=func LAYOUT_SDC=$(LAYOUT_SDC),$(LAYOUT_DIR)/final_timing_func.log,timing_func)
	@cat $@

$(LAYOUT_DIR)/final_timing_shift.sum: $(LAYOUT_DIR)/final_slow.spef $(LAYOUT_SDC_SHIFT) constraints/ddsfw_ports.sdc flow/extract.tcl
	@echo "layout: final timing, shift"
	$(call run_pnr,flow/extract.tcl,EXTRACT_STEP=timing TIMING_MODE=shift LAYOUT_SDC=$(LAYOUT_SDC_SHIFT),$(LAYOUT_DIR)/final_timing_shift.log,timing_shift)
	@cat $@

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Runs only when the extracted timing of either mode has a violation. It
# rewrites final.*, so extraction and timing follow again.
layout-eco: $(LAYOUT_DIR)/final_timing_func.sum $(LAYOUT_DIR)/final_timing_shift.sum
	@if grep -qx 'violations 0' $(LAYOUT_DIR)/final_timing_func.sum && \
	    grep -qx 'violations 0' $(LAYOUT_DIR)/final_timing_shift.sum; then \
	  echo "layout: no violations, no ECO"; \
	else \
	  echo "layout: eco"; \
	  $(MAKE) --no-print-directory layout-eco-run; \
	  $(MAKE) --no-print-directory layout-timing; \
	fi

layout-eco-run:
	$(call run_pnr,flow/eco.tcl,,$(LAYOUT_DIR)/eco.log,eco)
	$(call run_pnr,flow/finish.tcl,FINISH_STEP=vias,$(LAYOUT_DIR)/eco_vias.log,eco_vias)

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds_merge.py $(LAYOUT_CELL_GDS)
	@echo "layout: GDS"
	@$(PYTHON_EXE) flow/gds_merge.py --def $(LAYOUT_DIR)/final.def --top $(LAYOUT_TOP) \
	  --tech $(LAYOUT_GDS_TECH) --map $(LAYOUT_GDS_MAP) --lef $(LAYOUT_TECH_LEF) $(LAYOUT_LEFS) \
	  --gds $(LAYOUT_CELL_GDS) --out $@ > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/gds.log; echo "layout: GDS failed"; exit 1; }
	@tail -n 1 $(LAYOUT_DIR)/gds.log

$(LAYOUT_DIR)/ddsfw_routed.png: $(LAYOUT_DIR)/final.odb flow/layout_image.tcl
	@echo "layout: routed picture"
	@QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_DEF=$(LAYOUT_DIR)/final.def LAYOUT_IMAGE=$@ \
	  $(OPENROAD) -exit -no_init flow/layout_image.tcl > $(LAYOUT_DIR)/routed_image.log 2>&1 || \
	  { tail -n 20 $(LAYOUT_DIR)/routed_image.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_CORNERS := slow typ fast
handoff_libs_slow := $(LAYOUT_LIBS)
handoff_libs_typ  := $(LAYOUT_LIBS_TYP)
handoff_libs_fast := $(LAYOUT_LIBS_FAST)

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(LAYOUT_TOP),.lef .v .sdc .gds) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LAYOUT_TOP)_$(corner).lib \
                                                      $(HANDOFF_DIR)/$(LAYOUT_TOP)_$(corner).spef)

$(HANDOFF_DIR):
	mkdir -p $@

$(HANDOFF_DIR)/$(LAYOUT_TOP).lef $(HANDOFF_DIR)/$(LAYOUT_TOP).v $(HANDOFF_DIR)/$(LAYOUT_TOP).sdc &: \
    $(LAYOUT_DIR)/final.odb flow/finish.tcl | $(HANDOFF_DIR)
	$(call run_pnr,flow/finish.tcl,FINISH_STEP=views,$(HANDOFF_DIR)/views.log,handoff_views)

# The timing models are written from a copy of the functional constraints
# without the input drivers
$(HANDOFF_DIR)/ports_views.sdc: constraints/ddsfw_ports.sdc | $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/func_views.sdc: $(LAYOUT_SDC) $(HANDOFF_DIR)/ports_views.sdc
	sed 's|^source constraints/ddsfw_ports.sdc|source $(HANDOFF_DIR)/ports_views.sdc|' $< > $@
	grep -q '^source $(HANDOFF_DIR)/ports_views.sdc' $@

$(HANDOFF_DIR)/$(LAYOUT_TOP)_%.lib: $(LAYOUT_DIR)/final_%.spef $(HANDOFF_DIR)/func_views.sdc flow/finish.tcl
	$(call run_pnr,flow/finish.tcl,FINISH_STEP=liberty HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/func_views.sdc HANDOFF_LIBS='$(handoff_libs_$*)',$(HANDOFF_DIR)/liberty_$*.log,handoff_liberty_$*)

$(HANDOFF_DIR)/$(LAYOUT_TOP)_%.spef: $(LAYOUT_DIR)/final_%.spef | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(LAYOUT_TOP).gds: $(LAYOUT_DIR)/final.gds | $(HANDOFF_DIR)
	cp $< $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

layout-cts:    $(LAYOUT_DIR)/cts.odb
layout-grt:    $(LAYOUT_DIR)/grt.odb
layout-route:  $(LAYOUT_DIR)/route.odb
layout-timing: $(LAYOUT_DIR)/final_timing_func.sum $(LAYOUT_DIR)/final_timing_shift.sum
layout-final:  layout-timing $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/ddsfw_routed.png
handoff:       $(HANDOFF_FILES)

finish-clean:
	rm -f $(foreach stage,cts grt route final,$(LAYOUT_DIR)/$(stage).*) $(LAYOUT_DIR)/final_* \
	      $(LAYOUT_DIR)/ddsfw_routed.png
	rm -rf $(HANDOFF_DIR)

.PHONY: layout-cts layout-grt layout-route layout-timing layout-final layout-eco layout-eco-run \
        handoff finish-clean
