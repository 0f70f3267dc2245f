# ==============================================================================
# units.mk  Unit benches of the tables and announcements
# ==============================================================================

# Included after tools/tools.mk and the kit and source lists of the Makefile

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Defines of the RTL and the benches, the level's by default. The large
# tables run with UNITS_DEFINES=DDSFW_LARGE, each set of defines in a folder
# of its own.
UNITS_DEFINES ?= $(RTL_DEFINES)
UNITS_DIR     := $(BUILD)/units$(subst =,-,$(patsubst %,_%,$(UNITS_DEFINES)))
UNITS_SEEDS   := 1 2 3 4
UNITS_BENCH   := tests/units
UNITS_SOURCES := tb/ddsfw_frames.sv model/ddsfw_model.sv $(UNITS_BENCH)/ddsfw_unit_words.sv \
                 $(UNITS_BENCH)/ddsfw_unit_harness.sv
UNITS_COMMAND  = $(SIM) $(SIM_OPTIONS) $(SIM_SRAM_MODEL) $(addprefix -D ,$(UNITS_DEFINES)) \
                 $(addprefix -v ,$(CELL_VERILOG) $(MACRO_VERILOG)) $(RTL_FILES)

# Every bench runs with each seed. The bad runs take the first seed.
define units_run
@mkdir -p $(UNITS_DIR)
@python3 -B $(UNITS_BENCH)/run_units.py --command '$(UNITS_COMMAND)' --sources '$(UNITS_SOURCES)' \
  --bench-dir $(UNITS_BENCH) --fail '$(SIM_FAIL)' --seeds '$(UNITS_SEEDS)' --out $(UNITS_DIR) $(1)
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# A good run passes on exit 0, its PASS result line, no failed check and no
# error line. A bad run must fail the checks its spoilt input breaks and no
# other.
.PHONY: units units-bad
units:
	$(call units_run,)

units-bad:
	$(call units_run,--bad)
