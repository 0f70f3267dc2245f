# ==============================================================================
# power.mk  Power map and power of other bench runs
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# A whole sign-off run and the final netlist of the layout that it judged.
# The defaults are those of the root's level, and power-map-3.0 passes those
# of release 3.0 in its worktree.
POWER_SIGNOFF   ?= $(CI_DIR)/full
POWER_NETLIST   ?= $(LAYOUT_DIR)/final.v
POWER_INSTANCES ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_REPORT    ?= $(POWER_SIGNOFF)/report.json
POWER_ACTIVITY  ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_DB        ?= $(POWER_SIGNOFF)/layout/final.odb
POWER_SPEF      ?= $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_PORTS     ?= $(POWER_SIGNOFF)/power/ports.sdc
POWER_CLOCKS    ?= clk_core clk_pt

# Sign-off's power step reads the flow platform's copy of the typical cell
# Liberty, not the kit's, and its own copies of the macro Liberty. The map
# reads the same, so that its workload run repeats sign-off's table.
FLOW_HOME        ?= /opt/orfs/flow
POWER_CELL_LIB   ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_MACRO_LIBS ?= $(sort $(wildcard $(POWER_SIGNOFF)/power/macro*.lib))

POWER_MAP_DIR ?= $(BUILD)/power_map
POWER_THREADS ?= 4
OPENROAD      ?= openroad
SIGNOFF       ?= signoff

.PHONY: power-map power-map-bad power-runs power-map-3.0 power-runs-3.0

# ------------------------------------------------------------------------------
# Power map
# ------------------------------------------------------------------------------

# The clock network is traced in the netlist, the timer prices every
# instance three times (workload, clock pins alone, everything else), and
# the tables split sign-off's instance power by unit, kind, clock gate and
# register bank.
power_map_design = --netlist $(POWER_NETLIST) --liberty $(POWER_CELL_LIB) \
  --macro-liberty $(POWER_MACRO_LIBS) --clocks $(POWER_CLOCKS)

power_map_settings = POWER_MAP_LIBS='$(POWER_CELL_LIB) $(POWER_MACRO_LIBS)' POWER_MAP_DB=$(POWER_DB) \
  POWER_MAP_SPEF=$(POWER_SPEF) POWER_MAP_PORTS=$(POWER_PORTS) POWER_MAP_ACTIVITY=$(POWER_ACTIVITY) \
  POWER_MAP_CLOCK_PINS=$(POWER_MAP_DIR)/clock_pins.txt POWER_MAP_TABLE=$(POWER_MAP_DIR)/runs.tsv

power-map:
	@for file in $(POWER_NETLIST) $(POWER_INSTANCES) $(POWER_REPORT) $(POWER_ACTIVITY) $(POWER_DB) \
	             $(POWER_SPEF) $(POWER_PORTS) $(POWER_CELL_LIB); do \
	  test -s $$file || { echo "power-map: $$file is missing"; exit 1; }; \
	done
	@test -n "$(POWER_MACRO_LIBS)" || { echo "power-map: no macro Liberty in $(POWER_SIGNOFF)/power"; exit 1; }
	@mkdir -p $(POWER_MAP_DIR)
	python3 -B flow/power_map.py clock-pins $(power_map_design) --out $(POWER_MAP_DIR)/clock_pins.txt
	@start=$$(date +%s); \
	if env $(power_map_settings) $(OPENROAD) -threads $(POWER_THREADS) -exit -no_init flow/power_map.tcl \
	     > $(POWER_MAP_DIR)/runs.log 2>&1 && ! grep -Eq '^\[ERROR|^Error' $(POWER_MAP_DIR)/runs.log; then \
	  grep '^power-map: ' $(POWER_MAP_DIR)/runs.log; \
	  echo "power-map: power runs done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(POWER_MAP_DIR)/runs.log; echo "power-map: power runs failed, see $(POWER_MAP_DIR)/runs.log"; exit 1; \
	fi
	python3 -B flow/power_map.py tables $(power_map_design) --instances $(POWER_INSTANCES) \
	  --report $(POWER_REPORT) --activity $(POWER_ACTIVITY) --runs $(POWER_MAP_DIR)/runs.tsv --out $(POWER_MAP_DIR)

