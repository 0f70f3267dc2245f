# ==============================================================================
# fill.mk  Metal density and the timing cost of metal fill
# ==============================================================================

# Included after flow/timing.mk, whose sign-off Liberty the estimate reads.
# The layout's files are checked in the recipes rather than made, so that a
# release folder is measured as it stands and never rebuilt.

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

FILL_LAYOUT  ?= $(LAYOUT_DIR)
FILL_DIR     ?= $(BUILD)/fill_estimate
FILL_RULES   ?= $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
FILL_SDC     ?= $(LAYOUT_SDC)
FILL_LIBS    ?= $(SIGNOFF_LIBS_SLOW)
FILL_THREADS ?= 4
FILL_CORNER  ?= slow
FILL_CHECK   ?= setup
FILL_BAD_DIR := $(FILL_DIR)/bad

.PHONY: metal-density metal-density-bad fill-estimate fill-estimate-bad

# ------------------------------------------------------------------------------
# Metal density
# ------------------------------------------------------------------------------

# Density of Metal1 to TopMetal2 over the die and in the kit's 800 um
# windows, against the kit's density rules
metal-density:
	@test -s $(FILL_LAYOUT)/final.gds || { echo "metal-density: $(FILL_LAYOUT)/final.gds is missing"; exit 1; }
	@mkdir -p $(FILL_DIR)
	DENSITY_THREADS=$(FILL_THREADS) $(PYTHON_EXE) flow/metal_density.py $(FILL_LAYOUT)/final.gds \
	  --top $(LAYOUT_TOP) --out $(FILL_DIR)/density.txt

