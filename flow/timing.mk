# ==============================================================================
# timing.mk  Own timing checks of the final layout against sign-off
# ==============================================================================

# Included after the sign-off settings of the Makefile, since CI_DIR names
# the sign-off folder that these checks read.

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The layout folder, the whole sign-off output of that layout and the
# functional constraints. Each may name another build, such as a release.
TIMING_LAYOUT  ?= $(LAYOUT_DIR)
TIMING_SIGNOFF ?= $(CI_DIR)/full
TIMING_SDC     ?= $(LAYOUT_SDC)

# Sign-off reads the flow platform's copy of the cell Liberty, whose input
# pins carry no capacitance range, and the kit's macro Liberty. The flow's
# own timing keeps the kit's cell Liberty (LAYOUT_LIBS, LAYOUT_LIBS_FAST).
FLOW_HOME         ?= /opt/orfs/flow
SIGNOFF_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SIGNOFF_LIBS_SLOW := $(SIGNOFF_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(or $(MACRO_LIBS_SLOW),$(LAYOUT_MACROS:%=$(LAYOUT_KIT)/libs.ref/sg13g2_sram/lib/%_slow_1p08V_125C.lib))
SIGNOFF_LIBS_FAST := $(SIGNOFF_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(or $(MACRO_LIBS_FAST),$(LAYOUT_MACROS:%=$(LAYOUT_KIT)/libs.ref/sg13g2_sram/lib/%_fast_1p32V_m55C.lib))

signoff_table_slow := $(TIMING_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv
signoff_table_fast := $(TIMING_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv
signoff_spef_slow  := $(TIMING_SIGNOFF)/parasitics/slow_1p08V_125C.spef

RC_TABLE ?= flow/layer_rc.tcl

.PHONY: rc-correlate margin-check timer-compare timer-compare-bad kit-timing kit-timing-bad

# ------------------------------------------------------------------------------
# Wire RC and stage margins
# ------------------------------------------------------------------------------

# Global-route estimate of the 200 worst setup paths against their
# extracted delay, both with the kit's Liberty
rc-correlate: $(TIMING_LAYOUT)/final_slow.spef $(TIMING_LAYOUT)/grt.def $(LAYOUT_KIT_LISTS)/barred.txt
	CORRELATE_DIR=$(TIMING_LAYOUT) CORRELATE_STAGE=final LAYOUT_SDC=$(TIMING_SDC) \
	  $(PNR) -exit -no_init flow/rc_correlate.tcl
	CORRELATE_DIR=$(TIMING_LAYOUT) CORRELATE_STAGE=grt CORRELATE_RC=$(RC_TABLE) LAYOUT_SDC=$(TIMING_SDC) \
	  $(PNR) -exit -no_init flow/rc_correlate.tcl

# Each stage's slack net of its margin against the signed-off slack on the
# same endpoints, with sign-off's Liberty in place of the kit's. Every stage
# is judged, and the target fails at the end if any stage did.
margin-check: $(TIMING_LAYOUT)/grt.def $(LAYOUT_KIT_LISTS)/barred.txt
	@test -s $(signoff_table_slow) || { echo "margin-check: $(signoff_table_slow) is missing, run the sign-off first"; exit 1; }
	@status=0; \
	for stage in place cts grt; do \
	  MARGIN_DIR=$(TIMING_LAYOUT) MARGIN_STAGE=$$stage MARGIN_RC=$(RC_TABLE) MARGIN_SIGNOFF=$(signoff_table_slow) \
	    MARGIN_LIBS='$(SIGNOFF_LIBS_SLOW)' LAYOUT_SDC=$(TIMING_SDC) \
	    $(PNR) -exit -no_init flow/margin_check.tcl > $(TIMING_LAYOUT)/margin_$$stage.log 2>&1 || status=1; \
	  grep -E '^margin: ' $(TIMING_LAYOUT)/margin_$$stage.log || { tail -n 20 $(TIMING_LAYOUT)/margin_$$stage.log; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Flow timer against sign-off
# ------------------------------------------------------------------------------

# Endpoint slack of the flow's final timing set-up, on the flow's own
# extraction and with sign-off's Liberty swapped in, against the sign-off
# table of the same layout: the worst 100 setup endpoints at the slow corner
# and the worst 100 hold endpoints at the fast one, each within 20 ps. The
# ports are timed against the reference registers of sign-off's constraints
# of the same corner (effective.sdc beside its table).
TIMER_DIR     ?= $(BUILD)/timer_compare
TIMER_BAD_DIR := $(TIMER_DIR)/bad

# $(1) corner, $(2) Liberty, $(3) sign-off table, $(4) report, $(5) log, $(6) sign-off constraints
timer_compare_run = env COMPARE_STEP=slack COMPARE_CORNER=$(1) COMPARE_LIBS="$(2)" COMPARE_SIGNOFF=$(3) \
  COMPARE_DB=$(TIMING_LAYOUT)/final.odb COMPARE_SPEF=$(TIMING_LAYOUT)/final_$(1).spef COMPARE_SDC=$(TIMING_SDC) \
  COMPARE_EFFECTIVE=$(6) COMPARE_REPORT=$(4) $(PNR) -exit -no_init flow/timer_compare.tcl > $(5) 2>&1

# $(1) corner, $(2) Liberty, $(3) sign-off table
define timer_compare_corner
$(call timer_compare_run,$(1),$(2),$(3),$(TIMER_DIR)/compare_$(1).rpt,$(TIMER_DIR)/compare_$(1).log,$(dir $(3))effective.sdc) || status=1; \
grep -E '^timer-compare' $(TIMER_DIR)/compare_$(1).log || { tail -n 20 $(TIMER_DIR)/compare_$(1).log; status=1; };
endef

timer-compare: $(TIMING_LAYOUT)/final_slow.spef $(TIMING_LAYOUT)/final_fast.spef $(signoff_table_slow) $(signoff_table_fast)
	@mkdir -p $(TIMER_DIR)
	@status=0; \
	$(call timer_compare_corner,slow,$(SIGNOFF_LIBS_SLOW),$(signoff_table_slow)) \
	$(call timer_compare_corner,fast,$(SIGNOFF_LIBS_FAST),$(signoff_table_fast)) \
	exit $$status

# Three bad cases, each of which must fail the slow corner: the worst setup
# slack of the sign-off table moved by 30 ps, the kit's cell Liberty, and
# sign-off's constraints without their reference registers
timer-compare-bad: $(TIMING_LAYOUT)/final_slow.spef $(signoff_table_slow)
	@mkdir -p $(TIMER_BAD_DIR)
	@awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "slack" && $$2 == "max" && (!at || $$5 < worst)) { worst = $$5; at = FNR } next } \
	  FNR == at { $$5 = sprintf("%.6f", $$5 + 0.030) } { print }' $(signoff_table_slow) $(signoff_table_slow) > $(TIMER_BAD_DIR)/shifted.tsv
	@test $$(diff $(signoff_table_slow) $(TIMER_BAD_DIR)/shifted.tsv | grep -c '^>') -eq 1
	@for entry in shifted:$(TIMER_BAD_DIR)/shifted.tsv:'1 over 20 ps: FAIL' \
	             kit_liberty:$(signoff_table_slow):'over 20 ps: FAIL'; do \
	  IFS=: read -r name table fault <<< "$$entry"; \
	  log=$(TIMER_BAD_DIR)/$$name.log; \
	  libs="$(SIGNOFF_LIBS_SLOW)"; [ $$name = kit_liberty ] && libs="$(LAYOUT_LIBS)"; \
	  if $(call timer_compare_run,slow,$$libs,$$table,$(TIMER_BAD_DIR)/$$name.rpt,$$log,$(dir $(signoff_table_slow))effective.sdc); then \
	    echo "timer-compare-bad: $$name passed, see $$log"; exit 1; \
	  fi; \
	  grep '^timer-compare' $$log || true; \
	  grep -q "^timer-compare: slow setup.*$$fault$$" $$log || { echo "timer-compare-bad: $$name failed without '$$fault', see $$log"; exit 1; }; \
	  echo "timer-compare-bad: $$name failed as expected"; \
	done
	@sed -E 's/ -reference_pin \[get_pins \{[^}]+\}\]//' $(dir $(signoff_table_slow))effective.sdc > $(TIMER_BAD_DIR)/no_reference.sdc
	@! grep -q -- '-reference_pin' $(TIMER_BAD_DIR)/no_reference.sdc
	@log=$(TIMER_BAD_DIR)/no_reference.log; \
	if $(call timer_compare_run,slow,$(SIGNOFF_LIBS_SLOW),$(signoff_table_slow),$(TIMER_BAD_DIR)/no_reference.rpt,$$log,$(TIMER_BAD_DIR)/no_reference.sdc); then \
	  echo "timer-compare-bad: no_reference passed, see $$log"; exit 1; \
	fi; \
	grep '^timer-compare' $$log || true; \
	grep -q '^timer-compare: no port delay of .* names a reference register$$' $$log \
	  || { echo "timer-compare-bad: no_reference failed for another cause, see $$log"; exit 1; }; \
	echo "timer-compare-bad: no_reference failed as expected"

# ------------------------------------------------------------------------------
# Setup with the kit's cell Liberty
# ------------------------------------------------------------------------------

# The speed grade must meet setup at the slow corner in func mode with the
# kit's own cell Liberty as well as with sign-off's. The final layout is
# timed on sign-off's own parasitics, with sign-off's set-up and only the
# cell Liberty changed, and passes at KIT_TIMING_REQUIRED (ns) or more. The
# same timing with sign-off's Liberty must give sign-off's worst setup slack
# within KIT_TIMING_TOLERANCE (ns), so that the check is seen to time what
# sign-off times. The DEF beside the database must be the one that sign-off
# judged.
KIT_TIMING_DIR       ?= $(BUILD)/kit_timing
KIT_TIMING_REQUIRED  ?= 0.0
KIT_TIMING_TOLERANCE := 0.020
KIT_TIMING_BAD_DIR   := $(KIT_TIMING_DIR)/bad

# $(1) name, $(2) label, $(3) Liberty, $(4) judgement, $(5) constraints, $(6) sign-off table, $(7) folder
kit_timing_run = env COMPARE_STEP=worst COMPARE_LABEL='$(2)' COMPARE_LIBS="$(3)" $(4) COMPARE_CORNER=slow \
  COMPARE_DB=$(TIMING_LAYOUT)/final.odb COMPARE_SPEF=$(signoff_spef_slow) COMPARE_SDC=$(5) COMPARE_SIGNOFF=$(6) \
  COMPARE_REPORT=$(7)/$(1).rpt $(PNR) -exit -no_init flow/timer_compare.tcl > $(7)/$(1).log 2>&1

# The table and verdict of a run, or the end of its log where it stopped
kit_timing_show = sed -n '/^endpoint /,/^kit-timing: /p' $(1) | grep . || tail -n 20 $(1)

kit-timing: $(TIMING_LAYOUT)/final.def $(signoff_spef_slow) $(signoff_table_slow) $(TIMING_SIGNOFF)/report.json
	@mkdir -p $(KIT_TIMING_DIR)
	@sha=$$(sha256sum $(TIMING_LAYOUT)/final.def | cut -d ' ' -f 1); \
	python3 -c 'import json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	  sys.exit(not any(name.endswith("/final.def") and digest == sys.argv[2] for name, digest in inputs.items()))' \
	  $(TIMING_SIGNOFF)/report.json $$sha \
	  || { echo "kit-timing: $(TIMING_LAYOUT)/final.def is not the DEF that $(TIMING_SIGNOFF) signed off"; exit 1; }
	@status=0; \
	$(call kit_timing_run,kit_liberty,kit Liberty,$(LAYOUT_LIBS),COMPARE_REQUIRED=$(KIT_TIMING_REQUIRED),$(TIMING_SDC),$(signoff_table_slow),$(KIT_TIMING_DIR)) \
	  || status=1; \
	$(call kit_timing_show,$(KIT_TIMING_DIR)/kit_liberty.log); \
	$(call kit_timing_run,signoff_liberty,sign-off Liberty,$(SIGNOFF_LIBS_SLOW),COMPARE_TOLERANCE=$(KIT_TIMING_TOLERANCE),$(TIMING_SDC),$(signoff_table_slow),$(KIT_TIMING_DIR)) \
	  || status=1; \
	$(call kit_timing_show,$(KIT_TIMING_DIR)/signoff_liberty.log); \
	exit $$status

# Two bad cases, each of which must fail. The clock of the worst endpoint of
# kit-timing gets its period cut so that exactly 0.1 ns is missing to the
# required slack, which the check must read, and the signed-off worst setup
# slack is moved by 30 ps, which the timing with sign-off's Liberty must not
# match.
kit-timing-bad: $(signoff_spef_slow) $(signoff_table_slow)
	@test -s $(KIT_TIMING_DIR)/kit_liberty.rpt || { echo "kit-timing-bad: run kit-timing first"; exit 1; }
	@mkdir -p $(KIT_TIMING_BAD_DIR)
	@read -r slack endpoint clock <<< "$$(awk -F'\t' '$$1 == "worst" { print $$2, $$3, $$4 }' $(KIT_TIMING_DIR)/kit_liberty.rpt)"; \
	[ -n "$$clock" ] || { echo "kit-timing-bad: no worst endpoint in $(KIT_TIMING_DIR)/kit_liberty.rpt"; exit 1; }; \
	awk -v clock=$$clock -v cut=$$(awk "BEGIN { print $$slack - $(KIT_TIMING_REQUIRED) + 0.1 }") \
	  '$$1 == "create_clock" && $$2 == "-name" && $$3 == clock && $$4 == "-period" { \
	  sub(/-period +[0-9.]+/, sprintf("-period %.4f", $$5 - cut)) } { print }' $(TIMING_SDC) > $(KIT_TIMING_BAD_DIR)/period_cut.sdc; \
	test $$(diff $(TIMING_SDC) $(KIT_TIMING_BAD_DIR)/period_cut.sdc | grep -c '^>') -eq 1 \
	  || { echo "kit-timing-bad: the period of $$clock was not cut once in $(TIMING_SDC)"; exit 1; }; \
	grep "^create_clock -name $$clock " $(KIT_TIMING_BAD_DIR)/period_cut.sdc; \
	log=$(KIT_TIMING_BAD_DIR)/period_cut.log; \
	if $(call kit_timing_run,period_cut,kit Liberty,$(LAYOUT_LIBS),COMPARE_REQUIRED=$(KIT_TIMING_REQUIRED),$(KIT_TIMING_BAD_DIR)/period_cut.sdc,$(signoff_table_slow),$(KIT_TIMING_BAD_DIR)); then \
	  echo "kit-timing-bad: period_cut passed, see $$log"; exit 1; \
	fi; \
	grep '^kit-timing' $$log || true; \
	sed -nE 's/^kit-timing: .*worst slack (-?[0-9.]+) ns .*: FAIL$$/\1/p' $$log \
	  | awk -v expected=$$(awk "BEGIN { print $(KIT_TIMING_REQUIRED) - 0.1 }") \
	    '{ found = 1; miss = $$1 - expected; exit !(miss > -0.0015 && miss < 0.0015) } END { if (!found) exit 1 }' \
	  || { echo "kit-timing-bad: period_cut did not fail 0.100 ns below the required slack, see $$log"; exit 1; }; \
	echo "kit-timing-bad: period_cut failed as expected"
	@awk -F'\t' -v OFS='\t' '$$1 == "worst" && $$2 == "max" { $$3 = sprintf("%.6f", $$3 + 0.030) } { print }' \
	  $(signoff_table_slow) > $(KIT_TIMING_BAD_DIR)/shifted.tsv
	@test $$(diff $(signoff_table_slow) $(KIT_TIMING_BAD_DIR)/shifted.tsv | grep -c '^>') -eq 1
	@log=$(KIT_TIMING_BAD_DIR)/shifted.log; \
	if $(call kit_timing_run,shifted,sign-off Liberty,$(SIGNOFF_LIBS_SLOW),COMPARE_TOLERANCE=$(KIT_TIMING_TOLERANCE),$(TIMING_SDC),$(KIT_TIMING_BAD_DIR)/shifted.tsv,$(KIT_TIMING_BAD_DIR)); then \
	  echo "kit-timing-bad: shifted passed, see $$log"; exit 1; \
	fi; \
	grep '^kit-timing' $$log || true; \
	grep -q '^kit-timing: sign-off Liberty, .*tolerance 20 ps: FAIL$$' $$log \
	  || { echo "kit-timing-bad: shifted failed without the tolerance, see $$log"; exit 1; }; \
	echo "kit-timing-bad: shifted failed as expected"

# ------------------------------------------------------------------------------
# SRAM inputs after a core reset
# ------------------------------------------------------------------------------

# The clocked reset clears registers on their asynchronous pins, and a
# register that it clears must not reach an SRAM input in the same cycle
# unless the path meets timing. The final layout is timed in the flow's
# final set-up with the arcs from clear and preset pins to the register
# outputs enabled, at the slow and the fast corner. The endpoints are every
# macro input that a register drives and the data inputs of those registers.
# The synthesized netlist of a level has no wires, so there the check asks
# that no path to an SRAM input passes a clear pin (reset-timing-synth,
# which the base level runs with LEVEL=ddsfw_lp).
RESET_TIMING_DIR      ?= $(BUILD)/reset_timing
RESET_TIMING_REQUIRED := 0.0
RESET_TIMING_BAD_DIR  := $(RESET_TIMING_DIR)/bad
# Synthesized netlist of release 3.1, whose RTL takes the reset on the clear
# pins of the registers behind the SRAM inputs
RESET_TIMING_OLD_NETLIST ?= $(RELEASE31_BUILD)/ddsfw_lp/synth/ddsfw.v

.PHONY: reset-timing reset-timing-bad reset-timing-synth

# $(1) name, $(2) corner, $(3) Liberty, $(4) constraints, $(5) clear arcs, $(6) folder, $(7) netlist or empty
reset_timing_run = env RESET_CORNER=$(2) RESET_LIBS="$(3)" RESET_SDC=$(4) RESET_CLEAR_ARCS=$(5) \
  RESET_REQUIRED=$(RESET_TIMING_REQUIRED) RESET_DB=$(TIMING_LAYOUT)/final.odb RESET_SPEF=$(TIMING_LAYOUT)/final_$(2).spef \
  $(if $(7),RESET_NETLIST=$(7)) RESET_REPORT=$(6)/$(1).rpt $(PNR) -exit -no_init flow/reset_timing.tcl > $(6)/$(1).log 2>&1

# The verdicts of a run, or the end of its log where it stopped
reset_timing_show = grep '^reset-timing: ' $(1) || tail -n 20 $(1)

reset-timing: $(TIMING_LAYOUT)/final_slow.spef $(TIMING_LAYOUT)/final_fast.spef
	@mkdir -p $(RESET_TIMING_DIR)
	@status=0; \
	$(call reset_timing_run,slow,slow,$(LAYOUT_LIBS),$(TIMING_SDC),1,$(RESET_TIMING_DIR)) || status=1; \
	$(call reset_timing_show,$(RESET_TIMING_DIR)/slow.log); \
	$(call reset_timing_run,fast,fast,$(LAYOUT_LIBS_FAST),$(TIMING_SDC),1,$(RESET_TIMING_DIR)) || status=1; \
	$(call reset_timing_show,$(RESET_TIMING_DIR)/fast.log); \
	exit $$status

reset-timing-synth: $(SYNTH_NETLIST)
	@mkdir -p $(RESET_TIMING_DIR)
	@$(call reset_timing_run,netlist,netlist,$(LAYOUT_LIBS),$(LAYOUT_SDC),1,$(RESET_TIMING_DIR),$(SYNTH_NETLIST)) \
	  || { $(call reset_timing_show,$(RESET_TIMING_DIR)/netlist.log); exit 1; }
	@$(call reset_timing_show,$(RESET_TIMING_DIR)/netlist.log)

# Three bad cases, each of which must fail: the layout timed without the
# clear arcs, which the check must refuse; the period of clk_core cut so
# that exactly 0.1 ns is missing at the worst SRAM input; and the
# synthesized netlist of release 3.1, whose clear pins reach SRAM inputs
reset-timing-bad: $(TIMING_LAYOUT)/final_slow.spef
	@test -s $(RESET_TIMING_DIR)/slow.log || { echo "reset-timing-bad: run reset-timing first"; exit 1; }
	@mkdir -p $(RESET_TIMING_BAD_DIR)
	@log=$(RESET_TIMING_BAD_DIR)/no_clear_arcs.log; \
	if $(call reset_timing_run,no_clear_arcs,slow,$(LAYOUT_LIBS),$(TIMING_SDC),0,$(RESET_TIMING_BAD_DIR)); then \
	  echo "reset-timing-bad: no_clear_arcs passed, see $$log"; exit 1; \
	fi; \
	grep '^reset-timing' $$log || true; \
	grep -q '^reset-timing: no path passes a clear pin, so the clear arcs are not timed: FAIL$$' $$log \
	  || { echo "reset-timing-bad: no_clear_arcs failed for another cause, see $$log"; exit 1; }; \
	echo "reset-timing-bad: no_clear_arcs failed as expected"
	@slack=$$(sed -nE 's/^reset-timing: slow setup worst slack (-?[0-9.]+) ns .*/\1/p' $(RESET_TIMING_DIR)/slow.log); \
	[ -n "$$slack" ] || { echo "reset-timing-bad: no worst setup slack in $(RESET_TIMING_DIR)/slow.log"; exit 1; }; \
	awk -v cut=$$(awk "BEGIN { print $$slack - $(RESET_TIMING_REQUIRED) + 0.1 }") \
	  '$$1 == "create_clock" && $$2 == "-name" && $$3 == "clk_core" && $$4 == "-period" { \
	  sub(/-period +[0-9.]+/, sprintf("-period %.4f", $$5 - cut)) } { print }' $(TIMING_SDC) > $(RESET_TIMING_BAD_DIR)/period_cut.sdc; \
	test $$(diff $(TIMING_SDC) $(RESET_TIMING_BAD_DIR)/period_cut.sdc | grep -c '^>') -eq 1 \
	  || { echo "reset-timing-bad: the period of clk_core was not cut once in $(TIMING_SDC)"; exit 1; }; \
	log=$(RESET_TIMING_BAD_DIR)/period_cut.log; \
	if $(call reset_timing_run,period_cut,slow,$(LAYOUT_LIBS),$(RESET_TIMING_BAD_DIR)/period_cut.sdc,1,$(RESET_TIMING_BAD_DIR)); then \
	  echo "reset-timing-bad: period_cut passed, see $$log"; exit 1; \
	fi; \
	grep '^reset-timing' $$log || true; \
	sed -nE 's/^reset-timing: slow setup worst slack (-?[0-9.]+) ns .*: FAIL$$/\1/p' $$log \
	  | awk -v expected=$$(awk "BEGIN { print $(RESET_TIMING_REQUIRED) - 0.1 }") \
	    '{ found = 1; miss = $$1 - expected; exit !(miss > -0.0015 && miss < 0.0015) } END { if (!found) exit 1 }' \
	  || { echo "reset-timing-bad: period_cut did not fail 0.100 ns below the required slack, see $$log"; exit 1; }; \
	echo "reset-timing-bad: period_cut failed as expected"
	@test -s $(RESET_TIMING_OLD_NETLIST) || { echo "reset-timing-bad: $(RESET_TIMING_OLD_NETLIST) is missing, build release 3.1 first"; exit 1; }
	@log=$(RESET_TIMING_BAD_DIR)/old_netlist.log; \
	if $(call reset_timing_run,old_netlist,netlist,$(LAYOUT_LIBS),$(LAYOUT_SDC),1,$(RESET_TIMING_BAD_DIR),$(RESET_TIMING_OLD_NETLIST)); then \
	  echo "reset-timing-bad: old_netlist passed, see $$log"; exit 1; \
	fi; \
	grep '^reset-timing' $$log || true; \
	grep -qE '^reset-timing: netlist setup paths to [0-9]+ SRAM inputs, [1-9][0-9]* through a clear pin: FAIL$$' $$log \
	  || { echo "reset-timing-bad: old_netlist failed for another cause, see $$log"; exit 1; }; \
	echo "reset-timing-bad: old_netlist failed as expected"
