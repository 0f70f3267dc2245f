# ==============================================================================
# checks.mk  Scan shift and unknown-output simulations
# ==============================================================================

# Included after flow/layout.mk, whose LAYOUT_DIR names the netlists

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

CHECKS_DIR     := $(BUILD)/checks
SCAN_NETLIST   := $(LAYOUT_DIR)/detail_place.v
SCAN_DIR       := $(CHECKS_DIR)/scan
SCAN_BAD_DIR   := $(CHECKS_DIR)/scan_bad
SCAN_BENCH     := tests/scan/ddsfw_scan_tb.sv

XCHECK_NETLIST := $(SYNTH_NETLIST)
XCHECK_DIR     := $(CHECKS_DIR)/xcheck
XCHECK_BENCH   := tb/ddsfw_frames.sv tests/xcheck/ddsfw_xcheck_tb.sv
XCHECK_FAULT   := no_core_reset

KIT_MODELS     := $(addprefix -v ,$(CELL_VERILOG) $(MACRO_VERILOG))
RTL_PACKAGES   := $(filter %_pkg.sv,$(RTL_FILES))

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Traces the chains of netlist $(1) and shifts through them, in folder $(2).
# The simulator's exit code is kept in $(2)/status for the verdict.
define scan_run
@test -s $(1) || { echo "$(3): netlist $(1) is missing, write it with make $(1)"; exit 1; }
@mkdir -p $(2)
@python3 -B tests/scan/scan_chains.py --netlist $(1) --plan $(LAYOUT_DIR)/scan_chains.txt --table $(2)/chains.txt \
  --module $(2)/ddsfw_scan_chains.sv > $(2)/chains.log 2>&1 \
  || { cat $(2)/chains.log; echo "$(3): chains of $(1) not traced"; exit 1; }
@start=$$(date +%s); status=0; \
$(SIM) $(SIM_OPTIONS) $(addprefix -D ,$(RTL_DEFINES)) $(SIM_SRAM_MODEL) $(KIT_MODELS) $(1) $(2)/ddsfw_scan_chains.sv $(SCAN_BENCH) \
  --top ddsfw_scan_tb > $(2)/scan_sim.log 2>&1 || status=$$?; \
echo "$$status" > $(2)/status; \
echo "$(3): $(1), simulator exit $$status after $$(( $$(date +%s) - start )) s"
endef

SCAN_RESULT := ^SCAN +[0-7] +[0-9]+ +[0-9]+ +-?[0-9]+ +[0-9]+ +

.PHONY: scan-sim scan-sim-bad
scan-sim:
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR),scan-sim)
	@log=$(SCAN_DIR)/scan_sim.log; \
	grep '^SCAN' $$log || true; \
	if [ "$$(cat $(SCAN_DIR)/status)" = 0 ] && ! grep -Eq '$(SIM_FAIL)' $$log \
	   && [ "$$(grep -Ec '$(SCAN_RESULT)pass$$' $$log)" = 8 ] \
	   && grep -Eq '^SCAN 0 of [0-9]+ scan flops unknown' $$log \
	   && grep -qx 'SCAN PASS' $$log; then \
	  echo "scan-sim: pass"; \
	else \
	  echo "scan-sim: FAIL, see $$log"; exit 1; \
	fi