# A small design whose tables are made by hand, first as it is and then with
# one input at a time replaced by a faulty copy. Each fault must stop the
# map with its own message and leave no table. faults.txt names the copies.
POWER_CASE    := tests/cases/power_map
POWER_BAD_DIR  = $(POWER_MAP_DIR)/bad

power_case = python3 -B flow/power_map.py tables --netlist $(1) --liberty $(POWER_CELL_LIB) --clocks clk_core \
  --instances $(2) --report $(3) --activity $(4) --runs $(5) --out $(6)

power-map-bad:
	@rm -rf $(POWER_BAD_DIR)
	@mkdir -p $(POWER_BAD_DIR)
	@python3 -B flow/power_map.py clock-pins --netlist $(POWER_CASE)/netlist.v --liberty $(POWER_CELL_LIB) \
	  --clocks clk_core --out $(POWER_BAD_DIR)/clock_pins.txt
	@$(call power_case,$(POWER_CASE)/netlist.v,$(POWER_CASE)/instances.tsv,$(POWER_CASE)/report.json,$(POWER_CASE)/activity.tcl,$(POWER_CASE)/runs.tsv,$(POWER_BAD_DIR)/good) \
	  > $(POWER_BAD_DIR)/good.log 2>&1 \
	  || { cat $(POWER_BAD_DIR)/good.log; echo "power-map-bad: the case without a fault failed"; exit 1; }
	@status=0; \
	while IFS='|' read -r file message; do \
	  case $$file in ''|'#'*) continue ;; esac; \
	  netlist=$(POWER_CASE)/netlist.v; instances=$(POWER_CASE)/instances.tsv; report=$(POWER_CASE)/report.json; \
	  activity=$(POWER_CASE)/activity.tcl; runs=$(POWER_CASE)/runs.tsv; \
	  case $$file in \
	    netlist_*) netlist=$(POWER_CASE)/$$file ;; \
	    instances_*) instances=$(POWER_CASE)/$$file ;; \
	    report_*) report=$(POWER_CASE)/$$file ;; \
	    activity_*) activity=$(POWER_CASE)/$$file ;; \
	    runs_*) runs=$(POWER_CASE)/$$file ;; \
	    *) echo "power-map-bad: no input for $$file"; status=1; continue ;; \
	  esac; \
	  name=$${file%.*}; log=$(POWER_BAD_DIR)/$$name.log; \
	  if $(call power_case,$$netlist,$$instances,$$report,$$activity,$$runs,$(POWER_BAD_DIR)/$$name) > $$log 2>&1; then \
	    echo "power-map-bad: $$file passed"; status=1; \
	  elif ! grep -qF -- "$$message" $$log; then \
	    cat $$log; echo "power-map-bad: $$file failed without '$$message'"; status=1; \
	  elif test -e $(POWER_BAD_DIR)/$$name; then \
	    echo "power-map-bad: $$file wrote tables"; status=1; \
	  else \
	    echo "power-map-bad: $$file failed as expected: $$(tail -n 1 $$log)"; \
	  fi; \
	done < $(POWER_CASE)/faults.txt; \
	test $$status = 0
	@if env POWER_MAP_LIBS=$(POWER_CELL_LIB) POWER_MAP_DB=$(POWER_CASE)/missing.odb POWER_MAP_SPEF=$(POWER_SPEF) \
	     POWER_MAP_PORTS=$(POWER_PORTS) POWER_MAP_ACTIVITY=$(POWER_CASE)/activity.tcl \
	     POWER_MAP_CLOCK_PINS=$(POWER_BAD_DIR)/clock_pins.txt POWER_MAP_TABLE=$(POWER_BAD_DIR)/runs.tsv \
	     $(OPENROAD) -threads 1 -exit -no_init flow/power_map.tcl > $(POWER_BAD_DIR)/runs.log 2>&1; then \
	  echo "power-map-bad: the power runs passed without a database"; exit 1; \
	fi
	@grep -q '^power-map: $(POWER_CASE)/missing.odb is missing' $(POWER_BAD_DIR)/runs.log \
	  || { tail -n 5 $(POWER_BAD_DIR)/runs.log; echo "power-map-bad: the power runs failed for another reason"; exit 1; }
	@echo "power-map-bad: power runs failed as expected: $$(grep '^power-map: ' $(POWER_BAD_DIR)/runs.log)"
	@echo "power-map-bad: every fault was caught"

