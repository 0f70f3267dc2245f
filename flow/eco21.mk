# ==============================================================================
# eco21.mk  Release 2.1 as a metal-only ECO on release 2.0
# ==============================================================================

# Included after flow/finish.mk and flow/timing.mk. Release 2.0 is built at
# the root as it is, and 2.1 changes only the metal and via layers of its
# final database, wiring the change from the 2.0 spare gates.

ECO21_BUILD := build/ddsfw_133_eco

# The make calls below that build in the ECO's folder see none of these
# rules, so that its final database has one rule
ifneq ($(BUILD),$(ECO21_BUILD))

# ------------------------------------------------------------------------------
# Changed sources
# ------------------------------------------------------------------------------

ECO21_PATCH   := eco/release_2_1.patch
ECO21_GATES   := eco/release_2_1_gates.tcl
ECO21_SRC     := $(ECO21_BUILD)/src
ECO21_LAYOUT  := $(ECO21_BUILD)/layout
ECO21_TREE    := rtl model tb tests/units doc/interface.rst design.json
ECO21_CONFIG  := signoff/ddsfw_133_eco.toml
ECO21_SIGNOFF := build/signoff/eco21

# The copy is made again when the patch or the released sources change
$(ECO21_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO21_PATCH) $$(git ls-files $(ECO21_TREE) 2>/dev/null || find $(ECO21_TREE) -type f | sort) > $@.new
	$(call update_stamp,$@)

# design.json names its files from the project's root, so the copy's own
# list is rewritten to point into the copy
$(ECO21_SRC)/design.json: $(ECO21_BUILD)/src.sum
	rm -rf $(ECO21_SRC)
	mkdir -p $(ECO21_SRC)
	cp -r --parents $(ECO21_TREE) $(ECO21_SRC)/
	patch -d $(ECO21_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO21_PATCH)
	python3 flow/eco_design.py $(ECO21_SRC)/design.json $(ECO21_SRC)
	@echo "eco21: $(ECO21_PATCH) applied in $(ECO21_SRC)"

.PHONY: eco21-src
eco21-src: $(ECO21_SRC)/design.json

# ------------------------------------------------------------------------------
# Reference netlist
# ------------------------------------------------------------------------------

