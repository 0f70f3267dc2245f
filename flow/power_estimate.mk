# ==============================================================================
# power_estimate.mk  Workload power estimate at synthesis and placement
# ==============================================================================

# Included after tools/tools.mk, the kit and source lists of the Makefile and
# flow/layout.mk

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Folder of the simulated rtl/, tb/ and model/, such as a release worktree
POWER_ESTIMATE_SRC     := .
POWER_ESTIMATE_DIR     := $(BUILD)/power_estimate
POWER_ESTIMATE_NETLIST := $(SYNTH_NETLIST)
POWER_ESTIMATE_DB      := $(LAYOUT_DIR)/detail_place.odb
POWER_ESTIMATE_SDC     := $(SDC_FUNC)
POWER_ESTIMATE_TEST    := workload
POWER_ESTIMATE_SCOPE   := $(BENCH_TOP).dut

# Clock ports, timed from the SDC's periods
POWER_ESTIMATE_CLOCKS  := clk_core clk_pt

POWER_ESTIMATE_DUMP    := tests/power/ddsfw_activity_dump.sv
POWER_ESTIMATE_SCRIPT  := flow/power_estimate.tcl
POWER_ESTIMATE_CONVERT := flow/power_activity.py
POWER_ESTIMATE_CASES   := tests/cases/power_estimate_unknown_register.tcl tests/cases/power_estimate_short.tcl

