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

# Bound on the spread of the register clock arrivals of clk_core (ns), late,
# at the slow corner, as flow/clock_report.tcl measures them: the tree
# builder's own bound. The clock balance stage aims under it and the
# clock-spread check holds the clock report to it.
CLOCK_SPREAD_LIMIT  := 0.20
# Most that the stage may raise the mean arrival, the insertion delay (ns).
# The port budgets count from the register nearest the mean, so a rise
# costs the input ports setup one for one: on 2.0 a rise of 0.027 ns took
# sign-off's worst setup (tick_1ms) from 0.560 to 0.532 ns.
CLOCK_BALANCE_MEAN_RISE := 0.060

export LAYOUT_LIBS_FAST LAYOUT_RCX_RULES HANDOFF_DIR

FINISH_SCRIPTS := flow/cts.tcl flow/route.tcl flow/clock_balance.tcl flow/finish.tcl flow/eco.tcl flow/extract.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Stamps as in layout.mk: the sha256 of the script, the common scripts, the
# stage's own inputs and the stamp of the stage before it, with the step
# that the script is run for.
cts_inputs   := $(LAYOUT_LIBS_FAST) $(LAYOUT_SDC) constraints/ddsfw_ports.sdc \
                $(wildcard tools/cts_hook.tcl tools/repair_hook.tcl) \
                $(addprefix $(LAYOUT_KIT_LISTS)/,clock_cells.txt hold_cells.txt barred.txt)
grt_inputs   := $(LAYOUT_LIBS_FAST) $(LAYOUT_KIT_LISTS)/hold_cells.txt $(wildcard tools/repair_hook.tcl)
route_inputs := $(LAYOUT_RCX_RULES)
clock_balance_inputs := $(LAYOUT_LIBS_FAST) $(LAYOUT_SDC) $(LAYOUT_SDC_SHIFT) constraints/ddsfw_ports.sdc \
                $(LAYOUT_RCX_RULES) $(LAYOUT_TECH_LEF) $(LAYOUT_LEFS) flow/eco_timing.tcl \
                $(addprefix $(LAYOUT_KIT_LISTS)/,clock_cells.txt barred.txt)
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
# The clock balance round on the routed tree runs openroad for extraction
# and the router for timing in sessions of its own, and stops when the
# spread stays over CLOCK_SPREAD_LIMIT, setup or hold got worse, or the mean
# arrival rose by more than CLOCK_BALANCE_MEAN_RISE
$(eval $(call finish_stage,clock_balance,route,clock_balance,CLOCK_SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT) CLOCK_BALANCE_MEAN_RISE=$(CLOCK_BALANCE_MEAN_RISE) LAYOUT_SDC_SHIFT=$(LAYOUT_SDC_SHIFT) CLOCK_BALANCE_PNR=$(PNR) CLOCK_BALANCE_OPENROAD=$(OPENROAD)))
# A final database made elsewhere, by the ECO, is taken as it is, and what
# follows it is made again by date
ifeq ($(LAYOUT_FINAL_GIVEN),)
$(eval $(call finish_stage,final,clock_balance,finish,FINISH_STEP=fill FINISH_SOURCE=clock_balance))
endif

# ------------------------------------------------------------------------------
# Extraction and final timing
# ------------------------------------------------------------------------------

# Extraction and timing follow sign-off: openroad extracts the final DEF, and
# the router times one corner a session with the parasitics read before the
# constraints. The flow's own timing keeps the kit's cell Liberty.
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
TIMING_MODES     := func shift
TIMING_CORNERS   := slow fast
timing_sdc_func  := $(LAYOUT_SDC)
timing_sdc_shift := $(LAYOUT_SDC_SHIFT)
timing_libs_slow := $(LAYOUT_LIBS)
timing_libs_fast := $(LAYOUT_LIBS_FAST)

