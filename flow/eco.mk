# ==============================================================================
# eco.mk  Release 1.1 as a functional ECO on release 1.0
# ==============================================================================

# Included after flow/finish.mk. The released layout is built as for 1.0, or
# taken as it is when its stamps still hold, and the change is made on its
# final database.

# ------------------------------------------------------------------------------
# Changed sources
# ------------------------------------------------------------------------------

ECO_BUILD     := build/ddsfw_eco

# The make calls below that build in the ECO's folder see none of these
# rules, so that its netlist and final database have one rule each
ifneq ($(BUILD),$(ECO_BUILD))

ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_SRC       := $(ECO_BUILD)/src
ECO_LAYOUT    := $(ECO_BUILD)/layout
ECO_TREE      := rtl model tb doc/interface.rst design.json
ECO_CONFIG    := signoff/ddsfw_eco.toml
ECO_SIGNOFF   := build/signoff/eco

# The copy is made again when the patches or the released sources change
$(ECO_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $$(git ls-files $(ECO_TREE) 2>/dev/null || find $(ECO_TREE) -type f | sort) > $@.new
	$(call update_stamp,$@)

# design.json names its files from the project's root, so the copy's own
# list is rewritten to point into the copy
$(ECO_SRC)/design.json: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 flow/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC)
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# ------------------------------------------------------------------------------
# Synthesis of the changed RTL and the changed registers
# ------------------------------------------------------------------------------

# Packages first, then the modules in name order, as for the released RTL.
# The list is taken when the copy exists.
ECO_SYNTH     := $(ECO_BUILD)/synth/ddsfw.v

# Synthesis is asked every time and does nothing when its stamp holds. The
# netlist's own stamp then decides what follows.
$(ECO_BUILD)/synth.sum: FORCE $(ECO_SRC)/design.json
	@files="$$(LC_ALL=C ls $(ECO_SRC)/rtl/*_pkg.sv) $$(LC_ALL=C ls $(ECO_SRC)/rtl/*.sv | grep -v '_pkg\.sv$$')"; \
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$$(echo $$files)"
	@sha256sum $(ECO_SYNTH) > $@.new
	$(call update_stamp,$@)

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth.sum

# Register inputs whose function differs between the released and the
# changed netlist, by proof
$(ECO_LAYOUT)/points.txt: $(ECO_BUILD)/synth.sum $(SYNTH_NETLIST) $(EQUIV_POINTS_SCRIPT)
	@mkdir -p $(@D)
	$(EQUIV_POINTS) $(SYNTH_SETTINGS) $(SYNTH_NETLIST) $(ECO_SYNTH) $(ECO_LAYOUT)/points $@ \
	  > $(ECO_LAYOUT)/points.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/points.log; exit 1; }
	@echo "eco: $$(grep -cv '^#' $@) changed register inputs"

# The new cones, as far as the released layout lacks them
ECO_LEFS := $(CELL_LEF) $(MACRO_LEFS)

$(ECO_LAYOUT)/eco_cone.tcl: $(ECO_LAYOUT)/points.txt $(ECO_BUILD)/synth.sum $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.v flow/eco_cone.py
	python3 flow/eco_cone.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --layout $(LAYOUT_DIR)/final.v \
	  --points $< --lef $(ECO_LEFS) --tcl $@ --report $(ECO_LAYOUT)/eco_cone.txt

.PHONY: eco-cone
eco-cone: $(ECO_LAYOUT)/eco_cone.tcl

# ------------------------------------------------------------------------------
# Layout steps
# ------------------------------------------------------------------------------

# Each step saves ECO_LAYOUT/STEP.odb and STEP.def, with a content stamp as
# the layout stages have. The first step starts from the released database.
# After routing, each repair round times the routed change with parasitics
# extracted as sign-off extracts them, and routes what it changed. Hold is
# repaired last, at the fast corner.
ECO_LAST_REPAIR := eco_hold

eco_netlist_inputs := $(ECO_LAYOUT)/eco_cone.tcl $(LAYOUT_DIR)/final.sum $(LAYOUT_DIR)/scan_chains.txt
eco_place_inputs   :=
eco_route_inputs   :=
final_eco_inputs   :=