# The 2.1 RTL is synthesized only as the reference of the proof and of
# sign-off's equivalence. Packages first, then the modules in name order.
ECO21_SYNTH := $(ECO21_BUILD)/synth/ddsfw.v
eco21_rtl    = $$(echo $$(LC_ALL=C ls $(ECO21_SRC)/rtl/*_pkg.sv) $$(LC_ALL=C ls $(ECO21_SRC)/rtl/*.sv | grep -v '_pkg\.sv$$'))

$(ECO21_BUILD)/synth.sum: FORCE $(ECO21_SRC)/design.json
	@$(MAKE) --no-print-directory synth BUILD=$(ECO21_BUILD) RTL_FILES="$(eco21_rtl)"
	@sha256sum $(ECO21_SYNTH) > $@.new
	$(call update_stamp,$@)

.PHONY: eco21-synth eco21-registers eco21-registers-bad
eco21-synth: $(ECO21_BUILD)/synth.sum

# The reference holds exactly the registers of 2.0, since a spare flop would
# add a clock tree sink and stand outside the scan chains
eco21-registers: $(ECO21_BUILD)/synth.sum $(SYNTH_NETLIST) flow/eco_registers.py
	python3 flow/eco_registers.py --released $(SYNTH_NETLIST) --changed $(ECO21_SYNTH)

# The bad case renames the counter 11 event register in a copy, which must
# fail as one register missing and one new
eco21-registers-bad: $(ECO21_BUILD)/synth.sum $(SYNTH_NETLIST) flow/eco_registers.py
	@mkdir -p $(ECO21_BUILD)/registers_bad
	sed 's/\\u_parser\.truncated_event\$$_DFF_PP0_ /\\u_parser.truncated_copy$$_DFF_PP0_ /' $(ECO21_SYNTH) \
	  > $(ECO21_BUILD)/registers_bad/ddsfw.v
	@test $$(grep -c 'truncated_copy' $(ECO21_BUILD)/registers_bad/ddsfw.v) -ge 1 \
	  || { echo "eco21-registers-bad: the register was not renamed"; exit 1; }
	@if python3 flow/eco_registers.py --released $(SYNTH_NETLIST) --changed $(ECO21_BUILD)/registers_bad/ddsfw.v \
	     > $(ECO21_BUILD)/registers_bad/check.log 2>&1; then \
	  cat $(ECO21_BUILD)/registers_bad/check.log; echo "eco21-registers-bad: the renamed register passed"; exit 1; \
	fi
	@cat $(ECO21_BUILD)/registers_bad/check.log
	@grep -q 'truncated_event.* is missing' $(ECO21_BUILD)/registers_bad/check.log
	@grep -q 'truncated_copy.* is new' $(ECO21_BUILD)/registers_bad/check.log
	@echo "eco21-registers-bad: failed as expected"

# ------------------------------------------------------------------------------
# Metal-only steps on the 2.0 final database
# ------------------------------------------------------------------------------

# Each step saves ECO21_LAYOUT/STEP.odb and STEP.def under a content stamp.
# The rewiring reads the gate list and the 2.0 final database; the tap
# report, on both cell Liberty files, must pass before any routing.
eco_patch_inputs := $(LAYOUT_DIR)/final.sum $(ECO21_GATES)
eco_route_inputs := $(ECO21_LAYOUT)/taps_signoff.txt $(ECO21_LAYOUT)/taps_kit.txt

# $(1) step, $(2) step before
define eco21_step
$(ECO21_LAYOUT)/$(1).sum: FORCE $(if $(2),$(ECO21_LAYOUT)/$(2).sum) $$($(1)_inputs)
	@mkdir -p $$(@D)
	@{ echo "# $$(PNR_VERSION)"; \
	   echo "# threads $(LAYOUT_THREADS)"; \
	   sha256sum $(if $(2),$(ECO21_LAYOUT)/$(2).sum) flow/eco_metal.tcl $(LAYOUT_COMMON) $$($(1)_inputs); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(ECO21_LAYOUT)/$(1).odb: $(ECO21_LAYOUT)/$(1).sum | $(LAYOUT_DIR)/final.odb
	@echo "eco21: $(1)"
	@start=$$$$(date +%s); \
	if env ECO_STEP=$(subst eco_,,$(1)) ECO_START=$(LAYOUT_DIR)/final.odb ECO_GATES=$(ECO21_GATES) LAYOUT_DIR=$(ECO21_LAYOUT) \
	     $$(PNR) -exit -no_init flow/eco_metal.tcl > $(ECO21_LAYOUT)/$(1).log 2>&1 && \
	   ! grep -Eq '$$(PNR_FAIL)|^Error' $(ECO21_LAYOUT)/$(1).log; then \
	  echo "eco21: $(1) done in $$$$(( $$$$(date +%s) - start )) s"; \
	  grep -E '^eco: ' $(ECO21_LAYOUT)/$(1).log || true; \
	else \
	  rm -f $$@; tail -n 40 $(ECO21_LAYOUT)/$(1).log; echo "eco21: $(1) failed, see $(ECO21_LAYOUT)/$(1).log"; exit 1; \
	fi
endef

$(eval $(call eco21_step,eco_patch,))
$(eval $(call eco21_step,eco_route,eco_patch))

# Lists that the rewiring writes beside its database
$(addprefix $(ECO21_LAYOUT)/,eco_spares.txt eco_taps.txt eco_touched.txt): $(ECO21_LAYOUT)/eco_patch.odb ;

# Tap report on sign-off's and on the kit's cell Liberty, from the 2.0 final
# layout and its parasitics as sign-off extracts them
ECO21_TAP_LIBS_signoff  = $(SIGNOFF_LIBS_SLOW)
ECO21_TAP_LIBS_kit      = $(LAYOUT_LIBS)

$(ECO21_LAYOUT)/taps_%.txt: $(ECO21_LAYOUT)/eco_patch.odb $(LAYOUT_DIR)/final_slow.spef flow/eco_taps.tcl flow/eco_timing.tcl
	@echo "eco21: taps on the $* Liberty"
	@env ECO_START_DEF=$(LAYOUT_DIR)/final.def ECO_START_SPEF=$(LAYOUT_DIR)/final_slow.spef ECO_TAPS=$(ECO21_LAYOUT)/eco_taps.txt \
	  ECO_TAP_REPORT=$@.partial ECO_TAP_LIBRARY=$* ECO_TAP_LIBS='$(ECO21_TAP_LIBS_$*)' \
	  $(OPENROAD) -exit -no_init flow/eco_taps.tcl > $(ECO21_LAYOUT)/taps_$*.log 2>&1 \
	  || { tail -n 20 $(ECO21_LAYOUT)/taps_$*.log; echo "eco21: tap report on the $* Liberty failed"; exit 1; }
	@grep -E '^taps: ' $(ECO21_LAYOUT)/taps_$*.log
	@mv -f $@.partial $@

# The routed step becomes final.odb and final.def, with the DEF's grid vias
# written as shapes as for 2.0. The chains are those of 2.0.
$(ECO21_LAYOUT)/final.odb: $(ECO21_LAYOUT)/eco_route.odb flow/finish.tcl
	cp $(ECO21_LAYOUT)/eco_route.def $(ECO21_LAYOUT)/final.def
	cp $(LAYOUT_DIR)/scan_chains.txt $(ECO21_LAYOUT)/scan_chains.txt
	cp $< $@.partial
	FINISH_STEP=vias LAYOUT_DIR=$(ECO21_LAYOUT) $(PNR) -exit -no_init flow/finish.tcl > $(ECO21_LAYOUT)/final_vias.log 2>&1 \
	  || { tail -n 20 $(ECO21_LAYOUT)/final_vias.log; exit 1; }
	mv -f $@.partial $@

# Make in the ECO's build, with the 2.1 RTL. Settings that the layout files
# export are given again, or the ECO's build would inherit 2.0's.
eco21_make = $(MAKE) --no-print-directory BUILD=$(ECO21_BUILD) LAYOUT_DIR=$(ECO21_LAYOUT) SYNTH_NETLIST=$(ECO21_SYNTH) \
  LAYOUT_NETLIST=$(ECO21_SYNTH) HANDOFF_DIR=$(ECO21_BUILD)/handoff RTL_FILES="$(eco21_rtl)" LAYOUT_FINAL_GIVEN=1

# Picture of the change: the touched nets by layer and the used spare
$(ECO21_LAYOUT)/ddsfw_change.png: $(ECO21_LAYOUT)/final.odb flow/eco_picture.py
	$(PYTHON_EXE) flow/eco_picture.py --def $(ECO21_LAYOUT)/final.def --lef $(CELL_LEF) \
	  --nets $(ECO21_LAYOUT)/eco_touched.txt --spares $(ECO21_LAYOUT)/eco_spares.txt --out $@

.PHONY: eco21 eco21-layout eco21-final eco21-handoff eco21-equiv
eco21: eco21-final eco21-handoff eco21-equiv $(ECO21_LAYOUT)/ddsfw_change.png

eco21-layout: $(ECO21_LAYOUT)/final.odb

eco21-final: eco21-layout $(ECO21_BUILD)/synth.sum
	$(eco21_make) layout-final

eco21-handoff: eco21-final
	$(eco21_make) handoff

# The patched netlist against the 2.1 RTL, in full
eco21-equiv: eco21-layout $(ECO21_BUILD)/synth.sum
	$(eco21_make) $(ECO21_LAYOUT)/final.v
	$(eco21_make) equiv NETLIST=$(ECO21_LAYOUT)/final.v EQUIV_DIR=$(ECO21_BUILD)/equiv_final

# The bad case: the unpatched 2.0 final netlist against the 2.1 RTL must
# fail, and name the counter 11 event register
.PHONY: eco21-equiv-bad
eco21-equiv-bad: $(ECO21_BUILD)/synth.sum $(LAYOUT_DIR)/final.v
	@mkdir -p $(ECO21_BUILD)/equiv_bad
	@if $(eco21_make) equiv NETLIST=$(LAYOUT_DIR)/final.v EQUIV_DIR=$(ECO21_BUILD)/equiv_bad \
	     > $(ECO21_BUILD)/equiv_bad.log 2>&1; then \
	  echo "eco21-equiv-bad: the 2.0 netlist passed as the 2.1 RTL"; exit 1; \
	fi
	@grep -E '$(EQUIV_DIFF_LINES)' $(ECO21_BUILD)/equiv_bad/run.log | cut -c 32- | head -n 4
	@grep -q '$(EQUIV_SUSPECT) u_parser.truncated_event' $(ECO21_BUILD)/equiv_bad/run.log \
	  || { echo "eco21-equiv-bad: failed, but not at the counter 11 event register"; exit 1; }
	@echo "eco21-equiv-bad: failed as expected"

# ------------------------------------------------------------------------------
# Spare checks of release 2.1
# ------------------------------------------------------------------------------

# ECO21_LAYOUT holds the final DEF of the metal-only ECO and its list of used
# spares (eco_spares.txt), ECO21_HANDOFF the netlist view written from it.
# Both files come with the ECO's final database. The floorplan stays that
# of release 2.0.
ECO21_HANDOFF := $(ECO21_BUILD)/handoff
ECO21_SPARES  := $(ECO21_LAYOUT)/eco_spares.txt
ECO21_CHECK   := $(ECO21_HANDOFF)/check

# Names of the used spares, one a line
define eco21_spare_names
awk '!/^[[:space:]]*#/ && NF { print $$2 }' $(1)
endef

# The floorplan check with the ECO's list. Every spare not on the list must
# still be free, and the per-cluster table goes to spare_clusters.txt.
check-floorplan-eco: $(ECO21_LAYOUT)/final.odb $(ECO21_SPARES) $(LAYOUT_DIR)/power_grid.def flow/check_floorplan.tcl
	CHECK_SPARES_USED=$(ECO21_SPARES) CHECK_SPARES_REPORT=$(ECO21_LAYOUT)/spare_clusters.txt \
	  $(call check_floorplan,$(LAYOUT_DIR)/power_grid.def,$(ECO21_LAYOUT)/final.def)

# Two bad cases on the same DEF, each of which must fail on the spares
# alone. Without the list, the used spares are no longer free. With the
# list and tests/cases/spares_used_bad.txt added to it, a free spare is
# named as used.
check-floorplan-eco-bad: $(ECO21_LAYOUT)/final.odb $(ECO21_SPARES) tests/cases/spares_used_bad.txt \
    $(LAYOUT_DIR)/power_grid.def flow/check_floorplan.tcl
	@$(call eco21_spare_names,$(ECO21_SPARES)) > $(ECO21_LAYOUT)/spares_used_names.txt
	@test -s $(ECO21_LAYOUT)/spares_used_names.txt || { echo "check-floorplan-eco-bad: $(ECO21_SPARES) lists no spare"; exit 1; }
	@if $(call check_floorplan,$(LAYOUT_DIR)/power_grid.def,$(ECO21_LAYOUT)/final.def) \
	    > $(ECO21_LAYOUT)/check_floorplan_eco_unlisted.log 2>&1; then \
	  cat $(ECO21_LAYOUT)/check_floorplan_eco_unlisted.log; echo "check-floorplan-eco-bad: the used spares passed without the list"; exit 1; \
	fi
	@grep -E '^FAIL' $(ECO21_LAYOUT)/check_floorplan_eco_unlisted.log
	@grep -qx 'check_floorplan: 1 failed' $(ECO21_LAYOUT)/check_floorplan_eco_unlisted.log
	@grep -E '^FAIL  spare cells ' $(ECO21_LAYOUT)/check_floorplan_eco_unlisted.log | cut -c 30- | tr ';' '\n' \
	  | sed 's/^ *//' > $(ECO21_LAYOUT)/check_floorplan_eco_unlisted.faults
	@if grep -Ev '^spare_[0-9]+_[0-9]+_[a-z0-9_]+/[A-Z0-9_]+ is not (tied|open)$$' $(ECO21_LAYOUT)/check_floorplan_eco_unlisted.faults; then \
	  echo "check-floorplan-eco-bad: the unlisted case failed on other faults"; exit 1; \
	fi
	@if sed 's|/.*||' $(ECO21_LAYOUT)/check_floorplan_eco_unlisted.faults | grep -vxF -f $(ECO21_LAYOUT)/spares_used_names.txt; then \
	  echo "check-floorplan-eco-bad: the unlisted case failed on a spare that the ECO did not use"; exit 1; \
	fi
	@cat $(ECO21_SPARES) tests/cases/spares_used_bad.txt > $(ECO21_LAYOUT)/spares_used_bad.txt
	@if CHECK_SPARES_USED=$(ECO21_LAYOUT)/spares_used_bad.txt \
	    $(call check_floorplan,$(LAYOUT_DIR)/power_grid.def,$(ECO21_LAYOUT)/final.def) \
	    > $(ECO21_LAYOUT)/check_floorplan_eco_badlist.log 2>&1; then \
	  cat $(ECO21_LAYOUT)/check_floorplan_eco_badlist.log; echo "check-floorplan-eco-bad: a free spare passed as used"; exit 1; \
	fi
	@grep -E '^FAIL' $(ECO21_LAYOUT)/check_floorplan_eco_badlist.log
	@grep -qx 'check_floorplan: 1 failed' $(ECO21_LAYOUT)/check_floorplan_eco_badlist.log
	@grep -qx 'FAIL  spare use              spare_5_6_mux2 is listed and its output drives nothing; spare_5_6_mux2 is listed and every input is on a tie' \
	  $(ECO21_LAYOUT)/check_floorplan_eco_badlist.log
	@echo "check-floorplan-eco-bad: failed as expected"

# Read-back of the spares in the netlist view, with the ECO's list
$(ECO21_CHECK):
	mkdir -p $@

handoff-check-eco: eco21-handoff $(ECO21_SPARES) flow/handoff_check.tcl | $(ECO21_CHECK)
	$(call handoff_check_run,HANDOFF_CHECK_STEP=spares HANDOFF_DIR=$(ECO21_HANDOFF) HANDOFF_SPARES_USED=$(ECO21_SPARES) HANDOFF_LIBS='$(handoff_libs_slow)',$(ECO21_CHECK)/spares.tsv,$(ECO21_CHECK)/spares.log)

# The two bad cases of check-floorplan-eco-bad on the netlist view. Every
# fault must be a spare's, and name a used spare or the one added as used.
handoff-check-eco-bad: eco21-handoff $(ECO21_SPARES) tests/cases/spares_used_bad.txt \
    flow/handoff_check.tcl | $(ECO21_CHECK)
	@mkdir -p $(ECO21_CHECK)/bad
	@$(call eco21_spare_names,$(ECO21_SPARES)) > $(ECO21_CHECK)/bad/unlisted_names.txt
	@test -s $(ECO21_CHECK)/bad/unlisted_names.txt || { echo "handoff-check-eco-bad: $(ECO21_SPARES) lists no spare"; exit 1; }
	@cat $(ECO21_SPARES) tests/cases/spares_used_bad.txt > $(ECO21_CHECK)/bad/spares_used_bad.txt
	@$(call eco21_spare_names,tests/cases/spares_used_bad.txt) > $(ECO21_CHECK)/bad/badlist_names.txt
	@for entry in unlisted: badlist:$(ECO21_CHECK)/bad/spares_used_bad.txt; do \
	  IFS=: read -r name list <<< "$$entry"; \
	  log=$(ECO21_CHECK)/bad/$$name.log; \
	  if env HANDOFF_CHECK_STEP=spares HANDOFF_DIR=$(ECO21_HANDOFF) HANDOFF_SPARES_USED=$$list \
	       HANDOFF_LIBS='$(handoff_libs_slow)' HANDOFF_CHECK_OUT=$(ECO21_CHECK)/bad/$$name.tsv \
	       $(PNR) -exit -no_init flow/handoff_check.tcl > $$log 2>&1; then \
	    echo "handoff-check-eco-bad: $$name passed, see $$log"; exit 1; \
	  fi; \
	  grep -m 5 '^FAIL' $$log; \
	  grep -q '^FAIL  spares: ' $$log || { echo "handoff-check-eco-bad: $$name failed without a spare fault, see $$log"; exit 1; }; \
	  if grep '^FAIL' $$log | grep -v '^FAIL  spares: ' | grep .; then \
	    echo "handoff-check-eco-bad: $$name failed on other faults, see $$log"; exit 1; \
	  fi; \
	  if grep '^FAIL' $$log | sed 's|^FAIL  spares: \([^/ ]*\).*|\1|' | grep -vxF -f $(ECO21_CHECK)/bad/$${name}_names.txt | grep .; then \
	    echo "handoff-check-eco-bad: $$name failed on a spare that it does not spoil, see $$log"; exit 1; \
	  fi; \
	  echo "handoff-check-eco-bad: $$name failed as expected"; \
	done

# The whole read-back of the 2.1 views, in the ECO's build, with the list
handoff-check-eco-views: eco21-handoff $(ECO21_SPARES)
	$(eco21_make) handoff-check HANDOFF_SPARES_USED=$(ECO21_SPARES)

.PHONY: check-floorplan-eco check-floorplan-eco-bad handoff-check-eco handoff-check-eco-bad handoff-check-eco-views

# ------------------------------------------------------------------------------
# Testbench and unit benches of 2.1
# ------------------------------------------------------------------------------

ECO21_BENCH_FILES = $(ECO21_SRC)/model/ddsfw_model.sv $(ECO21_SRC)/tb/ddsfw_frames.sv $(ECO21_SRC)/tb/ddsfw_tb.sv
ECO21_UNITS       = UNITS_BENCH=$(ECO21_SRC)/tests/units \
  UNITS_SOURCES="$(ECO21_SRC)/tb/ddsfw_frames.sv $(ECO21_SRC)/model/ddsfw_model.sv $(ECO21_SRC)/tests/units/ddsfw_unit_words.sv $(ECO21_SRC)/tests/units/ddsfw_unit_harness.sv"

.PHONY: eco21-bench eco21-bench-old eco21-units
eco21-bench: $(ECO21_SRC)/design.json
	$(eco21_make) bench BENCH_FILES="$(ECO21_BENCH_FILES)" BENCH_DESIGN=$(ECO21_SRC)/design.json

eco21-units: $(ECO21_SRC)/design.json
	$(eco21_make) units units-bad $(ECO21_UNITS)

# The new cases of the counter rule fail on the 2.0 RTL, and those of the
# model repairs with the 2.0 model, each run on its own message
ECO21_OLD_RTL_CASES   := parse:'BENCH ERROR .*: counter 11 moved by 0, stated 1'
ECO21_OLD_MODEL_CASES := discovery:'BENCH ERROR .*frame [0-9]+ \(walk behind a runaway (SEDP|SPDP|inline QoS) list\): expected' \
                         parse:'BENCH ERROR .*frame [0-9]+ \(octetsToInlineQos (12 behind a permitted DATA|0, big-endian|15 with an inline QoS list|4 in an SPDP announcement)\): expected'

# $(1) kind, $(2) run:message list, $(3) RTL files, $(4) bench files
define eco21_old_runs
@for entry in $(2); do \
  run=$${entry%%:*}; message=$${entry#*:}; \
  folder=$(ECO21_BUILD)/bench_old/$(1)_$$run; \
  if $(MAKE) --no-print-directory bench BUILD=$(ECO21_BUILD)/old BENCH_DIR=$$folder RTL_FILES="$(3)" \
       BENCH_FILES="$(4)" BENCH_DESIGN=$(ECO21_SRC)/design.json BENCH_ARGS=+test=$$run > $$folder.log 2>&1; then \
    echo "eco21-bench-old: run $$run passed with the 2.0 $(1)"; exit 1; \
  fi; \
  grep -m 1 -E "$$message" $$folder/test-$$run.log \
    || { tail -n 20 $$folder.log; echo "eco21-bench-old: run $$run failed without '$$message'"; exit 1; }; \
  echo "eco21-bench-old: run $$run fails with the 2.0 $(1), as it must"; \
done
endef

eco21-bench-old: $(ECO21_SRC)/design.json
	@mkdir -p $(ECO21_BUILD)/bench_old
	$(call eco21_old_runs,RTL,$(ECO21_OLD_RTL_CASES),$(RTL_FILES),$(ECO21_BENCH_FILES))
	$(call eco21_old_runs,model,$(ECO21_OLD_MODEL_CASES),$(eco21_rtl),model/ddsfw_model.sv $(ECO21_SRC)/tb/ddsfw_frames.sv $(ECO21_SRC)/tb/ddsfw_tb.sv)

# ------------------------------------------------------------------------------
# Sign-off of release 2.1
# ------------------------------------------------------------------------------

# The project's own checks on 2.1, each run even when one before it fails.
# The stage margins of requirement 12 have no stage of 2.1 to judge, since
# placement, tree and global route are those of 2.0.
ECO21_TIMING := TIMING_LAYOUT=$(ECO21_LAYOUT) TIMING_SIGNOFF=$(ECO21_SIGNOFF)/full KIT_TIMING_DIR=$(ECO21_BUILD)/kit_timing \
  KIT_TIMING_BAD_DIR=$(ECO21_BUILD)/kit_timing_bad
ECO21_CHECKS := "eco21-registers eco21-registers-bad" \
                "eco21-equiv eco21-equiv-bad" \
                "eco21-units" \
                "eco21-bench eco21-bench-old" \
                "check-floorplan-eco check-floorplan-eco-bad" \
                "handoff-check-eco handoff-check-eco-bad handoff-check-eco-views" \
                "eco21-handoff-bad" \
                "eco21-scan" \
                "eco21-xcheck" \
                "rc-correlate-eco21" \
                "eco21-timer" \
                "eco21-kit-timing"

.PHONY: eco21-checks eco21-scan eco21-xcheck eco21-handoff-bad eco21-timer eco21-kit-timing rc-correlate-eco21 \
        signoff-2.1 release-2.1 drc-extra-2.1
eco21-checks: eco21
	@status=0; \
	for targets in $(ECO21_CHECKS); do \
	  $(MAKE) --no-print-directory $$targets || { echo "eco21-checks: $$targets FAILED"; status=1; }; \
	done; \
	exit $$status

# Scan shift through the chains of 2.0 on the 2.1 netlist
eco21-scan: eco21-layout
	$(eco21_make) scan-sim scan-sim-bad SCAN_NETLIST=$(ECO21_LAYOUT)/final.v

eco21-xcheck: $(ECO21_BUILD)/synth.sum
	$(eco21_make) xcheck xcheck-bad XCHECK_BENCH="$(ECO21_SRC)/tb/ddsfw_frames.sv tests/xcheck/ddsfw_xcheck_tb.sv"

eco21-handoff-bad: eco21-handoff
	$(eco21_make) handoff-check-bad

eco21-timer: eco21-final
	$(eco21_make) timer-compare timer-compare-bad $(ECO21_TIMING)

eco21-kit-timing: eco21-final
	$(eco21_make) kit-timing kit-timing-bad $(ECO21_TIMING)

# Requirement 11 on 2.1: the estimate of the global route stage that the
# layout was routed from, which is that of 2.0, against the extraction of
# 2.1 on its 200 worst setup paths. A global route made afresh on the final
# placement reads 2 of the 200 paths beyond 5 %, on 2.0 as on 2.1
# (runs/eco_release_2_1.rst, section 5).
rc-correlate-eco21: eco21-final $(LAYOUT_DIR)/grt.odb
	CORRELATE_DIR=$(ECO21_LAYOUT) CORRELATE_STAGE=final $(PNR) -exit -no_init flow/rc_correlate.tcl
	CORRELATE_DIR=$(ECO21_LAYOUT) CORRELATE_STAGE=grt CORRELATE_DB=$(LAYOUT_DIR)/grt.odb CORRELATE_RC=$(RC_TABLE) \
	  $(PNR) -exit -no_init flow/rc_correlate.tcl

signoff-2.1: eco21 eco21-registers
	status=0; \
	$(SIGNOFF) run $(ECO21_CONFIG) --record --out $(ECO21_SIGNOFF)/full || status=1; \
	$(MAKE) --no-print-directory eco21-checks || status=1; \
	exit $$status

release-2.1: eco21
	$(SIGNOFF) run $(ECO21_CONFIG) --release --out $(ECO21_SIGNOFF)/release

# The kit's extra DRC rules on the 2.1 GDS, alone
ECO21_EXTRA_DRC_CONFIG := $(ECO21_BUILD)/extra_drc/$(notdir $(ECO21_CONFIG))

drc-extra-2.1: eco21-final
	@mkdir -p $(dir $(ECO21_EXTRA_DRC_CONFIG))
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ECO21_CONFIG) > $(ECO21_EXTRA_DRC_CONFIG)
	grep -qx 'extra_rules = true' $(ECO21_EXTRA_DRC_CONFIG)
	$(SIGNOFF) run $(ECO21_EXTRA_DRC_CONFIG) --only drc --out $(ECO21_SIGNOFF)/drc_extra

endif