# The stamp follows the content of the final DEF, which the fill stage or
# an ECO writes
$(LAYOUT_DIR)/final_spef.sum: FORCE $(LAYOUT_DIR)/final.odb
	@{ echo "# $(OPENROAD_VERSION)"; \
	   sha256sum $(LAYOUT_DIR)/final.def flow/extract.tcl flow/eco_timing.tcl $(LAYOUT_COMMON) \
	     $(LAYOUT_RCX_RULES) $(LAYOUT_TECH_LEF) $(LAYOUT_LEFS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# $(1) script, $(2) settings, $(3) log, $(4) step name, $(5) tool when not the router
define run_pnr
	@start=$$(date +%s); \
	if env $(2) $(or $(5),$(PNR)) -exit -no_init $(1) > $(3) 2>&1 && ! grep -Eq '$(PNR_FAIL)|^Error' $(3); then \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "layout: $(4) done in $$seconds s"; \
	  echo "$(4) $$seconds" >> $(LAYOUT_DIR)/stage_seconds.txt; \
	else \
	  tail -n 40 $(3); echo "layout: $(4) failed, see $(3)"; exit 1; \
	fi
endef

$(LAYOUT_DIR)/final_slow.spef $(LAYOUT_DIR)/final_fast.spef $(LAYOUT_DIR)/final_typ.spef &: $(LAYOUT_DIR)/final_spef.sum
	@echo "layout: extraction"
	$(call run_pnr,flow/extract.tcl,EXTRACT_STEP=spef,$(LAYOUT_DIR)/extract.log,extract,$(OPENROAD) -threads $(LAYOUT_THREADS))

# $(1) mode, $(2) corner
define timing_corner
$(LAYOUT_DIR)/final_timing_$(1)_$(2).sum: $(LAYOUT_DIR)/final_$(2).spef $(timing_sdc_$(1)) constraints/ddsfw_ports.sdc \
    $(timing_libs_$(2)) flow/extract.tcl flow/eco_timing.tcl
	@echo "layout: final timing, $(1) at $(2)"
	$$(call run_pnr,flow/extract.tcl,EXTRACT_STEP=timing TIMING_MODE=$(1) TIMING_CORNER=$(2) LAYOUT_SDC=$(timing_sdc_$(1)),$(LAYOUT_DIR)/final_timing_$(1)_$(2).log,timing_$(1)_$(2))
endef

# The mode's summary joins its corners and counts every violation, which
# layout-eco reads
define timing_mode
$(LAYOUT_DIR)/final_timing_$(1).sum: $(TIMING_CORNERS:%=$(LAYOUT_DIR)/final_timing_$(1)_%.sum)
	@test $$$$(grep -c '^violations [0-9][0-9]*$$$$' $$^ | grep -c ':1$$$$') -eq $(words $(TIMING_CORNERS)) \
	  || { echo "layout: a corner summary of $(1) has no violations line"; exit 1; }
	@{ printf '%-6s %-6s %9s %10s %6s %9s %10s %6s %6s\n' mode corner setup 'setup TNS' fail hold 'hold TNS' fail limits; \
	   awk '/^violations / { total += $$$$2; next } NF { print } END { print "violations " total }' $$^; } > $$@.partial
	@cat $(TIMING_CORNERS:%=$(LAYOUT_DIR)/final_timing_$(1)_%.rpt) > $(LAYOUT_DIR)/final_timing_$(1).rpt
	@mv -f $$@.partial $$@
	@cat $$@
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_corner,$(mode),$(corner)))))
$(foreach mode,$(TIMING_MODES),$(eval $(call timing_mode,$(mode))))

# Routed clock arrivals of the worst register pairs, the spread and the
# insertion delay, at the slow corner in func mode
$(LAYOUT_DIR)/clock_report.rpt: $(LAYOUT_DIR)/final_slow.spef $(LAYOUT_SDC) flow/clock_report.tcl
	@echo "layout: clock report"
	$(call run_pnr,flow/clock_report.tcl,CLOCK_REPORT_DB=$(LAYOUT_DIR)/final.odb CLOCK_REPORT_SPEF=$(LAYOUT_DIR)/final_slow.spef CLOCK_REPORT=$@,$(LAYOUT_DIR)/clock_report.log,clock_report)

