# ============================================================================
# revb.mk : revision B, a metal-only change on spare cells
# ============================================================================

REVB_BUILD   := build/revb
REVB_SRC     := $(REVB_BUILD)/src
REVB_STAMPS  := $(REVB_BUILD)/stamps
REVB_LOGS    := $(REVB_BUILD)/logs
REVB_REPORTS := $(REVB_BUILD)/reports
REVB_FINAL   := $(REVB_BUILD)/final
REVB_PATCH   := eco/revb/revision_b.patch

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The copy is made afresh whenever the content of rtl/, tb/ or the patch
# changes
REVB_SOURCES := $(shell find rtl tb -type f | sort)

$(REVB_STAMPS)/sources.md5: $(REVB_SOURCES) $(REVB_PATCH) FORCE
	$(stamp)

$(REVB_SRC)/patch.log: $(REVB_STAMPS)/sources.md5
	@rm -rf $(REVB_SRC) $(REVB_SRC).new
	@mkdir -p $(REVB_SRC).new
	@cp -r rtl tb $(REVB_SRC).new/
	patch -p1 --no-backup-if-mismatch -d $(REVB_SRC).new < $(REVB_PATCH) | tee $(REVB_SRC).new/patch.log
	@mv $(REVB_SRC).new $(REVB_SRC)

REVB_RTL_FILES := $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(RTL_FILES))

$(REVB_RTL_FILES): $(REVB_SRC)/patch.log ;

# The base's design file with its rtl/ and tb/ paths in the copy
$(REVB_BUILD)/design.json: design.json eco/revb/design_json.py $(REVB_SRC)/patch.log
	$(PYTHON_EXE) eco/revb/design_json.py design.json $(REVB_SRC) $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The sign-off's equivalence reference. The layout is not built from it:
# the change is made by hand on the ECO's routed database.
REVB_SYNTH := $(REVB_BUILD)/synth/$(DESIGN).v

$(REVB_STAMPS)/synth.md5: $(REVB_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIBS) $(MACRO_SLOW_LIBS) FORCE
	$(stamp)

$(REVB_SYNTH): $(REVB_STAMPS)/synth.md5
	@mkdir -p $(REVB_LOGS) $(@D)
	RTL_FILES="$(REVB_RTL_FILES)" SYNTH_NETLIST=$@ $(SYNTH_RUN) 2>&1 | tee $(REVB_LOGS)/synth.log

.PHONY: revb-sources revb-synth
revb-sources: $(REVB_BUILD)/design.json
revb-synth: $(REVB_SYNTH)

# ----------------------------------------------------------------------------
# Layout stages on the ECO's final database
# ----------------------------------------------------------------------------

# The ECO's stage environment. The assignments after it win, so that the
# stages write to this level's folder and start from the ECO's final
# database.
REVB_ENV = $(ECO_ENV) ECO_BUILD=$(REVB_BUILD) ECO_START_DB=$(ECO_BUILD)/3_eco_final.odb

define revb_stage
	@mkdir -p $(REVB_LOGS)
	$(REVB_ENV) $(PNR_RUN) $(1) 2>&1 | tee $(REVB_LOGS)/$(notdir $(basename $(1))).log
endef

REVB_COMMON := $(ECO_COMMON) eco/revb/net_functions.tcl

$(REVB_STAMPS)/patch.md5: $(ECO_BUILD)/3_eco_final.odb eco/revb/revb_patch.tcl $(REVB_COMMON) $(SETTINGS)/spares.tcl FORCE
	$(stamp)
$(REVB_BUILD)/1_revb_patch.odb: $(REVB_STAMPS)/patch.md5
	$(call revb_stage,eco/revb/revb_patch.tcl)

.PHONY: revb-patch
revb-patch: $(REVB_BUILD)/1_revb_patch.odb

$(REVB_STAMPS)/route.md5: $(REVB_BUILD)/1_revb_patch.odb eco/revb/revb_route.tcl $(ECO_COMMON) FORCE
	$(stamp)
$(REVB_BUILD)/2_revb_route.odb: $(REVB_STAMPS)/route.md5
	$(call revb_stage,eco/revb/revb_route.tcl)

.PHONY: revb-route
revb-route: $(REVB_BUILD)/2_revb_route.odb

$(REVB_STAMPS)/finish.md5: $(REVB_BUILD)/2_revb_route.odb eco/revb/revb_finish.tcl $(ECO_COMMON) FORCE
	$(stamp)
$(REVB_BUILD)/3_revb_final.odb: $(REVB_STAMPS)/finish.md5
	$(call revb_stage,eco/revb/revb_finish.tcl)
