# ==============================================================================
# releases.mk  Rebuild and sign-off of releases 1.0 to 3.1
# ==============================================================================

# Included after the layout files. Each older release is built from a
# worktree of its commit, in that worktree's own build folder, so that the
# sources, constraints and flow of the root never reach them. They are
# signed off from the project's root, where the lock holds, with
# configurations that point into the worktree. A worktree needs the
# repository's history, so these targets need a full clone.

# ------------------------------------------------------------------------------
# Worktree
# ------------------------------------------------------------------------------

RELEASE_COMMIT  := af744d94ef407ef2e8fff0805220e46972516295
RELEASE_SRC     := build/release
RELEASE_VIEWS   := build/release_views
RELEASE_BUILD   := $(RELEASE_SRC)/build
RELEASE_SIGNOFF := $(RELEASE_BUILD)/signoff

# Final DEF and GDS of each release, sha256, as released
RELEASE_1_0_DEF := f3fc718c32345d692a24af0fe4c54b95541ef07cbb92296b44740655dc8ec706
RELEASE_1_0_GDS := c2ef7bd7464467040bb62ef882dfded66509e0b9edb7f283fefb2051e998501a
RELEASE_1_1_DEF := 39be12c5739ea79e4f38de91c237327c3cde7427a0720e1608c88201ef44cf4c
RELEASE_1_1_GDS := d2d441e1ba4e261d7429aa9cadc1e6a8109ba134aaafd4ab6b92b69b7a88d11f

# Make in the worktree with none of the settings that this build exports
RELEASE_UNSET := MAKEFLAGS MFLAGS MAKELEVEL ECO_LIBS_SLOW ECO_LIBS_FAST LAYOUT_LIBS_FAST LAYOUT_RCX_RULES \
                 HANDOFF_DIR LAYOUT_TOP LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_KIT_LISTS LAYOUT_THREADS \
                 LAYOUT_TECH_LEF LAYOUT_LEFS LAYOUT_LIBS LAYOUT_KIT_RC
release_make = env $(addprefix -u ,$(RELEASE_UNSET)) make -C $(RELEASE_SRC) --no-print-directory

# A worktree at another commit is an error, never moved
$(RELEASE_SRC)/Makefile:
	@mkdir -p $(dir $(RELEASE_SRC))
	git worktree prune
	git worktree add --detach $(RELEASE_SRC) $(RELEASE_COMMIT)