# The spread of clk_core in a clock report, $(1), against CLOCK_SPREAD_LIMIT.
# A missing report, or one without the row of clk_core in its table of
# register arrivals, fails as well.
define clock_spread_check
if [ ! -s $(1) ]; then echo "clock-spread: no clock report at $(1)"; exit 1; fi; \
spread=$$(awk '/^Register clock arrivals/ { table = 1; next } \
               table && $$1 == "clk_core" && NF == 6 && $$6 ~ /^[0-9]+[.][0-9]+$$/ { print $$6; exit }' $(1)); \
if [ -z "$$spread" ]; then echo "clock-spread: no spread of clk_core in $(1)"; exit 1; fi; \
if awk -v spread=$$spread -v limit=$(CLOCK_SPREAD_LIMIT) 'BEGIN { exit !(spread > limit) }'; then \
  echo "clock-spread: clk_core spread $$spread ns is over the limit of $(CLOCK_SPREAD_LIMIT) ns in $(1)"; exit 1; \
fi; \
echo "clock-spread: clk_core spread $$spread ns is within the limit of $(CLOCK_SPREAD_LIMIT) ns in $(1)"
endef

# Reads the report as it stands; make layout-final writes it
clock-spread:
	@$(call clock_spread_check,$(LAYOUT_DIR)/clock_report.rpt)

# Three bad cases, each of which must fail with its own message: the clock
# report of release 2.0 (spread 0.361 ns), the same report cut off before
# the row of clk_core, and a report that is not there
CLOCK_SPREAD_BAD     := tests/cases/clock_report_spread_bad.rpt
CLOCK_SPREAD_BAD_DIR := $(LAYOUT_DIR)/clock_spread_bad