# The kit's inverter holds Metal1 and no Metal2, and must fail
metal-density-bad:
	@mkdir -p $(FILL_BAD_DIR)
	@if $(PYTHON_EXE) flow/metal_density.py $(LAYOUT_KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	     --top sg13g2_inv_1 > $(FILL_BAD_DIR)/density.log 2>&1; then \
	  cat $(FILL_BAD_DIR)/density.log; echo "metal-density-bad: the cell without Metal2 passed"; exit 1; \
	fi
	@cat $(FILL_BAD_DIR)/density.log
	@grep -q '^metal-density: .* has no Metal2 shapes' $(FILL_BAD_DIR)/density.log
	@echo "metal-density-bad: failed as expected"

# ------------------------------------------------------------------------------
# Timing with fill
# ------------------------------------------------------------------------------

# The final DEF is filled by the platform's rules in openroad and extracted
# as the flow extracts, and both layouts are timed with sign-off's set-up at
# the slow corner. The layout's own SPEF of the corner stands for the layout
# without fill.
fill_settings = FILL_DIR=$(FILL_DIR) FILL_THREADS=$(FILL_THREADS) FILL_DB=$(FILL_LAYOUT)/final.odb \
  FILL_SDC=$(FILL_SDC) FILL_LIBS='$(FILL_LIBS)' FILL_CHECK=$(FILL_CHECK)

# $(1) settings, $(2) step name, $(3) command
define fill_run
	@start=$$(date +%s); \
	if env $(fill_settings) $(1) $(3) flow/fill_estimate.tcl > $(FILL_DIR)/$(2).log 2>&1 && \
	   ! grep -Eq '$(PNR_FAIL)|^Error' $(FILL_DIR)/$(2).log; then \
	  grep '^fill-estimate: ' $(FILL_DIR)/$(2).log || true; \
	  echo "fill-estimate: $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(FILL_DIR)/$(2).log; echo "fill-estimate: $(2) failed, see $(FILL_DIR)/$(2).log"; exit 1; \
	fi
endef

fill-estimate:
	@for file in final.def final.odb final_slow.spef; do \
	  test -s $(FILL_LAYOUT)/$$file || { echo "fill-estimate: $(FILL_LAYOUT)/$$file is missing"; exit 1; }; \
	done
	@mkdir -p $(FILL_DIR)
	$(call fill_run,FILL_STEP=fill FILL_DEF=$(FILL_LAYOUT)/final.def FILL_RULES=$(FILL_RULES),fill,$(OPENROAD) -threads $(FILL_THREADS) -exit -no_init)
	$(call fill_run,FILL_STEP=extract,extract,$(OPENROAD) -threads $(FILL_THREADS) -exit -no_init)
	$(call fill_run,FILL_STEP=timing FILL_SPEF=$(FILL_LAYOUT)/final_slow.spef FILL_TABLE=$(FILL_DIR)/no_fill.tsv,timing_no_fill,$(PNR) -exit -no_init)
	$(call fill_run,FILL_STEP=timing FILL_SPEF=$(FILL_DIR)/filled_slow.spef FILL_TABLE=$(FILL_DIR)/fill.tsv FILL_REFERENCE=$(FILL_DIR)/no_fill.tsv,timing_fill,$(PNR) -exit -no_init)
	$(call fill_run,FILL_STEP=compare FILL_BASE_TABLE=$(FILL_DIR)/no_fill.tsv FILL_FILLED_TABLE=$(FILL_DIR)/fill.tsv,compare,tclsh)

# Timing on a SPEF that does not exist must fail
fill-estimate-bad:
	@mkdir -p $(FILL_BAD_DIR)
	@if env $(fill_settings) FILL_DIR=$(FILL_BAD_DIR) FILL_STEP=timing FILL_SPEF=$(FILL_BAD_DIR)/missing_slow.spef \
	     FILL_TABLE=$(FILL_BAD_DIR)/missing.tsv $(PNR) -exit -no_init flow/fill_estimate.tcl > $(FILL_BAD_DIR)/timing.log 2>&1; then \
	  tail -n 20 $(FILL_BAD_DIR)/timing.log; echo "fill-estimate-bad: timing without a SPEF passed"; exit 1; \
	fi
	@grep '^fill-estimate: ' $(FILL_BAD_DIR)/timing.log
	@grep -q '^fill-estimate: timing: .*missing_slow.spef is missing' $(FILL_BAD_DIR)/timing.log
	@echo "fill-estimate-bad: failed as expected"

# ------------------------------------------------------------------------------
# Metal fill of the block
# ------------------------------------------------------------------------------

# A fill of Metal2 to Metal5 by the rules of flow/fill_metal.json, made on a
# copy of the final layout in a folder of its own, so that the signed-off
# database, DEF and GDS stay as they are. It shows that the block can be
# filled to the kit's window minimum, and its copy is timed with the fill as
# grounded metal. The DEF's vias are written as shapes again afterwards, as
# the finish stage leaves them. The GDS merge stops at the cell that the DEF
# reader makes for the fill, so the DEF is streamed without its FILLS
# section and the fill is added to the GDS afterwards, in a cell of its own.
METAL_FILL_SOURCE      ?= $(LAYOUT_DIR)
METAL_FILL_LAYOUT      ?= $(BUILD)/metal_fill
METAL_FILL_RULES       ?= flow/fill_metal.json
METAL_FILL_CLOCK_SPACE ?= 1.0
METAL_FILL_PIN_SPACE   ?= 1.0
METAL_FILL_EDGE_SPACE  ?= 1.0

metal_fill_settings = LAYOUT_DIR=$(METAL_FILL_LAYOUT) FILL_METAL_RULES=$(METAL_FILL_RULES) \
  FILL_METAL_CLOCK_SPACE=$(METAL_FILL_CLOCK_SPACE) FILL_METAL_PIN_SPACE=$(METAL_FILL_PIN_SPACE) \
  FILL_METAL_EDGE_SPACE=$(METAL_FILL_EDGE_SPACE)

.PHONY: metal-fill-rules metal-fill density-windows density-windows-bad

metal-fill-rules:
	$(PYTHON_EXE) flow/fill_rules.py --out $(METAL_FILL_RULES)

# $(1) script, $(2) settings, $(3) log name
define metal_fill_run
	@start=$$(date +%s); \
	if env $(metal_fill_settings) $(2) $(PNR) -exit -no_init $(1) > $(METAL_FILL_LAYOUT)/$(3).log 2>&1 && \
	   ! grep -Eq '$(PNR_FAIL)|^Error' $(METAL_FILL_LAYOUT)/$(3).log; then \
	  grep '^fill-metal: ' $(METAL_FILL_LAYOUT)/$(3).log || true; \
	  echo "metal-fill: $(3) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(METAL_FILL_LAYOUT)/$(3).log; echo "metal-fill: $(3) failed, see $(METAL_FILL_LAYOUT)/$(3).log"; exit 1; \
	fi
endef

metal-fill:
	@for file in final.odb final.def; do \
	  test -s $(METAL_FILL_SOURCE)/$$file || { echo "metal-fill: $(METAL_FILL_SOURCE)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(METAL_FILL_LAYOUT)
	mkdir -p $(METAL_FILL_LAYOUT)
	cp $(METAL_FILL_SOURCE)/final.odb $(METAL_FILL_SOURCE)/final.def $(METAL_FILL_LAYOUT)/
	@test -s $(METAL_FILL_RULES) || { echo "metal-fill: $(METAL_FILL_RULES) is missing, make metal-fill-rules"; exit 1; }
	$(call metal_fill_run,flow/fill_metal.tcl,,metal_fill)
	$(call metal_fill_run,flow/finish.tcl,FINISH_STEP=vias,metal_fill_vias)
	@sed '/^FILLS /,/^END FILLS/d' $(METAL_FILL_LAYOUT)/final.def > $(METAL_FILL_LAYOUT)/metal_fill_base.def
	@$(PYTHON_EXE) flow/gds_merge.py --def $(METAL_FILL_LAYOUT)/metal_fill_base.def --top $(LAYOUT_TOP) \
	  --tech $(LAYOUT_GDS_TECH) --map $(LAYOUT_GDS_MAP) --lef $(LAYOUT_TECH_LEF) $(LAYOUT_LEFS) \
	  --gds $(LAYOUT_CELL_GDS) --out $(METAL_FILL_LAYOUT)/metal_fill_base.gds > $(METAL_FILL_LAYOUT)/metal_fill_gds.log 2>&1 \
	  && $(PYTHON_EXE) flow/fill_gds.py --gds $(METAL_FILL_LAYOUT)/metal_fill_base.gds --def $(METAL_FILL_LAYOUT)/final.def \
	  --top $(LAYOUT_TOP) --map $(LAYOUT_GDS_MAP) --out $(METAL_FILL_LAYOUT)/final.gds >> $(METAL_FILL_LAYOUT)/metal_fill_gds.log 2>&1 \
	  || { tail -n 20 $(METAL_FILL_LAYOUT)/metal_fill_gds.log; echo "metal-fill: GDS failed"; exit 1; }
	@rm -f $(METAL_FILL_LAYOUT)/metal_fill_base.def $(METAL_FILL_LAYOUT)/metal_fill_base.gds
	@tail -n 1 $(METAL_FILL_LAYOUT)/metal_fill_gds.log

# The filled copy timed as fill-estimate times, with its fill as grounded
# metal, in both modes at the slow and fast corners, setup and hold, on
# sign-off's cell Liberty and on the kit's, against the layout without fill.
# Each comparison has a folder of its own. A row of fill_timing.txt gives
# the worst slack without and with fill and its change, then the largest and
# the mean change over the 200 worst endpoints, and how many of them lost or
# gained more than 1 ps.
METAL_FILL_TIMING      := $(METAL_FILL_LAYOUT)/timing
fill_sdc_func          := $(LAYOUT_SDC)
fill_sdc_shift         := $(LAYOUT_SDC_SHIFT)
fill_libs_signoff_slow := $(SIGNOFF_LIBS_SLOW)
fill_libs_signoff_fast := $(SIGNOFF_LIBS_FAST)
fill_libs_kit_slow     := $(LAYOUT_LIBS)
fill_libs_kit_fast     := $(LAYOUT_LIBS_FAST)

# $(1) Liberty, $(2) mode, $(3) corner, $(4) check
define fill_timing_case
	@$(MAKE) --no-print-directory fill-estimate-timing FILL_DIR=$(METAL_FILL_TIMING)/$(1)_$(2)_$(3)_$(4) \
	  FILL_LIBS='$(fill_libs_$(1)_$(3))' FILL_SDC=$(fill_sdc_$(2)) FILL_CORNER=$(3) FILL_CHECK=$(4) \
	  FILL_FILLED_SPEF=$(METAL_FILL_TIMING)/filled_$(3).spef
	@printf '%-8s %-6s %-6s %-6s %s\n' $(1) $(2) $(3) $(4) "$$(cat $(METAL_FILL_TIMING)/$(1)_$(2)_$(3)_$(4)/fill_estimate.row)" \
	  >> $(METAL_FILL_TIMING)/fill_timing.txt

endef

metal-fill-timing: FILL_DIR := $(METAL_FILL_TIMING)
metal-fill-timing:
	@test -s $(METAL_FILL_LAYOUT)/final_fill_wires.def || { echo "metal-fill-timing: run make metal-fill first"; exit 1; }
	@for corner in slow fast; do \
	  test -s $(FILL_LAYOUT)/final_$$corner.spef || { echo "metal-fill-timing: $(FILL_LAYOUT)/final_$$corner.spef is missing"; exit 1; }; \
	done
	rm -rf $(METAL_FILL_TIMING)
	mkdir -p $(METAL_FILL_TIMING)
	cp $(METAL_FILL_LAYOUT)/final_fill_wires.def $(METAL_FILL_TIMING)/filled.def
	$(call fill_run,FILL_STEP=extract FILL_CORNERS='slow fast',extract,$(OPENROAD) -threads $(FILL_THREADS) -exit -no_init)
	@printf '%-8s %-6s %-6s %-6s %9s %9s %8s %8s %8s %6s %6s\n' liberty mode corner check 'no fill' fill \
	  change largest mean lost gained > $(METAL_FILL_TIMING)/fill_timing.txt
	@printf '%-8s %-6s %-6s %-6s %9s %9s %8s %8s %8s %6s %6s\n' '' '' '' '' ns ns ps ps ps '' '' \
	  >> $(METAL_FILL_TIMING)/fill_timing.txt
	$(foreach liberty,signoff kit,$(foreach mode,func shift,$(foreach corner,slow fast,$(foreach check,setup hold,\
	  $(call fill_timing_case,$(liberty),$(mode),$(corner),$(check))))))
	@cat $(METAL_FILL_TIMING)/fill_timing.txt

# Timing with and without fill of a filled SPEF made already, and their
# comparison, in FILL_DIR
FILL_FILLED_SPEF ?= $(FILL_DIR)/filled_$(FILL_CORNER).spef

fill-estimate-timing:
	@mkdir -p $(FILL_DIR)
	$(call fill_run,FILL_STEP=timing FILL_SPEF=$(FILL_LAYOUT)/final_$(FILL_CORNER).spef FILL_TABLE=$(FILL_DIR)/no_fill.tsv,timing_no_fill,$(PNR) -exit -no_init)
	$(call fill_run,FILL_STEP=timing FILL_SPEF=$(FILL_FILLED_SPEF) FILL_TABLE=$(FILL_DIR)/fill.tsv FILL_REFERENCE=$(FILL_DIR)/no_fill.tsv,timing_fill,$(PNR) -exit -no_init)
	$(call fill_run,FILL_STEP=compare FILL_BASE_TABLE=$(FILL_DIR)/no_fill.tsv FILL_FILLED_TABLE=$(FILL_DIR)/fill.tsv,compare,tclsh)

# The filled copy's windows
metal-fill-windows:
	$(MAKE) --no-print-directory density-windows DENSITY_GDS=$(METAL_FILL_LAYOUT)/final.gds DENSITY_DIR=$(METAL_FILL_LAYOUT)

.PHONY: metal-fill-timing fill-estimate-timing metal-fill-windows

# ------------------------------------------------------------------------------
# Kit DRC of the filled copy
# ------------------------------------------------------------------------------

# Sign-off's DRC with the kit's density rules, on a copy of the level's
# configuration whose GDS and DEF are the filled copy's. The extra rules stay
# out as in the whole run. The fill is in the GDS and the DEF alike, so
# sign-off holds one to the other as it does the unfilled layout. The deck's
# global minimum densities are judged here over the block alone, where the
# chip judges them over the die, so they can fail while every window passes.
METAL_FILL_DRC_CONFIG := $(METAL_FILL_LAYOUT)/$(notdir $(SIGNOFF_CONFIG))

.PHONY: fill-drc

fill-drc:
	@for file in final.gds final.def; do \
	  test -s $(METAL_FILL_LAYOUT)/$$file || { echo "fill-drc: $(METAL_FILL_LAYOUT)/$$file is missing, run make metal-fill"; exit 1; }; \
	done
	sed -e 's|^def   = ".*"$$|def   = "$(METAL_FILL_LAYOUT)/final.def"|' \
	    -e 's|^gds   = ".*"$$|gds   = "$(METAL_FILL_LAYOUT)/final.gds"|' \
	    -e 's|^extra_rules = .*$$|density = true\nextra_rules = false|' $(SIGNOFF_CONFIG) > $(METAL_FILL_DRC_CONFIG)
	grep -qx 'def   = "$(METAL_FILL_LAYOUT)/final.def"' $(METAL_FILL_DRC_CONFIG)
	grep -qx 'gds   = "$(METAL_FILL_LAYOUT)/final.gds"' $(METAL_FILL_DRC_CONFIG)
	grep -qx 'density = true' $(METAL_FILL_DRC_CONFIG)
	grep -qx 'extra_rules = false' $(METAL_FILL_DRC_CONFIG)
	$(SIGNOFF) run $(METAL_FILL_DRC_CONFIG) $(SIGNOFF_ROOT) -j $(FILL_THREADS) --only drc --out $(CI_DIR)/fill_drc

# ------------------------------------------------------------------------------
# Window densities
# ------------------------------------------------------------------------------

# Every window of the kit's window rule on Metal1 to Metal5, as the kit's
# density deck places them, against the rule's limits. Fails on any window
# outside them.
DENSITY_GDS        ?= $(FILL_LAYOUT)/final.gds
DENSITY_DIR        ?= $(FILL_DIR)
DENSITY_BAD_DIR    := $(DENSITY_DIR)/density_bad
DENSITY_SHORT_CASE := tests/cases/density_short.def

density-windows:
	@test -s $(DENSITY_GDS) || { echo "density-windows: $(DENSITY_GDS) is missing"; exit 1; }
	@mkdir -p $(DENSITY_DIR)
	$(PYTHON_EXE) -B flow/density_windows.py $(DENSITY_GDS) --top $(LAYOUT_TOP) --threads $(FILL_THREADS) \
	  --out $(DENSITY_DIR)/density_windows.txt

# The case holds Metal3 only west of x = 900 um on the compact outline, so
# the six windows at x = 800 and 1155 um must fail, and those alone
density-windows-bad: $(DENSITY_SHORT_CASE)
	@mkdir -p $(DENSITY_BAD_DIR)
	@$(PYTHON_EXE) flow/gds_merge.py --def $< --top $(LAYOUT_TOP) --tech $(LAYOUT_GDS_TECH) --map $(LAYOUT_GDS_MAP) \
	  --lef $(LAYOUT_TECH_LEF) --gds $(firstword $(LAYOUT_CELL_GDS)) --out $(DENSITY_BAD_DIR)/density_short.gds \
	  > $(DENSITY_BAD_DIR)/gds.log 2>&1 || { cat $(DENSITY_BAD_DIR)/gds.log; echo "density-windows-bad: no GDS of $<"; exit 1; }
	@if $(PYTHON_EXE) -B flow/density_windows.py $(DENSITY_BAD_DIR)/density_short.gds --top $(LAYOUT_TOP) \
	     > $(DENSITY_BAD_DIR)/density.log 2>&1; then \
	  cat $(DENSITY_BAD_DIR)/density.log; echo "density-windows-bad: the short windows passed"; exit 1; \
	fi
	@cat $(DENSITY_BAD_DIR)/density.log
	@test $$(grep -c '^density-windows: short Metal3 window at ' $(DENSITY_BAD_DIR)/density.log) -eq 6
	@test $$(grep -c '^density-windows: \(short\|over\) ' $(DENSITY_BAD_DIR)/density.log) -eq 6
	@grep -q '^density-windows: short Metal3 window at 1155.00, 704.00 um, 0.00% against 25%' $(DENSITY_BAD_DIR)/density.log
	@grep -q '^density-windows: 6 of 60 windows outside the limits' $(DENSITY_BAD_DIR)/density.log
	@echo "density-windows-bad: failed as expected"