# $(1) step, $(2) step before, $(3) settings
define eco_step
$(ECO_LAYOUT)/$(1).sum: FORCE $(if $(2),$(ECO_LAYOUT)/$(2).sum) $($(1)_inputs)
	@mkdir -p $$(@D)
	@{ echo "# $$(PNR_VERSION)"; \
	   echo "# threads $(LAYOUT_THREADS) $(3)"; \
	   sha256sum $(if $(2),$(ECO_LAYOUT)/$(2).sum) flow/eco_patch.tcl flow/eco_timing.tcl $(LAYOUT_COMMON) \
	     $$(ECO_LIBS_SLOW) $$(ECO_LIBS_FAST) $($(1)_inputs); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).sum $(if $(2),| $(ECO_LAYOUT)/$(2).odb,$(LAYOUT_DIR)/final.odb)
	@echo "eco: $(1)"
	@start=$$$$(date +%s); \
	if env $(3) ECO_START=$(LAYOUT_DIR)/final.odb ECO_CONE=$(ECO_LAYOUT)/eco_cone.tcl ECO_SCAN_PLAN=$(LAYOUT_DIR)/scan_chains.txt \
	     LAYOUT_DIR=$(ECO_LAYOUT) \
	     $$(PNR) -exit -no_init flow/eco_patch.tcl > $(ECO_LAYOUT)/$(1).log 2>&1 && \
	   ! grep -Eq '$$(PNR_FAIL)|^Error' $(ECO_LAYOUT)/$(1).log; then \
	  echo "eco: $(1) done in $$$$(( $$$$(date +%s) - start )) s"; \
	  grep -E '^eco: ' $(ECO_LAYOUT)/$(1).log || true; \
	else \
	  rm -f $$@; tail -n 40 $(ECO_LAYOUT)/$(1).log; echo "eco: $(1) failed, see $(ECO_LAYOUT)/$(1).log"; exit 1; \
	fi
endef

# Parasitics of a step's DEF, extracted as sign-off extracts
$(ECO_LAYOUT)/%_spef/signoff_slow.spef: $(ECO_LAYOUT)/%.odb flow/eco_timing.tcl flow/timer_compare.tcl
	@mkdir -p $(@D)
	COMPARE_STEP=spef COMPARE_DIR=$(@D) COMPARE_DEF=$(ECO_LAYOUT)/$*.def \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -exit -no_init flow/timer_compare.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -n 20 $(@D)/extract.log; exit 1; }

eco_spef = $(ECO_LAYOUT)/$(1)_spef/signoff_slow.spef
eco_repair1_inputs := $(call eco_spef,eco_route)
eco_repair2_inputs := $(call eco_spef,eco_repair1)
eco_hold_inputs    := $(call eco_spef,eco_repair2) $(LAYOUT_KIT_LISTS)/hold_cells.txt

$(eval $(call eco_step,eco_netlist,,ECO_STEP=netlist))
$(eval $(call eco_step,eco_place,eco_netlist,ECO_STEP=place))
$(eval $(call eco_step,eco_route,eco_place,ECO_STEP=route))
$(eval $(call eco_step,eco_repair1,eco_route,ECO_STEP=repair ECO_REPAIR_FROM=eco_route ECO_REPAIR_TO=eco_repair1 \
  ECO_SPEF_SLOW=$(call eco_spef,eco_route)))
$(eval $(call eco_step,eco_repair2,eco_repair1,ECO_STEP=repair ECO_REPAIR_FROM=eco_repair1 ECO_REPAIR_TO=eco_repair2 \
  ECO_SPEF_SLOW=$(call eco_spef,eco_repair1)))
$(eval $(call eco_step,eco_hold,eco_repair2,ECO_STEP=hold ECO_REPAIR_FROM=eco_repair2 ECO_REPAIR_TO=eco_hold \
  ECO_SPEF_FAST=$(ECO_LAYOUT)/eco_repair2_spef/signoff_fast.spef))