clock-spread-bad: $(CLOCK_SPREAD_BAD)
	@mkdir -p $(CLOCK_SPREAD_BAD_DIR)
	@grep -m 1 -B 2 '^clk_core ' $(CLOCK_SPREAD_BAD) | grep -q '^Register clock arrivals' \
	  || { echo "clock-spread-bad: $(CLOCK_SPREAD_BAD) has no row of clk_core under its table"; exit 1; }
	@sed '/^clk_core /,$$d' $(CLOCK_SPREAD_BAD) > $(CLOCK_SPREAD_BAD_DIR)/truncated.rpt
	@rm -f $(CLOCK_SPREAD_BAD_DIR)/missing.rpt
	@for entry in "$(CLOCK_SPREAD_BAD)|clock-spread: clk_core spread 0.361 ns is over the limit of $(CLOCK_SPREAD_LIMIT) ns in $(CLOCK_SPREAD_BAD)" \
	             "$(CLOCK_SPREAD_BAD_DIR)/truncated.rpt|clock-spread: no spread of clk_core in $(CLOCK_SPREAD_BAD_DIR)/truncated.rpt" \
	             "$(CLOCK_SPREAD_BAD_DIR)/missing.rpt|clock-spread: no clock report at $(CLOCK_SPREAD_BAD_DIR)/missing.rpt"; do \
	  report=$${entry%%|*}; expected=$${entry#*|}; \
	  if message=$$( ( $(call clock_spread_check,$$report) ) 2>&1 ); then \
	    echo "$$message"; echo "clock-spread-bad: $$report passed"; exit 1; \
	  fi; \
	  echo "$$message"; \
	  [ "$$message" = "$$expected" ] || { echo "clock-spread-bad: $$report failed without '$$expected'"; exit 1; }; \
	done
	@echo "clock-spread-bad: failed as expected"

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Runs only when the extracted timing of either mode has a violation, and
# again while one remains, up to ECO_ROUNDS rounds. Each round rewrites
# final.*, so extraction, timing, the GDS and the picture follow again
# before the hand-off views are written. A miss after the last round is
# left to sign-off.
ECO_ROUNDS ?= 3

layout-eco: $(LAYOUT_DIR)/final_timing_func.sum $(LAYOUT_DIR)/final_timing_shift.sum
	@round=0; \
	while ! { grep -qx 'violations 0' $(LAYOUT_DIR)/final_timing_func.sum && \
	          grep -qx 'violations 0' $(LAYOUT_DIR)/final_timing_shift.sum; }; do \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then \
	    echo "layout: violations remain after $(ECO_ROUNDS) ECO rounds"; \
	    break; \
	  fi; \
	  round=$$((round + 1)); \
	  echo "layout: eco round $$round"; \
	  $(MAKE) --no-print-directory layout-eco-run; \
	  $(MAKE) --no-print-directory layout-final; \
	done; \
	if [ $$round -eq 0 ]; then echo "layout: no violations, no ECO"; fi

layout-eco-run:
	$(call run_pnr,flow/eco.tcl,ECO_STEP=setup,$(LAYOUT_DIR)/eco_setup.log,eco_setup)
	$(call run_pnr,flow/eco.tcl,ECO_STEP=extract,$(LAYOUT_DIR)/eco_extract.log,eco_extract,$(OPENROAD) -threads $(LAYOUT_THREADS))
	$(call run_pnr,flow/eco.tcl,ECO_STEP=hold,$(LAYOUT_DIR)/eco_hold.log,eco_hold)
	@grep -h '^eco: ' $(LAYOUT_DIR)/eco_setup.log $(LAYOUT_DIR)/eco_hold.log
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

HANDOFF_NAME      := $(HANDOFF_DIR)/$(LAYOUT_TOP)
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := slow typ fast
handoff_sdc_func  := $(LAYOUT_SDC)
handoff_sdc_shift := $(LAYOUT_SDC_SHIFT)
handoff_libs_slow := $(LAYOUT_LIBS)
handoff_libs_typ  := $(LAYOUT_LIBS_TYP)
handoff_libs_fast := $(LAYOUT_LIBS_FAST)

HANDOFF_FILES := $(addprefix $(HANDOFF_NAME),.lef .v .gds) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NAME)_$(mode).sdc) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).spef \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NAME)_$(mode)_$(corner).lib))

$(HANDOFF_DIR):
	mkdir -p $@

$(HANDOFF_NAME).lef $(HANDOFF_NAME).v &: $(LAYOUT_DIR)/final.odb flow/finish.tcl | $(HANDOFF_DIR)
	$(call run_pnr,flow/finish.tcl,FINISH_STEP=views,$(HANDOFF_DIR)/views.log,handoff_views)

# Mode constraints for the timing models, without the input drivers
$(HANDOFF_DIR)/ports_views.sdc: constraints/ddsfw_ports.sdc | $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

# The timing model writer folds the clock latency into the setup arcs of
# ports bounded by set_max_delay -ignore_clock_latency, which leaves them
# easier than the block. Its models are kept in writer/, and the hand-off
# models get those arcs again from the block's own timing.
HANDOFF_WRITER_DIR  := $(HANDOFF_DIR)/writer
HANDOFF_WRITER_NAME := $(HANDOFF_WRITER_DIR)/$(LAYOUT_TOP)

$(HANDOFF_WRITER_DIR):
	mkdir -p $@

# $(1) mode
define handoff_mode
$(HANDOFF_DIR)/$(1)_views.sdc: $(handoff_sdc_$(1)) $(HANDOFF_DIR)/ports_views.sdc
	sed 's|^source constraints/ddsfw_ports.sdc|source $(HANDOFF_DIR)/ports_views.sdc|' $$< > $$@
	grep -q '^source $(HANDOFF_DIR)/ports_views.sdc' $$@