# ------------------------------------------------------------------------------
# Power of other bench runs
# ------------------------------------------------------------------------------

# Sign-off's power check of one build's final netlist on each listed run of
# the bench, one after another, each in a folder of its own
POWER_RUNS_BUILD  ?= $(BUILD)
POWER_RUNS_DESIGN ?= $(DESIGN_FILE)
POWER_RUNS_FUNC   ?= $(SDC_FUNC)
POWER_RUNS_SHIFT  ?= $(SDC_SHIFT)
POWER_RUNS_TESTS  ?= discovery lease
POWER_RUNS_OUT    ?= build/signoff
POWER_RUNS_CONFIG := signoff/ddsfw_power_runs.toml

power-runs:
	@test -s $(POWER_RUNS_BUILD)/layout/final.def || { echo "power-runs: $(POWER_RUNS_BUILD)/layout/final.def is missing"; exit 1; }
	@status=0; \
	for test in $(POWER_RUNS_TESTS); do \
	  $(SIGNOFF) run $(POWER_RUNS_CONFIG) -D build=$(POWER_RUNS_BUILD) -D design=$(POWER_RUNS_DESIGN) -D func=$(POWER_RUNS_FUNC) -D shift=$(POWER_RUNS_SHIFT) -D test=$$test --only power \
	    -j $(POWER_THREADS) --out $(POWER_RUNS_OUT)/power_$$test || status=1; \
	  python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print(sys.argv[2] + ": " + " ".join(f"{key}={figures[key]:.3f}" for key in sys.argv[3:] if key in figures))' \
	    $(POWER_RUNS_OUT)/power_$$test/report.json "power-runs: test=$$test" power_mw workload_ns internal_power_mw \
	    switching_power_mw leakage_power_mw clock_power_mw macro_power_mw || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Release 3.0
# ------------------------------------------------------------------------------

# Release 3.0 in its worktree (flow/releases.mk), with the design file of
# that worktree, so that the side configuration differs between releases
# only in the build folder and the files that name its sources.
# Release 3.1 has its own target there.
RELEASE3_POWER := build/release_3/build

power-map-3.0:
	$(MAKE) --no-print-directory power-map POWER_SIGNOFF=$(RELEASE3_POWER)/signoff/full \
	  POWER_NETLIST=$(RELEASE3_POWER)/ddsfw_compact/layout/final.v POWER_MAP_DIR=$(RELEASE3_POWER)/ddsfw_compact/power_map

power-runs-3.0: release3-views
	$(MAKE) --no-print-directory power-runs POWER_RUNS_BUILD=$(RELEASE3_POWER)/ddsfw_compact \
	  POWER_RUNS_DESIGN=build/release_views_3/ddsfw_3_0.json \
	  POWER_RUNS_FUNC=build/release_views_3/constraints/ddsfw_func.sdc \
	  POWER_RUNS_SHIFT=build/release_views_3/constraints/ddsfw_shift.sdc POWER_RUNS_OUT=$(RELEASE3_POWER)/signoff