$(eval $(call eco_step,final_eco,$(ECO_LAST_REPAIR),ECO_STEP=fill ECO_FILL_FROM=$(ECO_LAST_REPAIR)))

# The last step is copied to final.odb and final.def, and the DEF's grid
# vias are written as shapes as for the released layout. Extraction, timing,
# the GDS, the picture and the views then follow with the rules of the
# released layout, in the ECO's build, with final.odb taken as made here
# (LAYOUT_FINAL_GIVEN).
$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final_eco.odb flow/finish.tcl
	cp $(ECO_LAYOUT)/final_eco.def $(ECO_LAYOUT)/final.def
	cp $< $@.partial
	FINISH_STEP=vias LAYOUT_DIR=$(ECO_LAYOUT) $(PNR) -exit -no_init flow/finish.tcl > $(ECO_LAYOUT)/final_vias.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT)/final_vias.log; exit 1; }
	mv -f $@.partial $@

# Make in the ECO's build, with the changed RTL. Settings that the layout
# files export are given again, or the ECO's build would inherit 1.0's.
eco_make = files="$$(LC_ALL=C ls $(ECO_SRC)/rtl/*_pkg.sv) $$(LC_ALL=C ls $(ECO_SRC)/rtl/*.sv | grep -v '_pkg\.sv$$')"; \
  $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) LAYOUT_DIR=$(ECO_LAYOUT) SYNTH_NETLIST=$(ECO_SYNTH) \
    LAYOUT_NETLIST=$(ECO_SYNTH) HANDOFF_DIR=$(ECO_BUILD)/handoff RTL_FILES="$$(echo $$files)" LAYOUT_FINAL_GIVEN=1

.PHONY: eco eco-layout eco-final eco-handoff eco-equiv eco-checks eco-signoff eco-release eco-frozen rc-correlate-eco
eco: eco-final eco-handoff eco-equiv

eco-layout: $(ECO_LAYOUT)/final.odb

eco-final: eco-layout
	$(eco_make) layout-final

eco-handoff: eco-final
	$(eco_make) handoff

# The ECO's final netlist against the changed synthesized netlist, register
# by register, where only the scan outputs may differ, and then against the
# changed RTL, as the released netlists were proved
eco-equiv: eco-layout
	$(eco_make) $(ECO_LAYOUT)/final.v
	$(EQUIV_POINTS) $(SYNTH_SETTINGS) $(ECO_SYNTH) $(ECO_LAYOUT)/final.v $(ECO_BUILD)/equiv_points $(ECO_BUILD)/equiv_points.txt \
	  > $(ECO_BUILD)/equiv_points.log 2>&1 || { tail -n 20 $(ECO_BUILD)/equiv_points.log; exit 1; }
	@if grep -v '^#' $(ECO_BUILD)/equiv_points.txt | grep -vE '^scan_out\[[0-7]\]$$'; then \
	  echo "eco-equiv: the ECO's netlist differs from the changed netlist at the points above"; exit 1; fi
	@echo "eco-equiv: the ECO's netlist equals the changed netlist at every register and output but scan_out"
	$(eco_make) equiv NETLIST=$(ECO_LAYOUT)/final.v EQUIV_DIR=$(ECO_BUILD)/equiv_final

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# The changed bench on the changed RTL passes every run, and on the released
# RTL its new cases fail: the wildcard permits in the config run and the
# counter 10 cases in the parse run, each on its own message
ECO_BENCH_FILES = $(ECO_SRC)/model/ddsfw_model.sv $(ECO_SRC)/tb/ddsfw_frames.sv $(ECO_SRC)/tb/ddsfw_tb.sv
ECO_OLD_CASES   := config:'BENCH ERROR .*wildcard permit' parse:'BENCH ERROR .*counter 10 moved by'

.PHONY: eco-bench eco-bench-old
eco-bench: $(ECO_SRC)/design.json
	$(eco_make) bench BENCH_FILES="$(ECO_BENCH_FILES)"

