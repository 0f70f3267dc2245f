# ==============================================================================
# power.mk  SRAM accesses of the workload and their power
# ==============================================================================

# Included after tools/tools.mk and the kit and source lists of the Makefile

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Folder whose rtl/, tb/ and model/ are simulated, such as a release worktree
SRAM_ACCESS_SRC     := .
SRAM_ACCESS_DIR     := $(BUILD)/sram_access
SRAM_ACCESS_BAD_DIR := $(BUILD)/sram_access_bad
SRAM_ACCESS_MONITOR := tests/power/ddsfw_access_monitor.sv
SRAM_ACCESS_SCRIPT  := tests/power/sram_access.py
SRAM_ACCESS_CASE    := tests/cases/sram_access_missing_line.log

# Power of each instance in the last whole sign-off, compared where present
SRAM_ACCESS_SIGNOFF := build/signoff/full/power/instances.tsv

SRAM_ACCESS_RTL     := $(sort $(wildcard $(SRAM_ACCESS_SRC)/rtl/*_pkg.sv)) \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(SRAM_ACCESS_SRC)/rtl/*.sv)))
SRAM_ACCESS_BENCH   := $(sort $(wildcard $(SRAM_ACCESS_SRC)/model/*.sv $(SRAM_ACCESS_SRC)/tb/*.sv))

# The large tables' macros, where the level has them
SRAM_ACCESS_CELLS   := $(if $(filter DDSFW_LARGE=%,$(RTL_DEFINES)),\
                       --table-cell u_participants=RM_IHPSG13_1P_512x64_c2_bm_bist \
                       --table-cell u_endpoints=RM_IHPSG13_1P_1024x64_c2_bm_bist \
                       --table-cell u_permits=RM_IHPSG13_1P_1024x64_c2_bm_bist)

SRAM_ACCESS_REPORT   = python3 -B $(SRAM_ACCESS_SCRIPT) --period $(CORE_PERIOD) $(SRAM_ACCESS_CELLS) \
                       $(addprefix --liberty ,$(MACRO_LIBS_TYP))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The workload run of the bench with the monitor bound into the table group.
# It passes on exit 0, BENCH PASS and no error line, and the script then
# checks the counts again before it writes the table.
.PHONY: sram-access sram-access-bad
sram-access:
	@test -n "$(SRAM_ACCESS_RTL)" -a -n "$(SRAM_ACCESS_BENCH)" \
	  || { echo "sram-access: no RTL or bench files in $(SRAM_ACCESS_SRC)"; exit 1; }
	@mkdir -p $(SRAM_ACCESS_DIR)
	@echo "$(SRAM_ACCESS_SRC) at $$(git -C $(SRAM_ACCESS_SRC) rev-parse HEAD)" > $(SRAM_ACCESS_DIR)/source.txt
	@log=$(SRAM_ACCESS_DIR)/workload.log; \
	if $(SIM) $(SIM_OPTIONS) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix -v ,$(CELL_VERILOG) $(MACRO_VERILOG)) \
	     $(SRAM_ACCESS_RTL) $(SRAM_ACCESS_BENCH) $(SRAM_ACCESS_MONITOR) \
	     --top $(BENCH_TOP) --seed $(SEED) +test=workload +period_ns=$(CORE_PERIOD) > $$log 2>&1 \
	   && ! grep -Eq '$(SIM_FAIL)|BENCH FAIL' $$log && grep -qx 'BENCH PASS' $$log; then \
	  echo "sram-access: workload run passed"; \
	else \
	  echo "sram-access: workload run FAILED, see $$log"; exit 1; \
	fi
	$(SRAM_ACCESS_REPORT) --log $(SRAM_ACCESS_DIR)/workload.log \
	  $(if $(wildcard $(SRAM_ACCESS_SIGNOFF)),--signoff $(SRAM_ACCESS_SIGNOFF)) --out $(SRAM_ACCESS_DIR)
	@cat $(SRAM_ACCESS_DIR)/sram_access.txt

# The bad log lacks the lookup line of one participant macro, so the counts
# of that macro fall short of its pins. The script must refuse it.
sram-access-bad:
	@mkdir -p $(SRAM_ACCESS_BAD_DIR)
	@if $(SRAM_ACCESS_REPORT) --log $(SRAM_ACCESS_CASE) --out $(SRAM_ACCESS_BAD_DIR) \
	     > $(SRAM_ACCESS_BAD_DIR)/report.log 2>&1; then \
	  echo "sram-access-bad: the log with a missing line passed"; exit 1; \
	fi
	@cat $(SRAM_ACCESS_BAD_DIR)/report.log
	@grep -q 'no lookup line' $(SRAM_ACCESS_BAD_DIR)/report.log \
	  || { echo "sram-access-bad: failed, but not on the missing line"; exit 1; }
	@echo "sram-access-bad: failed as expected"
