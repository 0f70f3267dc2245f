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
# the slow corner. The layout's own slow SPEF stands for the layout without
# fill.
fill_settings = FILL_DIR=$(FILL_DIR) FILL_THREADS=$(FILL_THREADS) FILL_DB=$(FILL_LAYOUT)/final.odb \
  FILL_SDC=$(FILL_SDC) FILL_LIBS='$(FILL_LIBS)'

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