eco-bench-old: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_BUILD)/bench_old
	@for entry in $(ECO_OLD_CASES); do \
	  run=$${entry%%:*}; message=$${entry#*:}; \
	  folder=$(ECO_BUILD)/bench_old/$$run; \
	  if $(MAKE) --no-print-directory bench BUILD=$(ECO_BUILD)/old BENCH_DIR=$$folder \
	       BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_ARGS=+test=$$run > $$folder.log 2>&1; then \
	    echo "eco-bench-old: run $$run passed on the released RTL"; exit 1; \
	  fi; \
	  grep -m 1 -E "$$message" $$folder/test-$$run.log \
	    || { tail -n 20 $$folder.log; echo "eco-bench-old: run $$run failed without '$$message'"; exit 1; }; \
	  echo "eco-bench-old: run $$run fails on the released RTL, as it must"; \
	done

# ------------------------------------------------------------------------------
# Frozen list
# ------------------------------------------------------------------------------

# The cells that the ECO takes out and the registers it adds are named in
# signoff/ddsfw_eco_frozen.toml, which is written from the ECO's own lists
# and committed. The check fails when the committed file no longer matches.
ECO_FROZEN := signoff/ddsfw_eco_frozen.toml

$(ECO_BUILD)/ddsfw_eco_frozen.toml: $(ECO_LAYOUT)/final.odb flow/eco_frozen.py
	python3 flow/eco_frozen.py --layout $(ECO_LAYOUT) --start $(LAYOUT_DIR)/final.def --out $@

eco-frozen: $(ECO_BUILD)/ddsfw_eco_frozen.toml
	@if cmp -s $< $(ECO_FROZEN); then echo "eco-frozen: $(ECO_FROZEN) matches the ECO"; \
	else diff $(ECO_FROZEN) $< | head -20; echo "eco-frozen: $(ECO_FROZEN) differs from the ECO, copy $< over it"; exit 1; fi

# ------------------------------------------------------------------------------
# Sign-off of release 1.1
# ------------------------------------------------------------------------------

# The project's own checks on the ECO, each run even when one before it
# fails. The floorplan check reads the released floorplan with the ECO's
# placement. The stage margins of requirement 12 have no ECO stage to
# judge (placement, tree and global route are those of 1.0).
ECO_CHECKS := "units units-bad" \
              "scan-sim scan-sim-bad SCAN_NETLIST=$(ECO_LAYOUT)/final.v" \
              "xcheck xcheck-bad" \
              "handoff-check handoff-check-bad" \
              "timer-compare timer-compare-bad TIMER_LAYOUT=$(ECO_LAYOUT) TIMER_SIGNOFF=$(ECO_SIGNOFF)/full/timing/func"

eco-checks: eco-frozen
	@status=0; \
	for targets in $(ECO_CHECKS); do \
	  $(eco_make) $$targets || { echo "eco-checks: $$targets FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-bench eco-bench-old || { echo "eco-checks: eco-bench eco-bench-old FAILED"; status=1; }; \
	CHECK_FLOORPLAN_DEF=$(LAYOUT_DIR)/power_grid.def CHECK_PLACED_DEF=$(ECO_LAYOUT)/final.def \
	  $(PNR) -exit -no_init flow/check_floorplan.tcl || { echo "eco-checks: check-floorplan FAILED"; status=1; }; \
	$(MAKE) --no-print-directory rc-correlate-eco || { echo "eco-checks: rc-correlate-eco FAILED"; status=1; }; \
	exit $$status

# Requirement 11 on the ECO: the estimate of a global route of the final
# placement against extraction, on its 200 worst setup paths
rc-correlate-eco: eco-final
	CORRELATE_DIR=$(ECO_LAYOUT) CORRELATE_STAGE=final $(PNR) -exit -no_init flow/rc_correlate.tcl
	CORRELATE_DIR=$(ECO_LAYOUT) CORRELATE_STAGE=grt CORRELATE_DB=$(ECO_LAYOUT)/final.odb CORRELATE_RC=$(RC_TABLE) \
	  $(PNR) -exit -no_init flow/rc_correlate.tcl

eco-signoff: eco
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) --record --out $(ECO_SIGNOFF)/full || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

eco-release: eco
	$(SIGNOFF) run $(ECO_CONFIG) --release --out $(ECO_SIGNOFF)/release

endif