.PHONY: release-src
release-src: $(RELEASE_SRC)/Makefile
	@test "$$(git -C $(RELEASE_SRC) rev-parse HEAD)" = $(RELEASE_COMMIT) \
	  || { echo "release-src: $(RELEASE_SRC) is not at $(RELEASE_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(RELEASE_SRC) status --porcelain)" \
	  || { echo "release-src: $(RELEASE_SRC) has local changes"; exit 1; }

# ------------------------------------------------------------------------------
# Views for sign-off from the root
# ------------------------------------------------------------------------------

# The design files, mode constraints and frozen start name their files from
# the worktree's root. Copies that name them from the project's root are
# written here, with nothing else changed.
RELEASE_SDCS := $(addprefix $(RELEASE_VIEWS)/constraints/,ddsfw_func.sdc ddsfw_shift.sdc)

$(RELEASE_VIEWS)/ddsfw_1_0.json: release-src flow/eco_design.py
	@mkdir -p $(@D)
	cp $(RELEASE_SRC)/design.json $@
	python3 flow/eco_design.py $@ $(RELEASE_SRC)

$(RELEASE_VIEWS)/ddsfw_1_1.json: release-1.1-layout flow/eco_design.py
	@mkdir -p $(@D)
	cp $(RELEASE_BUILD)/ddsfw_eco/src/design.json $@
	python3 flow/eco_design.py $@ $(RELEASE_SRC)

$(RELEASE_VIEWS)/constraints/%.sdc: release-src
	@mkdir -p $(@D)
	sed 's|^source constraints/|source $(RELEASE_SRC)/constraints/|' $(RELEASE_SRC)/constraints/$*.sdc > $@
	grep -q '^source $(RELEASE_SRC)/constraints/ddsfw_ports.sdc$$' $@

$(RELEASE_VIEWS)/ddsfw_eco_frozen.toml: release-src
	@mkdir -p $(@D)
	sed 's|^start  = "build/|start  = "$(RELEASE_BUILD)/|' $(RELEASE_SRC)/signoff/ddsfw_eco_frozen.toml > $@
	grep -q '^start  = "$(RELEASE_BUILD)/ddsfw/layout/final.def"$$' $@

.PHONY: release-views
release-views: $(RELEASE_VIEWS)/ddsfw_1_0.json $(RELEASE_SDCS)

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

# $(1) file, $(2) sha256 as released
define release_hash
@echo "$(2)  $(1)" | sha256sum --check --quiet \
  || { echo "release: $(1) differs from the released file"; sha256sum $(1); exit 1; }
@echo "release: $(1) is the released file"
endef

.PHONY: release-1.0-layout release-1.1-layout
release-1.0-layout: release-src
	$(release_make) finish
	$(call release_hash,$(RELEASE_BUILD)/ddsfw/layout/final.def,$(RELEASE_1_0_DEF))
	$(call release_hash,$(RELEASE_BUILD)/ddsfw/layout/final.gds,$(RELEASE_1_0_GDS))

release-1.1-layout: release-1.0-layout
	$(release_make) eco
	$(call release_hash,$(RELEASE_BUILD)/ddsfw_eco/layout/final.def,$(RELEASE_1_1_DEF))
	$(call release_hash,$(RELEASE_BUILD)/ddsfw_eco/layout/final.gds,$(RELEASE_1_1_GDS))

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# A rebuild is judged against the recorded figures of its release and never
# records. The sign-off folders lie where the release's own checks read them.
RELEASE_1_0_CONFIG := signoff/ddsfw.toml
RELEASE_1_1_CONFIG := signoff/ddsfw_eco.toml

.PHONY: signoff-1.0 eco-signoff eco-release release-own-checks-1.0 release-own-checks-1.1
signoff-1.0: release-1.0-layout release-views
	status=0; \
	$(SIGNOFF) run $(RELEASE_1_0_CONFIG) --out $(RELEASE_SIGNOFF)/full || status=1; \
	$(MAKE) --no-print-directory release-own-checks-1.0 || status=1; \
	exit $$status

release-own-checks-1.0: release-src
	$(release_make) own-checks

eco-signoff: release-1.1-layout release-views $(RELEASE_VIEWS)/ddsfw_1_1.json $(RELEASE_VIEWS)/ddsfw_eco_frozen.toml
	status=0; \
	$(SIGNOFF) run $(RELEASE_1_1_CONFIG) --out $(RELEASE_SIGNOFF)/eco/full || status=1; \
	$(MAKE) --no-print-directory release-own-checks-1.1 || status=1; \
	exit $$status

release-own-checks-1.1: release-src
	$(release_make) eco-checks

eco-release: release-1.1-layout release-views $(RELEASE_VIEWS)/ddsfw_1_1.json $(RELEASE_VIEWS)/ddsfw_eco_frozen.toml
	$(SIGNOFF) run $(RELEASE_1_1_CONFIG) --release --out $(RELEASE_SIGNOFF)/eco/release

# The kit's extra DRC rules on the GDS of release 1.1, which its sign-off
# leaves out. The configuration is copied with only that setting changed.
RELEASE_EXTRA_DRC_CONFIG := $(RELEASE_VIEWS)/ddsfw_eco_extra_drc.toml

.PHONY: drc-extra-1.1
drc-extra-1.1: release-1.1-layout release-views $(RELEASE_VIEWS)/ddsfw_1_1.json $(RELEASE_VIEWS)/ddsfw_eco_frozen.toml
	sed 's/^extra_rules = false$$/extra_rules = true/' $(RELEASE_1_1_CONFIG) > $(RELEASE_EXTRA_DRC_CONFIG)
	grep -qx 'extra_rules = true' $(RELEASE_EXTRA_DRC_CONFIG)
	$(SIGNOFF) run $(RELEASE_EXTRA_DRC_CONFIG) --only drc --out $(RELEASE_SIGNOFF)/eco/drc_extra

# The grade keeps the pins of release 1.0. Their table is generated from the
# 1.0 layout and committed, so that the grade's layout needs no 1.0 build.
.PHONY: pins-release
pins-release: release-1.0-layout flow/pin_list.py
	python3 flow/pin_list.py --def $(RELEASE_BUILD)/ddsfw/layout/final.def --commit $(shell git rev-parse --short=7 $(RELEASE_COMMIT)) \
	  --out flow/pins_release.tcl

# ==============================================================================
# Releases 2.0 and 2.1
# ==============================================================================

# Release 2.0 is the speed grade and 2.1 its metal-only change, both as they
# stood at the last commit before 2.1 was folded into the sources. Their
# worktree builds 2.0 with make finish and 2.1 with make eco21, each in its
# own folder under the worktree's build/.
RELEASE2_COMMIT  := 8664fec788455c541724bbaff4b2ec700fa8c7cd
RELEASE2_SRC     := build/release_2
RELEASE2_VIEWS   := build/release_views_2
RELEASE2_BUILD   := $(RELEASE2_SRC)/build
RELEASE2_SIGNOFF := $(RELEASE2_BUILD)/signoff

RELEASE_2_0_DEF := 68e65f3965fe5350741b1d4cd8460983b06ad9a32ee051fe2ffda31efe9e627c
RELEASE_2_0_GDS := c64ad9f515d3dc63114869a24d727ffa26d1f292c8cfbda4852efdcf01897de5
RELEASE_2_1_DEF := 5bc6fb6367ffb9bfd22ecf8fc09e0798f7e23bcc33790c6ae59a829e130281a5
RELEASE_2_1_GDS := c5197c67b612d071a25b5072a24f1486bf76b84f94199764e876eebf7489e838

release2_make = env $(addprefix -u ,$(RELEASE_UNSET)) make -C $(RELEASE2_SRC) --no-print-directory

$(RELEASE2_SRC)/Makefile:
	@mkdir -p $(dir $(RELEASE2_SRC))
	git worktree prune
	git worktree add --detach $(RELEASE2_SRC) $(RELEASE2_COMMIT)

.PHONY: release2-src
release2-src: $(RELEASE2_SRC)/Makefile
	@test "$$(git -C $(RELEASE2_SRC) rev-parse HEAD)" = $(RELEASE2_COMMIT) \
	  || { echo "release2-src: $(RELEASE2_SRC) is not at $(RELEASE2_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(RELEASE2_SRC) status --porcelain)" \
	  || { echo "release2-src: $(RELEASE2_SRC) has local changes"; exit 1; }

# ------------------------------------------------------------------------------
# Views for sign-off from the root
# ------------------------------------------------------------------------------

# 2.0 takes the worktree's sources, 2.1 the patched copy that its build
# makes; both take the worktree's mode constraints
RELEASE2_SDCS := $(addprefix $(RELEASE2_VIEWS)/constraints/,ddsfw_func.sdc ddsfw_shift.sdc)

$(RELEASE2_VIEWS)/ddsfw_2_0.json: release2-src flow/eco_design.py
	@mkdir -p $(@D)
	cp $(RELEASE2_SRC)/design.json $@
	python3 flow/eco_design.py $@ $(RELEASE2_SRC)

$(RELEASE2_VIEWS)/ddsfw_2_1.json: release-2.1-layout flow/eco_design.py
	@mkdir -p $(@D)
	cp $(RELEASE2_BUILD)/ddsfw_133_eco/src/design.json $@
	python3 flow/eco_design.py $@ $(RELEASE2_SRC)
	grep -q '"$(RELEASE2_BUILD)/ddsfw_133_eco/src/rtl/ddsfw_parser.sv"' $@

$(RELEASE2_VIEWS)/constraints/%.sdc: release2-src
	@mkdir -p $(@D)
	sed 's|^source constraints/|source $(RELEASE2_SRC)/constraints/|' $(RELEASE2_SRC)/constraints/$*.sdc > $@
	grep -q '^source $(RELEASE2_SRC)/constraints/ddsfw_ports.sdc$$' $@

.PHONY: release2-views
release2-views: $(RELEASE2_VIEWS)/ddsfw_2_0.json $(RELEASE2_SDCS)

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

.PHONY: release-2.0-layout release-2.1-layout
release-2.0-layout: release2-src
	$(release2_make) finish
	$(call release_hash,$(RELEASE2_BUILD)/ddsfw_133/layout/final.def,$(RELEASE_2_0_DEF))
	$(call release_hash,$(RELEASE2_BUILD)/ddsfw_133/layout/final.gds,$(RELEASE_2_0_GDS))

release-2.1-layout: release-2.0-layout
	$(release2_make) eco21 eco21-registers
	$(call release_hash,$(RELEASE2_BUILD)/ddsfw_133_eco/layout/final.def,$(RELEASE_2_1_DEF))
	$(call release_hash,$(RELEASE2_BUILD)/ddsfw_133_eco/layout/final.gds,$(RELEASE_2_1_GDS))

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The sign-off folders lie where the worktree's own checks read them. 2.0
# is held to the outline, ports and pins of 1.0, so 1.0 is built first.
RELEASE_2_0_CONFIG := signoff/ddsfw_133.toml
RELEASE_2_1_CONFIG := signoff/ddsfw_133_eco.toml

.PHONY: signoff-2.0 signoff-2.1 release-2.0 release-2.1 drc-extra-2.0 drc-extra-2.1
signoff-2.0: release-2.0-layout release-1.0-layout release2-views
	status=0; \
	$(SIGNOFF) run $(RELEASE_2_0_CONFIG) --out $(RELEASE2_SIGNOFF)/full || status=1; \
	$(release2_make) own-checks || status=1; \
	exit $$status

signoff-2.1: release-2.1-layout release2-views $(RELEASE2_VIEWS)/ddsfw_2_1.json
	status=0; \
	$(SIGNOFF) run $(RELEASE_2_1_CONFIG) --out $(RELEASE2_SIGNOFF)/eco21/full || status=1; \
	$(release2_make) eco21-checks || status=1; \
	exit $$status

# The same sign-off for make signoff, where release 1.0 is built before any
# other release, so that its worktree is never made from two places at once.
# Only the final DEF of 1.0, the frozen start, is checked here.
.PHONY: signoff-2.0-after-1.0 release-1.0-def
release-1.0-def:
	$(call release_hash,$(RELEASE_BUILD)/ddsfw/layout/final.def,$(RELEASE_1_0_DEF))

signoff-2.0-after-1.0: release-2.0-layout release-1.0-def release2-views
	status=0; \
	$(SIGNOFF) run $(RELEASE_2_0_CONFIG) --out $(RELEASE2_SIGNOFF)/full || status=1; \
	$(release2_make) own-checks || status=1; \
	exit $$status

release-2.0: release-2.0-layout release-1.0-layout release2-views
	$(SIGNOFF) run $(RELEASE_2_0_CONFIG) --release --out $(RELEASE2_SIGNOFF)/release

release-2.1: release-2.1-layout release2-views $(RELEASE2_VIEWS)/ddsfw_2_1.json
	$(SIGNOFF) run $(RELEASE_2_1_CONFIG) --release --out $(RELEASE2_SIGNOFF)/eco21/release

# The kit's extra DRC rules on the GDS of 2.0 and of 2.1, alone
drc-extra-2.0: release-2.0-layout release-1.0-layout release2-views
	@mkdir -p $(RELEASE2_VIEWS)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(RELEASE_2_0_CONFIG) > $(RELEASE2_VIEWS)/ddsfw_133_extra_drc.toml
	grep -qx 'extra_rules = true' $(RELEASE2_VIEWS)/ddsfw_133_extra_drc.toml
	$(SIGNOFF) run $(RELEASE2_VIEWS)/ddsfw_133_extra_drc.toml --only drc --out $(RELEASE2_SIGNOFF)/drc_extra

drc-extra-2.1: release-2.1-layout release2-views $(RELEASE2_VIEWS)/ddsfw_2_1.json
	sed 's/^extra_rules = false$$/extra_rules = true/' $(RELEASE_2_1_CONFIG) > $(RELEASE2_VIEWS)/ddsfw_133_eco_extra_drc.toml
	grep -qx 'extra_rules = true' $(RELEASE2_VIEWS)/ddsfw_133_eco_extra_drc.toml
	$(SIGNOFF) run $(RELEASE2_VIEWS)/ddsfw_133_eco_extra_drc.toml --only drc --out $(RELEASE2_SIGNOFF)/eco21/drc_extra

# ==============================================================================
# Release 3.0
# ==============================================================================

# Release 3.0 is the compact derivative as it stood at the last commit before
# the low-power derivative changed any source, flow script, setting or hook.
# Its worktree builds it with make finish in its own build folder. Its
# frozen start, the final layout of 2.1, comes from the worktree of 2.0 and
# 2.1 above.
RELEASE3_COMMIT  := cbae719aee9fa84d8dbe2cccc60fbbc4a4fbdf98
RELEASE3_SRC     := build/release_3
RELEASE3_VIEWS   := build/release_views_3
RELEASE3_BUILD   := $(RELEASE3_SRC)/build
RELEASE3_SIGNOFF := $(RELEASE3_BUILD)/signoff
RELEASE3_LAYOUT  := $(RELEASE3_BUILD)/ddsfw_compact/layout

RELEASE_3_0_DEF := 8978bba9c0ed1957ed043503750c36ed4ea11c1848dbecdb0f6362a7eedaf57e
RELEASE_3_0_GDS := 875c6913586c913f11b04420f879b07c3927e1234c19d4d557b959240fcdaa50

release3_make = env $(addprefix -u ,$(RELEASE_UNSET)) make -C $(RELEASE3_SRC) --no-print-directory

$(RELEASE3_SRC)/Makefile:
	@mkdir -p $(dir $(RELEASE3_SRC))
	git worktree prune
	git worktree add --detach $(RELEASE3_SRC) $(RELEASE3_COMMIT)

.PHONY: release3-src
release3-src: $(RELEASE3_SRC)/Makefile
	@test "$$(git -C $(RELEASE3_SRC) rev-parse HEAD)" = $(RELEASE3_COMMIT) \
	  || { echo "release3-src: $(RELEASE3_SRC) is not at $(RELEASE3_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(RELEASE3_SRC) status --porcelain)" \
	  || { echo "release3-src: $(RELEASE3_SRC) has local changes"; exit 1; }

# ------------------------------------------------------------------------------
# Views for sign-off from the root
# ------------------------------------------------------------------------------

RELEASE3_SDCS := $(addprefix $(RELEASE3_VIEWS)/constraints/,ddsfw_func.sdc ddsfw_shift.sdc)

$(RELEASE3_VIEWS)/ddsfw_3_0.json: release3-src flow/eco_design.py
	@mkdir -p $(@D)
	cp $(RELEASE3_SRC)/design.json $@
	python3 flow/eco_design.py $@ $(RELEASE3_SRC)
	grep -q '"$(RELEASE3_SRC)/rtl/ddsfw_permit_table.sv"' $@

$(RELEASE3_VIEWS)/constraints/%.sdc: release3-src
	@mkdir -p $(@D)
	sed 's|^source constraints/|source $(RELEASE3_SRC)/constraints/|' $(RELEASE3_SRC)/constraints/$*.sdc > $@
	grep -q '^source $(RELEASE3_SRC)/constraints/ddsfw_ports.sdc$$' $@

.PHONY: release3-views
release3-views: $(RELEASE3_VIEWS)/ddsfw_3_0.json $(RELEASE3_SDCS)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

.PHONY: release-3.0-layout
release-3.0-layout: release3-src
	$(release3_make) finish
	$(call release_hash,$(RELEASE3_LAYOUT)/final.def,$(RELEASE_3_0_DEF))
	$(call release_hash,$(RELEASE3_LAYOUT)/final.gds,$(RELEASE_3_0_GDS))

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The sign-off folders lie where the worktree's own checks read them. 3.0
# is held to the ports and pin order of 2.1, whose layout is built first.
RELEASE_3_0_CONFIG := signoff/ddsfw_compact.toml

.PHONY: signoff-3.0 release-3.0 drc-extra-3.0
signoff-3.0: release-3.0-layout release-2.1-layout release3-views
	status=0; \
	$(SIGNOFF) run $(RELEASE_3_0_CONFIG) --out $(RELEASE3_SIGNOFF)/full || status=1; \
	$(release3_make) own-checks || status=1; \
	exit $$status

release-3.0: release-3.0-layout release-2.1-layout release3-views
	$(SIGNOFF) run $(RELEASE_3_0_CONFIG) --release --out $(RELEASE3_SIGNOFF)/release

# The kit's extra DRC rules on the GDS of 3.0, alone
drc-extra-3.0: release-3.0-layout release-2.1-layout release3-views
	sed 's/^extra_rules = false$$/extra_rules = true/' $(RELEASE_3_0_CONFIG) > $(RELEASE3_VIEWS)/ddsfw_compact_extra_drc.toml
	grep -qx 'extra_rules = true' $(RELEASE3_VIEWS)/ddsfw_compact_extra_drc.toml
	$(SIGNOFF) run $(RELEASE3_VIEWS)/ddsfw_compact_extra_drc.toml --only drc --out $(RELEASE3_SIGNOFF)/drc_extra

# ==============================================================================
# Release 3.1
# ==============================================================================

# Release 3.1 is the low-power derivative as it stood at the last commit
# before the large-table derivative changed any source, flow script, setting
# or hook. Its worktree builds it with make finish in its own build folder.
# Its frozen start, the final layout of 3.0, comes from the worktree of 3.0
# above.
RELEASE31_COMMIT  := 3717133b79782218d7366cb4a5243f5018e6e66c
RELEASE31_SRC     := build/release_3_1
RELEASE31_VIEWS   := build/release_views_3_1
RELEASE31_BUILD   := $(RELEASE31_SRC)/build
RELEASE31_SIGNOFF := $(RELEASE31_BUILD)/signoff
RELEASE31_LAYOUT  := $(RELEASE31_BUILD)/ddsfw_lp/layout

RELEASE_3_1_DEF := 67352356b6196a06c4ab8f8fa769ae29f620c361857baa3a598ed1f9d522b42c
RELEASE_3_1_GDS := cea1b2ef86bb225e1b0df85fd7b44cd67df89a3b63073925aabbc4b90e53e78c

release31_make = env $(addprefix -u ,$(RELEASE_UNSET)) make -C $(RELEASE31_SRC) --no-print-directory

$(RELEASE31_SRC)/Makefile:
	@mkdir -p $(dir $(RELEASE31_SRC))
	git worktree prune
	git worktree add --detach $(RELEASE31_SRC) $(RELEASE31_COMMIT)

.PHONY: release31-src
release31-src: $(RELEASE31_SRC)/Makefile
	@test "$$(git -C $(RELEASE31_SRC) rev-parse HEAD)" = $(RELEASE31_COMMIT) \
	  || { echo "release31-src: $(RELEASE31_SRC) is not at $(RELEASE31_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(RELEASE31_SRC) status --porcelain)" \
	  || { echo "release31-src: $(RELEASE31_SRC) has local changes"; exit 1; }

# ------------------------------------------------------------------------------
# Views for sign-off from the root
# ------------------------------------------------------------------------------

RELEASE31_SDCS := $(addprefix $(RELEASE31_VIEWS)/constraints/,ddsfw_func.sdc ddsfw_shift.sdc)

$(RELEASE31_VIEWS)/ddsfw_3_1.json: release31-src flow/eco_design.py
	@mkdir -p $(@D)
	cp $(RELEASE31_SRC)/design.json $@
	python3 flow/eco_design.py $@ $(RELEASE31_SRC)
	grep -q '"$(RELEASE31_SRC)/rtl/ddsfw_permit_table.sv"' $@

$(RELEASE31_VIEWS)/constraints/%.sdc: release31-src
	@mkdir -p $(@D)
	sed 's|^source constraints/|source $(RELEASE31_SRC)/constraints/|' $(RELEASE31_SRC)/constraints/$*.sdc > $@
	grep -q '^source $(RELEASE31_SRC)/constraints/ddsfw_ports.sdc$$' $@

.PHONY: release31-views
release31-views: $(RELEASE31_VIEWS)/ddsfw_3_1.json $(RELEASE31_SDCS)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

.PHONY: release-3.1-layout
release-3.1-layout: release31-src
	$(release31_make) finish
	$(call release_hash,$(RELEASE31_LAYOUT)/final.def,$(RELEASE_3_1_DEF))
	$(call release_hash,$(RELEASE31_LAYOUT)/final.gds,$(RELEASE_3_1_GDS))

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The sign-off folders lie where the worktree's own checks read them. 3.1
# is held to the outline, ports, pins and pin order of 3.0, whose layout is
# built first. The power runs of the side configuration take the worktree's
# design file and final netlist.
RELEASE_3_1_CONFIG := signoff/ddsfw_lp.toml

.PHONY: signoff-3.1 release-3.1 drc-extra-3.1 power-runs-3.1
signoff-3.1: release-3.1-layout release-3.0-layout release31-views
	status=0; \
	$(SIGNOFF) run $(RELEASE_3_1_CONFIG) --out $(RELEASE31_SIGNOFF)/full || status=1; \
	$(release31_make) own-checks || status=1; \
	exit $$status

release-3.1: release-3.1-layout release-3.0-layout release31-views
	$(SIGNOFF) run $(RELEASE_3_1_CONFIG) --release --out $(RELEASE31_SIGNOFF)/release

# The kit's extra DRC rules on the GDS of 3.1, alone
drc-extra-3.1: release-3.1-layout release-3.0-layout release31-views
	sed 's/^extra_rules = false$$/extra_rules = true/' $(RELEASE_3_1_CONFIG) > $(RELEASE31_VIEWS)/ddsfw_lp_extra_drc.toml
	grep -qx 'extra_rules = true' $(RELEASE31_VIEWS)/ddsfw_lp_extra_drc.toml
	$(SIGNOFF) run $(RELEASE31_VIEWS)/ddsfw_lp_extra_drc.toml --only drc --out $(RELEASE31_SIGNOFF)/drc_extra

power-runs-3.1: release-3.1-layout release31-views
	$(MAKE) --no-print-directory power-runs POWER_RUNS_BUILD=$(RELEASE31_BUILD)/ddsfw_lp \
	  POWER_RUNS_DESIGN=$(RELEASE31_VIEWS)/ddsfw_3_1.json \
	  POWER_RUNS_FUNC=$(RELEASE31_VIEWS)/constraints/ddsfw_func.sdc \
	  POWER_RUNS_SHIFT=$(RELEASE31_VIEWS)/constraints/ddsfw_shift.sdc POWER_RUNS_OUT=$(RELEASE31_SIGNOFF)

# ------------------------------------------------------------------------------
# Base synthesis against the 3.1 RTL
# ------------------------------------------------------------------------------

# The root's base design file (LEVEL=ddsfw_lp) is synthesized and proved
# equal to the RTL of release 3.1 in the worktree, which shows that the
# sizes taken from the package changed no base function. The settings of the
# root's synthesis are copied with the RTL list of the worktree. The proof
# holds at commit 122269e. Later commits change the base function with the
# RTL mends that the README lists, so the target runs at that commit and is
# not one of the own checks.
EQUIV31_DIR := build/ddsfw_lp/equiv_3_1

.PHONY: equiv-3.1
equiv-3.1: release31-src
	$(MAKE) --no-print-directory LEVEL=ddsfw_lp synth
	@mkdir -p $(EQUIV31_DIR)
	@files="$$(cd $(RELEASE31_SRC) && ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$$')"; \
	sed '/^set rtl_files /d' build/ddsfw_lp/synth/settings.tcl > $(EQUIV31_DIR)/settings.tcl; \
	echo "set rtl_files {$$(echo $$files | tr ' ' '\n' | sed 's|^|$(RELEASE31_SRC)/|' | tr '\n' ' ')}" >> $(EQUIV31_DIR)/settings.tcl
	grep -q '^set defines *{}$$' $(EQUIV31_DIR)/settings.tcl
	grep -q '$(RELEASE31_SRC)/rtl/ddsfw_pkg.sv' $(EQUIV31_DIR)/settings.tcl
	$(EQUIV) $(EQUIV31_DIR)/settings.tcl build/ddsfw_lp/synth/ddsfw.v $(EQUIV31_DIR)/run build/ddsfw_lp/synth/stages \
	  > $(EQUIV31_DIR)/run.log 2>&1 || { tail -n 30 $(EQUIV31_DIR)/run.log; echo "equiv-3.1: failed, see $(EQUIV31_DIR)/run.log"; exit 1; }
	@tail -n 3 $(EQUIV31_DIR)/run.log