$(HANDOFF_NAME)_$(1).sdc: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final_slow.spef $(handoff_sdc_$(1)) \
    constraints/ddsfw_ports.sdc flow/finish.tcl | $(HANDOFF_DIR)
	$$(call run_pnr,flow/finish.tcl,FINISH_STEP=sdc HANDOFF_MODE=$(1) LAYOUT_SDC=$(handoff_sdc_$(1)),$(HANDOFF_DIR)/sdc_$(1).log,handoff_sdc_$(1))

$(HANDOFF_NAME)_$(1)_%.lib $(HANDOFF_WRITER_NAME)_$(1)_%.lib: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final_%.spef \
    $(HANDOFF_DIR)/$(1)_views.sdc flow/finish.tcl flow/liberty_ports.tcl | $(HANDOFF_WRITER_DIR)
	$$(call run_pnr,flow/finish.tcl,FINISH_STEP=liberty HANDOFF_DIR=$(HANDOFF_WRITER_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* LAYOUT_SDC=$(HANDOFF_DIR)/$(1)_views.sdc HANDOFF_LIBS='$$(handoff_libs_$$*)',$(HANDOFF_DIR)/liberty_$(1)_$$*.log,handoff_liberty_$(1)_$$*)
	$$(call run_pnr,flow/liberty_ports.tcl,HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* LAYOUT_SDC=$(HANDOFF_DIR)/$(1)_views.sdc HANDOFF_LIBS='$$(handoff_libs_$$*)' HANDOFF_WRITTEN=$(HANDOFF_WRITER_NAME)_$(1)_$$*.lib HANDOFF_LIBERTY=$(HANDOFF_NAME)_$(1)_$$*.lib,$(HANDOFF_DIR)/liberty_ports_$(1)_$$*.log,handoff_liberty_ports_$(1)_$$*)
	@grep '^liberty_ports: ' $(HANDOFF_DIR)/liberty_ports_$(1)_$$*.log
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

$(HANDOFF_NAME)_%.spef: $(LAYOUT_DIR)/final_%.spef | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_NAME).gds: $(LAYOUT_DIR)/final.gds | $(HANDOFF_DIR)
	cp $< $@

# Read-back of the views. The arcs of each timing model may differ from the
# block's own timing by HANDOFF_TOLERANCE (ns).
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_TOLERANCE := 0.010

HANDOFF_CHECKS := $(HANDOFF_CHECK_DIR)/gds.tsv \
                  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                    $(HANDOFF_CHECK_DIR)/block_$(mode)_$(corner).tsv $(HANDOFF_CHECK_DIR)/wrapper_$(mode)_$(corner).tsv))

$(HANDOFF_CHECK_DIR):
	mkdir -p $@

# $(1) settings, $(2) result, $(3) log
define handoff_check_run
	@start=$$(date +%s); \
	if env $(1) HANDOFF_CHECK_OUT=$(2) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) PYTHON_EXE=$(PYTHON_EXE) \
	     $(PNR) -exit -no_init flow/handoff_check.tcl > $(3) 2>&1 && ! grep -Eq '$(PNR_FAIL)|^Error' $(3); then \
	  grep -E '^handoff-check' $(3); \
	  echo "handoff-check: $(notdir $(2)) passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E '^(handoff-check|FAIL)' $(3) || tail -n 20 $(3); \
	  echo "handoff-check: $(notdir $(2)) failed, see $(3)"; exit 1; \
	fi
endef

$(HANDOFF_CHECK_DIR)/gds.tsv: $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef flow/handoff_check.tcl | $(HANDOFF_CHECK_DIR)
	$(call handoff_check_run,HANDOFF_CHECK_STEP=gds,$@,$(HANDOFF_CHECK_DIR)/gds.log)

# $(1) mode
define handoff_check_mode
$(HANDOFF_CHECK_DIR)/block_$(1)_%.tsv: $(HANDOFF_NAME).v $(HANDOFF_NAME)_%.spef $(HANDOFF_NAME)_$(1).sdc \
    $(HANDOFF_DIR)/$(1)_views.sdc flow/handoff_check.tcl | $(HANDOFF_CHECK_DIR)
	$$(call handoff_check_run,HANDOFF_CHECK_STEP=block HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* HANDOFF_LIBS='$$(handoff_libs_$$*)',$$@,$(HANDOFF_CHECK_DIR)/block_$(1)_$$*.log)