$(REVB_FINAL)/$(DESIGN).def $(REVB_FINAL)/$(DESIGN).v: $(REVB_BUILD)/3_revb_final.odb ;

.PHONY: revb
revb: $(REVB_BUILD)/3_revb_final.odb

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

$(REVB_STAMPS)/gds.md5: $(REVB_FINAL)/$(DESIGN).def flow/gds.py $(CELL_GDS) FORCE
	$(stamp)
$(REVB_FINAL)/$(DESIGN).gds: $(REVB_STAMPS)/gds.md5
	@mkdir -p $(REVB_LOGS)
	$(GDS_RUN) flow/gds.py $(REVB_FINAL)/$(DESIGN).def $@ 2>&1 | tee $(REVB_LOGS)/gds.log

$(REVB_FINAL)/$(DESIGN).png: $(REVB_FINAL)/$(DESIGN).def flow/picture.tcl flow/picture.py
	@mkdir -p $(REVB_LOGS)
	PICTURE_DEF=$< PICTURE_LIST=$(REVB_BUILD)/picture.txt $(PNR_RUN) flow/picture.tcl 2>&1 | tee $(REVB_LOGS)/picture.log
	PICTURE_WIDTH=1600 $(IMAGE_RUN) flow/picture.py $(REVB_BUILD)/picture.txt $@ 2>&1 | tee -a $(REVB_LOGS)/picture.log

.PHONY: revb-gds revb-picture
revb-gds: $(REVB_FINAL)/$(DESIGN).gds
revb-picture: $(REVB_FINAL)/$(DESIGN).png

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

REVB_HANDOFF  := $(REVB_BUILD)/views
REVB_VIEW_ENV  = $(REVB_ENV) VIEWS_DB=$(REVB_BUILD)/3_revb_final.odb VIEWS_DIR=$(REVB_HANDOFF) \
                 VIEWS_RULES=$(ECO_RULES) VIEWS_LAYER_RC=$(ECO_LAYER_RC) VIEWS_TECH_LEF=$(ECO_TECH_LEF)

$(REVB_HANDOFF)/$(DESIGN)_%.lib: $(REVB_BUILD)/3_revb_final.odb $(VIEW_SOURCES) $(ECO_VIEWS)
	$(call view_session,$(REVB_VIEW_ENV),$*,func,$(REVB_LOGS)/views_$*.log)

$(REVB_HANDOFF)/$(DESIGN)_%.spef: $(REVB_HANDOFF)/$(DESIGN)_%.lib ;
$(REVB_HANDOFF)/$(DESIGN).lef $(REVB_HANDOFF)/$(DESIGN).v $(REVB_HANDOFF)/$(DESIGN).pg.v $(REVB_HANDOFF)/$(DESIGN)_func.sdc: $(REVB_HANDOFF)/$(DESIGN)_slow.lib ;

$(REVB_HANDOFF)/$(DESIGN)_shift.sdc: $(REVB_BUILD)/3_revb_final.odb $(VIEW_SOURCES) $(ECO_VIEWS) $(SHIFT_SDC)
	$(call view_session,$(REVB_VIEW_ENV),slow,shift,$(REVB_LOGS)/views_shift.log)

REVB_VIEW_FILES := $(call view_files,$(REVB_HANDOFF),$(REVB_FINAL)/$(DESIGN).gds)

.PHONY: revb-views revb-check-handoff revb-check-handoff-bad revb-check-handoff-fails
revb-views: $(REVB_VIEW_FILES)

revb-check-handoff: $(REVB_VIEW_FILES) $(HANDOFF_CHECK)
	$(call check_handoff,$(REVB_VIEW_ENV),$(REVB_HANDOFF),$(REVB_BUILD)/handoff,$(VIEW_CORNERS))

revb-check-handoff-bad: $(REVB_VIEW_FILES) $(HANDOFF_CHECK) tests/cases/damage_views.tcl
	$(call damage_views,$(REVB_HANDOFF),$(REVB_BUILD)/handoff_bad_views)
	$(call check_handoff,$(REVB_VIEW_ENV),$(REVB_BUILD)/handoff_bad_views,$(REVB_BUILD)/handoff_bad,slow)

revb-check-handoff-fails:
	$(call check_handoff_fails,revb-check-handoff-bad,$(REVB_BUILD)/handoff_bad)

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Both modes at the slow and fast corners of the updated kit, one session
# each, on the ECO's final layout and on revision B's, with the paths into
# the patched registers reported apart
REVB_TIMING_RUNS := $(foreach label,start revb,$(foreach mode,func shift,$(foreach corner,slow fast,$(REVB_REPORTS)/timing_$(label)_$(mode)_$(corner).rpt)))