POWER_ESTIMATE_RTL     := $(sort $(wildcard $(POWER_ESTIMATE_SRC)/rtl/*_pkg.sv)) \
                          $(filter-out %_pkg.sv,$(sort $(wildcard $(POWER_ESTIMATE_SRC)/rtl/*.sv)))
POWER_ESTIMATE_BENCH   := $(sort $(wildcard $(POWER_ESTIMATE_SRC)/model/*.sv $(POWER_ESTIMATE_SRC)/tb/*.sv))

# Typical corner, as in sign-off's power check
POWER_ESTIMATE_LIBS    := $(CELL_LIB_TYP) $(MACRO_LIBS_TYP)
POWER_ESTIMATE_LEFS    := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
POWER_ESTIMATE_SUPPLY  := 1.20

# Ideal clocks take the mean register clock slew of the 3.0 tree at the
# typical corner (0.046 ns). The tree factors are the switching (6.28 mW)
# and internal power (5.09 mW) of 3.0's routed clock buffers in sign-off,
# over the switching power of the sink pins of its clock ports (2.762 mW)
# and clock gates (0.024 mW) at placement.
POWER_ESTIMATE_CLOCK_SLEW     := 0.05
POWER_ESTIMATE_TREE_SWITCHING := 2.26
POWER_ESTIMATE_TREE_INTERNAL  := 1.83

# Least share of register outputs annotated, with room for the spare flops
POWER_ESTIMATE_MIN_SHARE      := 0.99

POWER_ESTIMATE_SETTINGS = supply $(POWER_ESTIMATE_SUPPLY) slew $(POWER_ESTIMATE_CLOCK_SLEW) \
                          tree $(POWER_ESTIMATE_TREE_SWITCHING) $(POWER_ESTIMATE_TREE_INTERNAL) \
                          share $(POWER_ESTIMATE_MIN_SHARE) threads $(THREADS)

# $(1) stage, $(2) activity file, $(3) report, $(4) power of each instance
power_estimate_run = POWER_ESTIMATE_STAGE=$(1) \
  POWER_ESTIMATE_LIBS='$(POWER_ESTIMATE_LIBS)' \
  POWER_ESTIMATE_LEFS='$(POWER_ESTIMATE_LEFS)' \
  POWER_ESTIMATE_NETLIST=$(POWER_ESTIMATE_NETLIST) \
  POWER_ESTIMATE_DB=$(POWER_ESTIMATE_DB) \
  POWER_ESTIMATE_TOP=$(DESIGN_TOP) \
  POWER_ESTIMATE_SDC=$(POWER_ESTIMATE_SDC) \
  POWER_ESTIMATE_ACTIVITY=$(2) \
  POWER_ESTIMATE_MIN_SHARE=$(POWER_ESTIMATE_MIN_SHARE) \
  POWER_ESTIMATE_SUPPLY=$(POWER_ESTIMATE_SUPPLY) \
  POWER_ESTIMATE_CLOCK_SLEW=$(POWER_ESTIMATE_CLOCK_SLEW) \
  POWER_ESTIMATE_TREE_SWITCHING=$(POWER_ESTIMATE_TREE_SWITCHING) \
  POWER_ESTIMATE_TREE_INTERNAL=$(POWER_ESTIMATE_TREE_INTERNAL) \
  POWER_ESTIMATE_REPORT=$(3) \
  POWER_ESTIMATE_INSTANCES=$(4) \
  POWER_ESTIMATE_THREADS=$(THREADS) \
  $(PNR) -exit -no_init $(POWER_ESTIMATE_SCRIPT)

.PHONY: power-activity power-estimate-synth power-estimate-placed power-estimate-bad

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

power-activity: $(POWER_ESTIMATE_DIR)/activity.tcl

$(POWER_ESTIMATE_DIR)/run.sum: FORCE
	@test -n "$(POWER_ESTIMATE_RTL)" -a -n "$(POWER_ESTIMATE_BENCH)" \
	  || { echo "power-activity: no RTL or bench files in $(POWER_ESTIMATE_SRC)"; exit 1; }
	@mkdir -p $(@D)
	@{ echo "# $(SIM_VERSION)"; \
	   echo "# $(SIM_OPTIONS) top $(BENCH_TOP) seed $(SEED) test $(POWER_ESTIMATE_TEST) period $(CORE_PERIOD)"; \
	   sha256sum $(POWER_ESTIMATE_RTL) $(POWER_ESTIMATE_BENCH) $(POWER_ESTIMATE_DUMP) $(POWER_ESTIMATE_CONVERT) \
	     $(CELL_VERILOG) $(MACRO_VERILOG); } > $@.new
	$(call update_stamp,$@)

# The dump goes through a pipe on descriptor 3 and is counted as the run
# goes, so the whole-design dump never reaches the disk. The run passes on
# exit 0, BENCH PASS and no error line.
$(POWER_ESTIMATE_DIR)/counts.tsv: $(POWER_ESTIMATE_DIR)/run.sum
	rm -f $@ $@.partial
	@echo "power-activity: $(POWER_ESTIMATE_TEST) run of $(POWER_ESTIMATE_SRC)"
	@start=$$(date +%s); \
	exec 3> >(python3 -B $(POWER_ESTIMATE_CONVERT) count --vcd - --scope $(POWER_ESTIMATE_SCOPE) \
	  --out $@.partial > $(@D)/count.log 2>&1); \
	reader=$$!; \
	simulated=0; \
	$(SIM) $(SIM_OPTIONS) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix -v ,$(CELL_VERILOG) $(MACRO_VERILOG)) \
	  $(POWER_ESTIMATE_RTL) $(POWER_ESTIMATE_BENCH) $(POWER_ESTIMATE_DUMP) \
	  --top $(BENCH_TOP) --seed $(SEED) +test=$(POWER_ESTIMATE_TEST) +period_ns=$(CORE_PERIOD) \
	  +activity_dump=/dev/fd/3 > $(@D)/workload.log 2>&1 || simulated=$$?; \
	exec 3>&-; \
	counted=0; \
	wait $$reader || counted=$$?; \
	if [ $$simulated != 0 ] || grep -Eq '$(SIM_FAIL)|BENCH FAIL' $(@D)/workload.log \
	   || ! grep -qx 'BENCH PASS' $(@D)/workload.log; then \
	  tail -n 20 $(@D)/workload.log; echo "power-activity: the run FAILED, see $(@D)/workload.log"; exit 1; \
	fi; \
	if [ $$counted != 0 ]; then \
	  cat $(@D)/count.log; echo "power-activity: the dump was not counted"; exit 1; \
	fi; \
	cat $(@D)/count.log; \
	echo "power-activity: run and count in $$(( $$(date +%s) - start )) s"
	mv $@.partial $@

$(POWER_ESTIMATE_DIR)/activity.sum: FORCE $(POWER_ESTIMATE_DIR)/counts.tsv $(POWER_ESTIMATE_NETLIST)
	@{ echo "# clocks $(POWER_ESTIMATE_CLOCKS)"; \
	   sha256sum $(POWER_ESTIMATE_DIR)/counts.tsv $(POWER_ESTIMATE_DIR)/workload.log $(POWER_ESTIMATE_NETLIST) \
	     $(POWER_ESTIMATE_CONVERT); } > $@.new
	$(call update_stamp,$@)

$(POWER_ESTIMATE_DIR)/activity.tcl: $(POWER_ESTIMATE_DIR)/activity.sum
	rm -f $@
	python3 -B $(POWER_ESTIMATE_CONVERT) annotate --counts $(POWER_ESTIMATE_DIR)/counts.tsv \
	  --log $(POWER_ESTIMATE_DIR)/workload.log --netlist $(POWER_ESTIMATE_NETLIST) --top $(DESIGN_TOP) \
	  --clocks $(POWER_ESTIMATE_CLOCKS) --out $@.partial --summary $(POWER_ESTIMATE_DIR)/activity.txt
	mv $@.partial $@

# ------------------------------------------------------------------------------
# Estimates
# ------------------------------------------------------------------------------

power-estimate-synth: $(POWER_ESTIMATE_DIR)/synth.txt
power-estimate-placed: $(POWER_ESTIMATE_DIR)/placed.txt

synth_power_inputs  := $(POWER_ESTIMATE_NETLIST) $(POWER_ESTIMATE_LEFS)
placed_power_inputs := $(POWER_ESTIMATE_DB) flow/layer_rc.tcl

# $(1) stage
define power_estimate_stage
$(POWER_ESTIMATE_DIR)/$(1).sum: FORCE $(POWER_ESTIMATE_DIR)/activity.tcl $($(1)_power_inputs)
	@{ echo "# $$(PNR_VERSION)"; \
	   echo "# $$(POWER_ESTIMATE_SETTINGS)"; \
	   sha256sum $(POWER_ESTIMATE_SCRIPT) $(POWER_ESTIMATE_DIR)/activity.tcl $(POWER_ESTIMATE_LIBS) \
	     $(SDC_FILES) $($(1)_power_inputs); } > $$@.new
	$$(call update_stamp,$$@)

$(POWER_ESTIMATE_DIR)/$(1).txt: $(POWER_ESTIMATE_DIR)/$(1).sum
	rm -f $$@
	@echo "power-estimate: $(1)"
	@start=$$$$(date +%s); \
	if $$(call power_estimate_run,$(1),$(POWER_ESTIMATE_DIR)/activity.tcl,$$@,$(POWER_ESTIMATE_DIR)/$(1)_instances.tsv) > $(POWER_ESTIMATE_DIR)/$(1).log 2>&1 && \
	   ! grep -Eq '$$(PNR_FAIL)' $(POWER_ESTIMATE_DIR)/$(1).log; then \
	  sed -n '1,/^$$$$/p' $$@; \
	  echo "power-estimate: $(1) done in $$$$(( $$$$(date +%s) - start )) s"; \
	else \
	  rm -f $$@; tail -n 30 $(POWER_ESTIMATE_DIR)/$(1).log; \
	  echo "power-estimate: $(1) failed, see $(POWER_ESTIMATE_DIR)/$(1).log"; exit 1; \
	fi
endef

$(eval $(call power_estimate_stage,synth))
$(eval $(call power_estimate_stage,placed))

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# The first activity file names a permit read register past the end of its
# bank, and the second annotates only the synchronizers. The estimate must
# stop on each with its own message and write no figure.
POWER_ESTIMATE_BAD_DIR := $(POWER_ESTIMATE_DIR)/bad

power-estimate-bad: $(POWER_ESTIMATE_CASES) $(POWER_ESTIMATE_NETLIST) $(POWER_ESTIMATE_SCRIPT)
	@mkdir -p $(POWER_ESTIMATE_BAD_DIR)
	@for case in $(POWER_ESTIMATE_CASES); do \
	  name=$$(basename $$case .tcl); \
	  report=$(POWER_ESTIMATE_BAD_DIR)/$$name.txt; \
	  rm -f $$report; \
	  if $(call power_estimate_run,synth,$$case,$$report,$(POWER_ESTIMATE_BAD_DIR)/$${name}_instances.tsv) > $(POWER_ESTIMATE_BAD_DIR)/$$name.log 2>&1; then \
	    tail -n 20 $(POWER_ESTIMATE_BAD_DIR)/$$name.log; echo "power-estimate-bad: $$name passed"; exit 1; \
	  fi; \
	  if [ -e $$report ]; then echo "power-estimate-bad: $$name wrote a figure"; exit 1; fi; \
	  grep '^power-estimate:' $(POWER_ESTIMATE_BAD_DIR)/$$name.log; \
	done
	@grep -q 'does not have' $(POWER_ESTIMATE_BAD_DIR)/power_estimate_unknown_register.log \
	  || { echo "power-estimate-bad: the unknown register failed, but not on its name"; exit 1; }
	@grep -q 'register outputs annotated' $(POWER_ESTIMATE_BAD_DIR)/power_estimate_short.log \
	  || { echo "power-estimate-bad: the short file failed, but not on its share"; exit 1; }
	@echo "power-estimate-bad: both cases stopped as expected"