# The bad netlist takes one flop of chain 3 through an inverter and bypasses
# one flop of chain 7. The shift must fail on those two chains and no other.
scan-sim-bad:
	@test -s $(SCAN_NETLIST) || { echo "scan-sim-bad: netlist $(SCAN_NETLIST) is missing"; exit 1; }
	@mkdir -p $(SCAN_BAD_DIR)
	@python3 -B tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --out $(SCAN_BAD_DIR)/ddsfw_bad.v
	$(call scan_run,$(SCAN_BAD_DIR)/ddsfw_bad.v,$(SCAN_BAD_DIR),scan-sim-bad)
	@log=$(SCAN_BAD_DIR)/scan_sim.log; \
	grep '^SCAN' $$log || true; \
	if [ "$$(cat $(SCAN_BAD_DIR)/status)" = 0 ] || grep -qx 'SCAN PASS' $$log; then \
	  echo "scan-sim-bad: the broken chains passed"; exit 1; \
	fi; \
	if ! grep -Eq '^SCAN +3 .*FAIL' $$log || ! grep -Eq '^SCAN +7 .*FAIL' $$log \
	   || [ "$$(grep -Ec '$(SCAN_RESULT)pass$$' $$log)" != 6 ]; then \
	  echo "scan-sim-bad: failed, but not on chains 3 and 7 alone, see $$log"; exit 1; \
	fi
	@echo "scan-sim-bad: failed as expected"

# ------------------------------------------------------------------------------
# Unknown outputs after reset
# ------------------------------------------------------------------------------

# Runs the testbench on design files $(1) into log $(2) with plusargs $(3)
define xcheck_run
@start=$$(date +%s); status=0; \
$(SIM) $(SIM_OPTIONS) $(addprefix -D ,$(RTL_DEFINES)) $(SIM_SRAM_MODEL) $(SIM_SRAM_START) $(KIT_MODELS) $(1) $(XCHECK_BENCH) \
  --top ddsfw_xcheck_tb $(3) > $(2) 2>&1 || status=$$?; \
echo "$$status" > $(2:.log=.status); \
echo "xcheck: $(notdir $(2:.log=)), simulator exit $$status after $$(( $$(date +%s) - start )) s"
endef

XCHECK_RESULT := ^XCHECK [a-z_]+ +[0-9]+ +[-0-9.]+ +[-0-9.]+ +

.PHONY: xcheck xcheck-bad
xcheck:
	@test -s $(XCHECK_NETLIST) || { echo "xcheck: netlist $(XCHECK_NETLIST) is missing, write it with make synth"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	$(call xcheck_run,$(RTL_FILES),$(XCHECK_DIR)/rtl.log,)
	$(call xcheck_run,$(RTL_PACKAGES) $(XCHECK_NETLIST),$(XCHECK_DIR)/netlist.log,)
	@failed=0; \
	for run in rtl netlist; do \
	  log=$(XCHECK_DIR)/$$run.log; \
	  grep '^XCHECK' $$log | grep -v '^XCHECK X ' || true; \
	  if [ "$$(cat $(XCHECK_DIR)/$$run.status)" = 0 ] && ! grep -Eq '$(SIM_FAIL)' $$log \
	     && [ "$$(grep -Ec '$(XCHECK_RESULT)pass$$' $$log)" = 8 ] \
	     && grep -qx 'XCHECK PASS' $$log; then \
	    echo "xcheck $$run: pass"; \
	  else \
	    echo "xcheck $$run: FAIL, see $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed = 0

# The bad run never asserts rst_core_n. Ready and both valids must then be
# found unknown, where the good run finds them known.
xcheck-bad:
	@mkdir -p $(XCHECK_DIR)
	$(call xcheck_run,$(RTL_FILES),$(XCHECK_DIR)/bad.log,+fault=$(XCHECK_FAULT))
	@log=$(XCHECK_DIR)/bad.log; \
	grep '^XCHECK' $$log | grep -v '^XCHECK X ' || true; \
	if [ "$$(cat $(XCHECK_DIR)/bad.status)" = 0 ] || grep -qx 'XCHECK PASS' $$log; then \
	  echo "xcheck-bad: the run without a core reset passed"; exit 1; \
	fi; \
	for output in s_axis_ingress_tready m_axis_verdict_tvalid m_axis_reply_tvalid; do \
	  grep -Eq "^XCHECK $$output +[0-9]+ .*FAIL"'$$' $$log \
	    || { echo "xcheck-bad: failed, but $$output was not found unknown, see $$log"; exit 1; }; \
	done
	@echo "xcheck-bad: failed as expected"