define revb_timing
	@mkdir -p $(REVB_LOGS)
	$(REVB_ENV) ECO_TIMING_DB=$(1) ECO_TIMING_LABEL=$(2) MODE=$(3) CORNER=$(4) \
	    $(PNR_RUN) eco/revb/revb_timing.tcl > $(REVB_LOGS)/timing_$(2)_$(3)_$(4).log 2>&1
	@head -n 1 $(REVB_REPORTS)/timing_$(2)_$(3)_$(4).rpt
	@head -n 2 $(REVB_REPORTS)/timing_$(2)_$(3)_$(4)_patched.rpt
endef

REVB_TIMING_INPUTS := eco/eco_timing.tcl eco/revb/revb_timing.tcl $(ECO_COMMON) $(SHIFT_SDC)

$(REVB_REPORTS)/timing_start_%.rpt: $(ECO_BUILD)/3_eco_final.odb $(REVB_TIMING_INPUTS)
	$(call revb_timing,$<,start,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

$(REVB_REPORTS)/timing_revb_%.rpt: $(REVB_BUILD)/3_revb_final.odb $(REVB_TIMING_INPUTS)
	$(call revb_timing,$<,revb,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

.PHONY: revb-timing
revb-timing: $(REVB_TIMING_RUNS)

# ----------------------------------------------------------------------------
# Checks against the ECO
# ----------------------------------------------------------------------------

# Every net that the patch did not change keeps its pins, wires and vias,
# and every other section of the DEF is equal to the ECO's
REVB_WIRING_BAD := $(REVB_BUILD)/wiring_bad.def

.PHONY: revb-check-wiring revb-check-wiring-fails

revb-check-wiring: $(ECO_FINAL)/$(DESIGN).def $(REVB_FINAL)/$(DESIGN).def eco/revb/compare_wiring.tcl
	$(TCLSH) eco/revb/compare_wiring.tcl $(ECO_FINAL)/$(DESIGN).def $(REVB_FINAL)/$(DESIGN).def \
	    $(REVB_REPORTS)/changed_nets.txt $(REVB_REPORTS)/wiring.rpt

# The same comparison on a copy in which one held net's first Metal2 wire
# is moved to Metal4
revb-check-wiring-fails: $(ECO_FINAL)/$(DESIGN).def $(REVB_FINAL)/$(DESIGN).def eco/revb/compare_wiring.tcl
	@net=$$(awk '/^NETS /{nets=1} nets && /^    - /{name=$$2} nets && /^      NEW Metal2 /{print name; exit}' $(REVB_FINAL)/$(DESIGN).def); \
	if grep -qxF -- "$$net" $(REVB_REPORTS)/changed_nets.txt; then echo "$@: $$net is a changed net"; exit 1; fi; \
	awk '/^NETS /{nets = 1} nets && !done && /^      NEW Metal2 / {sub(/NEW Metal2/, "NEW Metal4"); done = 1} {print}' $(REVB_FINAL)/$(DESIGN).def > $(REVB_WIRING_BAD); \
	if $(TCLSH) eco/revb/compare_wiring.tcl $(ECO_FINAL)/$(DESIGN).def $(REVB_WIRING_BAD) \
	        $(REVB_REPORTS)/changed_nets.txt $(REVB_REPORTS)/wiring_bad.rpt > $(REVB_BUILD)/wiring_bad.log 2>&1; then \
	    echo "$@: the comparison passed a moved wire of $$net"; exit 1; \
	fi; \
	grep '^FAIL' $(REVB_BUILD)/wiring_bad.log; \
	grep '^FAIL' $(REVB_BUILD)/wiring_bad.log | grep -qF -- "$$net" || { echo "$@: $$net was not named"; exit 1; }; \
	echo "$@: the comparison rejects the moved wire of $$net, as it must"

# Macros and supply wires equal to the ECO's
REVB_KEPT := $(REVB_BUILD)/kept

.PHONY: revb-check-kept revb-check-kept-fails

revb-check-kept: $(ECO_BUILD)/3_eco_final.odb $(REVB_BUILD)/3_revb_final.odb
	@mkdir -p $(REVB_KEPT)
	$(call dump_kept,$(ECO_BUILD)/3_eco_final.odb,$(REVB_KEPT)/eco.txt)
	$(call dump_kept,$(REVB_BUILD)/3_revb_final.odb,$(REVB_KEPT)/revb.txt)
	@if ! cmp -s $(REVB_KEPT)/eco.txt $(REVB_KEPT)/revb.txt; then \
	    diff $(REVB_KEPT)/eco.txt $(REVB_KEPT)/revb.txt | head -n 10; \
	    echo "$@: FAIL, revision B changed macros or supply wires"; exit 1; \
	fi
	@echo "$@: PASS, $$(grep -c '^macro' $(REVB_KEPT)/revb.txt) macros and $$(grep -c '^wire' $(REVB_KEPT)/revb.txt) supply shapes as in the ECO"

revb-check-kept-fails: $(ECO_BUILD)/3_eco_final.odb $(REVB_BUILD)/3_revb_final.odb
	@mkdir -p $(REVB_KEPT)
	KEPT_DB=$(REVB_BUILD)/3_revb_final.odb KEPT_BAD_DB=$(REVB_KEPT)/bad.odb $(PNR_RUN) tests/cases/moved_macro.tcl 2>&1 | grep '^moved_macro'
	$(call dump_kept,$(ECO_BUILD)/3_eco_final.odb,$(REVB_KEPT)/eco.txt)
	$(call dump_kept,$(REVB_KEPT)/bad.odb,$(REVB_KEPT)/bad.txt)
	@if cmp -s $(REVB_KEPT)/eco.txt $(REVB_KEPT)/bad.txt; then \
	    echo "$@: the comparison passed a moved macro"; exit 1; \
	fi
	@diff $(REVB_KEPT)/eco.txt $(REVB_KEPT)/bad.txt > $(REVB_KEPT)/bad.diff || true
	@test "$$(grep -c '^[<>] macro' $(REVB_KEPT)/bad.diff)" -eq 2 || \
	    { echo "$@: the moved macro was not seen"; exit 1; }
	@grep -q '^< wire' $(REVB_KEPT)/bad.diff || \
	    { echo "$@: the lost strap was not seen"; exit 1; }
	@echo "$@: the comparison rejects a moved macro and a lost strap, as it must"

# ----------------------------------------------------------------------------
# Cells, spares and scan flush
# ----------------------------------------------------------------------------

.PHONY: revb-check-cells revb-check-spares revb-scan-sim

revb-check-cells: $(REVB_FINAL)/$(DESIGN).v
	@mkdir -p $(REVB_LOGS)
	FLOW_BUILD=$(REVB_BUILD) CHECK_NETLIST=$< CHECK_TOP=$(DESIGN) $(PNR_RUN) flow/check_cells.tcl 2>&1 | tee $(REVB_LOGS)/check_cells.log

# The base's spare check, with the spares that the patch wired in
revb-check-spares: $(REVB_BUILD)/3_revb_final.odb $(SPARES_CHECK)
	@mkdir -p $(REVB_LOGS)
	$(call check_spares,$(REVB_BUILD),$<,$(shell cat $(REVB_REPORTS)/spares_used.txt)) 2>&1 | tee $(REVB_LOGS)/check_spares.log

# The chains are the ECO's: the patch touches no scan connection
revb-scan-sim: $(REVB_FINAL)/$(DESIGN).v
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$< SCAN_DIR=$(REVB_BUILD)/scan

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_REVB_CHECKS := revb-timing revb-check-cells revb-check-spares revb-scan-sim revb-check-wiring \
                       revb-check-wiring-fails revb-check-kept revb-check-kept-fails revb-check-handoff \
                       revb-check-handoff-fails

SIGNOFF_LEVELS += signoff-revb

$(SIGNOFF_DIR)/$(DESIGN)_revb.pass: $(REVB_FINAL)/$(DESIGN).gds $(REVB_VIEW_FILES) $(REVB_BUILD)/design.json $(REVB_SYNTH) \
                                    $(SIGNOFF_SOURCES) signoff/$(DESIGN)_revb.toml signoff/$(DESIGN)_revb.limits.toml
	$(call signoff_level,$(DESIGN)_revb,$(SIGNOFF_REVB_CHECKS))

.PHONY: signoff-revb
signoff-revb: $(SIGNOFF_DIR)/$(DESIGN)_revb.pass

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Revision B's bench on its patched copy, and its constraints on the
# synthesis of that copy, judged with the updated kit's views
.PHONY: ci-revb ci-early-revb

ci-revb: $(REVB_BUILD)/design.json
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(DESIGN)_revb.toml --only lock,design,bench 2>&1 | tee $(CI_DIR)/signoff_revb.out
	@tail -n 1 $(CI_DIR)/signoff_revb.out | grep -qE '$(SIGNOFF_ACCEPTED)'

ci-early-revb: $(REVB_BUILD)/design.json $(REVB_SYNTH) $(ECO_VIEWS)
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(DESIGN)_revb.toml --early $(REVB_SYNTH) 2>&1 | tee $(CI_DIR)/signoff_early_revb.out
	@tail -n 1 $(CI_DIR)/signoff_early_revb.out | grep -qE '$(SIGNOFF_ACCEPTED)'