$(HANDOFF_CHECK_DIR)/wrapper_$(1)_%.tsv: $(HANDOFF_CHECK_DIR)/block_$(1)_%.tsv $(HANDOFF_NAME).lef \
    $(HANDOFF_NAME)_$(1)_%.lib $(HANDOFF_DIR)/$(1)_views.sdc flow/handoff_check.tcl
	$$(call handoff_check_run,HANDOFF_CHECK_STEP=wrapper HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* HANDOFF_LEF=$(HANDOFF_NAME).lef HANDOFF_LIBERTY=$(HANDOFF_NAME)_$(1)_$$*.lib HANDOFF_BLOCK_TIMING=$$<,$$@,$(HANDOFF_CHECK_DIR)/wrapper_$(1)_$$*.log)
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check_mode,$(mode))))

# Three bad cases, each of which must fail on its own faults: the fast
# functional model against the block's slow timing, an abstract without the
# pin scan_out[7], and the writer's own slow functional model, whose setup
# arcs of the three ports bounded without clock latency are easier than the
# block. A case lists its faults separated by commas.
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad

handoff-check-bad: $(HANDOFF_CHECK_DIR)/block_func_slow.tsv $(HANDOFF_NAME).lef $(HANDOFF_NAME)_func_fast.lib \
    $(HANDOFF_NAME)_func_slow.lib $(HANDOFF_WRITER_NAME)_func_slow.lib $(HANDOFF_DIR)/func_views.sdc flow/handoff_check.tcl
	@mkdir -p $(HANDOFF_BAD_DIR)
	@awk '/^  PIN scan_out\[7\]$$/ { skip = 1 } !skip { print } /^  END scan_out\[7\]$$/ { skip = 0 }' \
	  $(HANDOFF_NAME).lef > $(HANDOFF_BAD_DIR)/no_scan_out_7.lef
	@test $$(grep -c '^  PIN ' $(HANDOFF_BAD_DIR)/no_scan_out_7.lef) -eq $$(( $$(grep -c '^  PIN ' $(HANDOFF_NAME).lef) - 1 ))
	@for entry in fast_model:$(HANDOFF_NAME).lef:$(HANDOFF_NAME)_func_fast.lib:'FAIL  arc' \
	             no_scan_out_7:$(HANDOFF_BAD_DIR)/no_scan_out_7.lef:$(HANDOFF_NAME)_func_slow.lib:'FAIL  pin scan_out\[7\]' \
	             writer_model:$(HANDOFF_NAME).lef:$(HANDOFF_WRITER_NAME)_func_slow.lib:'FAIL  arc tick_1ms setup: model [-0-9.]* is easier,FAIL  arc rst_core_n setup: model [-0-9.]* is easier,FAIL  arc rst_pt_n setup: model [-0-9.]* is easier'; do \
	  IFS=: read -r name lef lib faults <<< "$$entry"; \
	  log=$(HANDOFF_BAD_DIR)/$$name.log; \
	  if env HANDOFF_CHECK_STEP=wrapper HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_LEF=$$lef HANDOFF_LIBERTY=$$lib \
	       HANDOFF_BLOCK_TIMING=$< HANDOFF_CHECK_OUT=$(HANDOFF_BAD_DIR)/$$name.tsv HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
	       $(PNR) -exit -no_init flow/handoff_check.tcl > $$log 2>&1; then \
	    echo "handoff-check-bad: $$name passed, see $$log"; exit 1; \
	  fi; \
	  grep -m 5 '^FAIL' $$log; \
	  IFS=, read -ra expected <<< "$$faults"; \
	  for fault in "$${expected[@]}"; do \
	    grep -q "^$$fault" $$log || { echo "handoff-check-bad: $$name failed without '$$fault', see $$log"; exit 1; }; \
	  done; \
	  echo "handoff-check-bad: $$name failed as expected"; \
	done

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

layout-cts:    $(LAYOUT_DIR)/cts.odb
layout-grt:    $(LAYOUT_DIR)/grt.odb
layout-route:  $(LAYOUT_DIR)/route.odb
layout-clock-balance: $(LAYOUT_DIR)/clock_balance.odb
layout-timing: $(LAYOUT_DIR)/final_timing_func.sum $(LAYOUT_DIR)/final_timing_shift.sum
layout-final:  layout-timing $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/ddsfw_routed.png $(LAYOUT_DIR)/clock_report.rpt
handoff:       $(HANDOFF_FILES)
handoff-check: $(HANDOFF_CHECKS)

finish-clean:
	rm -f $(foreach stage,cts grt route clock_balance final,$(LAYOUT_DIR)/$(stage).*) $(LAYOUT_DIR)/final_* \
	      $(LAYOUT_DIR)/clock_balance_* $(LAYOUT_DIR)/ddsfw_routed.png
	rm -rf $(HANDOFF_DIR)

.PHONY: layout-cts layout-grt layout-route layout-clock-balance layout-timing layout-final layout-eco layout-eco-run \
        handoff handoff-check handoff-check-bad finish-clean clock-spread clock-spread-bad

# ------------------------------------------------------------------------------
# Area account
# ------------------------------------------------------------------------------

# Cells of a layout against its synthesized netlist, by kind. AREA_DEF,
# AREA_NETLIST and AREA_OUT take another build, such as a release's.
AREA_DEF     ?= $(LAYOUT_DIR)/final.def
AREA_NETLIST ?= $(or $(SYNTH_NETLIST),$(LAYOUT_NETLIST))
AREA_LEFS    ?= $(or $(strip $(CELL_LEF) $(MACRO_LEFS)),$(LAYOUT_LEFS))
AREA_OUT     ?= $(LAYOUT_DIR)/area_account.txt
AREA_BAD_DIR ?= $(dir $(AREA_OUT))area_account_bad

area-account:
	$(PYTHON_EXE) -B flow/area_account.py --def $(AREA_DEF) --netlist $(AREA_NETLIST) --lef $(AREA_LEFS) --out $(AREA_OUT)

# Three cases, each of which must fail with its own message and write no
# table: a master that no LEF holds, a component line without its dash, and
# a missing netlist
area-account-bad:
	@mkdir -p $(AREA_BAD_DIR)
	@for entry in 'master|tests/cases/area_account_master.def|tests/cases/area_account.v|no LEF size for master sg13g2_xor2_4 (instance _0042_' \
	             'line|tests/cases/area_account_line.def|tests/cases/area_account.v|area_account_line.def:18: line in COMPONENTS not understood' \
	             'netlist|tests/cases/area_account_master.def|tests/cases/area_account_none.v|missing input tests/cases/area_account_none.v'; do \
	  IFS='|' read -r name def netlist message <<< "$$entry"; \
	  log=$(AREA_BAD_DIR)/$$name.log; \
	  table=$(AREA_BAD_DIR)/$$name.txt; \
	  rm -f $$table; \
	  if $(PYTHON_EXE) -B flow/area_account.py --def $$def --netlist $$netlist --lef $(AREA_LEFS) --out $$table > $$log 2>&1; then \
	    echo "area-account-bad: $$name passed, see $$log"; exit 1; \
	  fi; \
	  grep -qF "$$message" $$log || { cat $$log; echo "area-account-bad: $$name failed without '$$message'"; exit 1; }; \
	  test ! -e $$table || { echo "area-account-bad: $$name wrote $$table"; exit 1; }; \
	  echo "area-account-bad: $$name failed as expected: $$(tail -n 1 $$log)"; \
	done

.PHONY: area-account area-account-bad
