# ============================================================================
# Makefile : synthesis, layout stages and checks
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include model/model.mk
include tools/xsim.mk

DESIGN := lingcod_agg
BUILD  := build/flow
LOGS   := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

# ----------------------------------------------------------------------------
# Kit views, IHP SG13G2, slow corner
# ----------------------------------------------------------------------------

# The SRAM views come from the kit's SRAM library. The flow platform's copy
# of the 512x64 Liberty gives the read data pins a load limit of 6.4e-14 in a
# library counted in pF, which no driver meets and repair cannot mend.
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF        := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS      := $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                   $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
SLOW_LIBS       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SIGNOFF_SDC_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The package comes first; the other sources follow in name order
RTL_PACKAGE   := rtl/lingcod_agg_pkg.sv
RTL_FILES     ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
FUNC_SDC      := constraints/func.sdc
SHIFT_SDC     := constraints/shift.sdc
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOW_COMMON   := flow/common.tcl
SETTINGS      := flow/settings

export DESIGN_TOP=$(DESIGN)
export RTL_FILES FUNC_SDC SHIFT_SDC SYNTH_NETLIST THREADS
export PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS MACRO_SLOW_LIBS SIGNOFF_SDC_DIR
export FLOW_BUILD=$(BUILD)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the md5 sums of a stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on changed content, not on a newer
# file date.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

# Runs one layout stage and keeps its log
define layout_stage
	@mkdir -p $(LOGS)
	$(PNR_RUN) $(1) 2>&1 | tee $(LOGS)/$(notdir $(basename $(1))).log
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/synth.md5: $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIBS) $(MACRO_SLOW_LIBS) FORCE
	$(stamp)

$(SYNTH_NETLIST): $(STAMPS)/synth.md5
	@mkdir -p $(LOGS) $(@D)
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(STAMPS)/floorplan.md5: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(SETTINGS)/floorplan.tcl $(SETTINGS)/scan.tcl $(FUNC_SDC) FORCE
	$(stamp)
$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call layout_stage,flow/floorplan.tcl)

# Scan flops go in before the grid: the swap fails on IHP once the grid is built
$(STAMPS)/scan_replace.md5: $(BUILD)/1_floorplan.odb flow/scan_replace.tcl $(FLOW_COMMON) $(SETTINGS)/scan.tcl FORCE
	$(stamp)
$(BUILD)/2_scan_replace.odb: $(STAMPS)/scan_replace.md5
	$(call layout_stage,flow/scan_replace.tcl)

$(STAMPS)/power_grid.md5: $(BUILD)/2_scan_replace.odb flow/power_grid.tcl $(FLOW_COMMON) $(SETTINGS)/power_grid.tcl FORCE
	$(stamp)
$(BUILD)/3_power_grid.odb: $(STAMPS)/power_grid.md5
	$(call layout_stage,flow/power_grid.tcl)

$(STAMPS)/global_place.md5: $(BUILD)/3_power_grid.odb flow/global_place.tcl $(FLOW_COMMON) $(SETTINGS)/placement.tcl $(FUNC_SDC) FORCE
	$(stamp)
$(BUILD)/4_global_place.odb: $(STAMPS)/global_place.md5
	$(call layout_stage,flow/global_place.tcl)

$(STAMPS)/scan_stitch.md5: $(BUILD)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(SETTINGS)/scan.tcl FORCE
	$(stamp)
$(BUILD)/5_scan_stitch.odb: $(STAMPS)/scan_stitch.md5
	$(call layout_stage,flow/scan_stitch.tcl)

# Spare clusters go in after global placement, before repair and legal places
$(STAMPS)/spare_cells.md5: $(BUILD)/5_scan_stitch.odb flow/spare_cells.tcl $(FLOW_COMMON) $(SETTINGS)/spares.tcl $(SETTINGS)/placement.tcl FORCE
	$(stamp)
$(BUILD)/5_spare_cells.odb: $(STAMPS)/spare_cells.md5
	$(call layout_stage,flow/spare_cells.tcl)

$(STAMPS)/detail_place.md5: $(BUILD)/5_spare_cells.odb flow/detail_place.tcl $(FLOW_COMMON) $(SETTINGS)/placement.tcl $(FUNC_SDC) FORCE
	$(stamp)
$(BUILD)/6_detail_place.odb: $(STAMPS)/detail_place.md5
	$(call layout_stage,flow/detail_place.tcl)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-fails clean

synth: $(SYNTH_NETLIST)

floorplan: $(BUILD)/1_floorplan.odb

place: $(BUILD)/6_detail_place.odb

# Synthesis through global placement, for every landing. It fails on a
# log line of CI_LOG_FAILURES, an unconstrained endpoint or other gap in
# check_setup, an illegal macro or a supply pin off the grid.
CI_LOGS := $(LOGS)/synth.log $(LOGS)/floorplan.log $(LOGS)/scan_replace.log \
           $(LOGS)/power_grid.log $(LOGS)/global_place.log $(LOGS)/ci_checks.log

ci-flow: $(BUILD)/4_global_place.odb
	$(PNR_RUN) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log
	@for log in $(CI_LOGS); do \
	    test -s $$log || { echo "ci-flow: $$log is missing"; exit 1; }; \
	done
	@if grep -E '$(CI_LOG_FAILURES)' $(CI_LOGS); then \
	    echo "ci-flow: the logs above fail the flow"; exit 1; \
	fi
	@echo "ci-flow: passed"

# Floorplan and scan targets, on the placed design
CHECK_DESIGN ?= $(BUILD)/placed.def

check-floorplan: $(BUILD)/6_detail_place.odb
	CHECK_DESIGN=$(CHECK_DESIGN) $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The same check on a small wrong floorplan must fail
BAD_FLOORPLAN := tests/cases/bad_floorplan.def

check-floorplan-fails:
	@mkdir -p $(LOGS)
	@if CHECK_DESIGN=$(BAD_FLOORPLAN) $(PNR_RUN) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-fails: the check passed $(BAD_FLOORPLAN)"; exit 1; \
	fi
	@grep -E '^(pass|FAIL) ' $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-fails: the check rejects $(BAD_FLOORPLAN), as it must"

# ----------------------------------------------------------------------------
# Clock tree, routing, views and sign-off
# ----------------------------------------------------------------------------

# These stages start from $(BUILD)/6_detail_place.odb. The clock tree stage
# reads the SDC again with ::clock_tree_built set to 1, so that the port
# delays count from the tree's mean arrival.

# Fast corner (1.32 V, -40 C), for hold; the SRAMs' fast views are at -55 C
FAST_LIBS       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_FAST_LIBS := $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                   $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# Layouts of the cells and SRAMs, and the layer map of the GDS merge
CELL_GDS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                   $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
GDS_LAYER_MAP   := $(PLATFORM_DIR)/sg13g2.map

# Typical corner (1.20 V, 25 C), for the hand-off timing model only
TYP_LIBS        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS  := $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                   $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

export FAST_LIBS MACRO_FAST_LIBS TYP_LIBS MACRO_TYP_LIBS CELL_GDS GDS_LAYER_MAP

FINAL   := $(BUILD)/final
VIEWS   := $(BUILD)/views
REPORTS := $(BUILD)/reports
CORNERS := slow fast

CORNER_FLOW := $(FLOW_COMMON) flow/corners.tcl $(FUNC_SDC)

$(STAMPS)/clock_tree.md5: $(BUILD)/6_detail_place.odb flow/clock_tree.tcl $(CORNER_FLOW) $(SETTINGS)/clock_tree.tcl $(SETTINGS)/placement.tcl FORCE
	$(stamp)
$(BUILD)/7_clock_tree.odb: $(STAMPS)/clock_tree.md5
	$(call layout_stage,flow/clock_tree.tcl)

$(STAMPS)/repair_timing.md5: $(BUILD)/7_clock_tree.odb flow/repair_timing.tcl $(CORNER_FLOW) $(SETTINGS)/repair.tcl $(FAST_LIBS) $(MACRO_FAST_LIBS) FORCE
	$(stamp)
$(BUILD)/8_repair_timing.odb: $(STAMPS)/repair_timing.md5
	$(call layout_stage,flow/repair_timing.tcl)

$(STAMPS)/global_route.md5: $(BUILD)/8_repair_timing.odb flow/global_route.tcl $(CORNER_FLOW) $(SETTINGS)/repair.tcl $(SETTINGS)/routing.tcl FORCE
	$(stamp)
$(BUILD)/9_global_route.odb: $(STAMPS)/global_route.md5
	$(call layout_stage,flow/global_route.tcl)

$(STAMPS)/detail_route.md5: $(BUILD)/9_global_route.odb flow/detail_route.tcl $(CORNER_FLOW) $(SETTINGS)/repair.tcl $(SETTINGS)/routing.tcl FORCE
	$(stamp)
$(BUILD)/10_detail_route.odb: $(STAMPS)/detail_route.md5
	$(call layout_stage,flow/detail_route.tcl)

# The final stage also writes the DEF and netlist under $(FINAL)
$(STAMPS)/finish.md5: $(BUILD)/10_detail_route.odb flow/finish.tcl $(CORNER_FLOW) $(SETTINGS)/routing.tcl FORCE
	$(stamp)
$(BUILD)/11_final.odb: $(STAMPS)/finish.md5
	$(call layout_stage,flow/finish.tcl)
$(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v: $(BUILD)/11_final.odb ;

$(STAMPS)/gds.md5: $(FINAL)/$(DESIGN).def flow/gds.py $(CELL_GDS) FORCE
	$(stamp)
$(FINAL)/$(DESIGN).gds: $(STAMPS)/gds.md5
	@mkdir -p $(LOGS)
	$(GDS_RUN) flow/gds.py $(FINAL)/$(DESIGN).def $@ 2>&1 | tee $(LOGS)/gds.log

# The router lists the outline, macros, cells and pins, and KLayout draws
# the list
$(FINAL)/$(DESIGN).png: $(FINAL)/$(DESIGN).def flow/picture.tcl flow/picture.py
	@mkdir -p $(LOGS)
	PICTURE_DEF=$< PICTURE_LIST=$(BUILD)/picture.txt $(PNR_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	PICTURE_WIDTH=1600 $(IMAGE_RUN) flow/picture.py $(BUILD)/picture.txt $@ 2>&1 | tee -a $(LOGS)/picture.log

# ----------------------------------------------------------------------------
# Clock report and cell check
# ----------------------------------------------------------------------------

# Insertion delay and skew of both clocks, port registers and macro lead,
# one session a corner, after the tree and on the final layout
CLOCK_STAGES  := 7_clock_tree 11_final
CLOCK_REPORTS := $(foreach stage,$(CLOCK_STAGES),$(foreach corner,$(CORNERS),$(REPORTS)/clock_tree_$(stage)_$(corner).rpt))

define clock_report
	@mkdir -p $(LOGS)
	CLOCK_STAGE=$(1) CORNER=$(2) $(PNR_RUN) flow/clock_report.tcl 2>&1 | tee $(LOGS)/clock_tree_$(1)_$(2).log
endef

CLOCK_REPORT_INPUTS := flow/clock_report.tcl $(CORNER_FLOW) $(SETTINGS)/clock_tree.tcl $(SETTINGS)/routing.tcl

$(REPORTS)/clock_tree_7_clock_tree_%.rpt: $(BUILD)/7_clock_tree.odb $(CLOCK_REPORT_INPUTS)
	$(call clock_report,7_clock_tree,$*)

$(REPORTS)/clock_tree_11_final_%.rpt: $(BUILD)/11_final.odb $(CLOCK_REPORT_INPUTS)
	$(call clock_report,11_final,$*)

# Banned cells and the hold buffers' share of cell area in the final netlist
check-cells: $(FINAL)/$(DESIGN).v
	@mkdir -p $(LOGS)
	CHECK_NETLIST=$< CHECK_TOP=$(DESIGN) $(PNR_RUN) flow/check_cells.tcl 2>&1 | tee $(LOGS)/check_cells.log

# The same check on a small netlist with banned cells must fail
BAD_CELLS := tests/cases/bad_cells.v

check-cells-fails:
	@mkdir -p $(LOGS)
	@if CHECK_NETLIST=$(BAD_CELLS) CHECK_TOP=bad_cells $(PNR_RUN) flow/check_cells.tcl > $(LOGS)/check_cells_bad.log 2>&1; then \
	    echo "check-cells-fails: the check passed $(BAD_CELLS)"; exit 1; \
	fi
	@grep -E '^(pass|FAIL) ' $(LOGS)/check_cells_bad.log
	@echo "check-cells-fails: the check rejects $(BAD_CELLS), as it must"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare types, ties, hold, use, reach from the logic and keep-outs in a
# level's database. Arguments: the level's build folder, which takes the
# report, the database and the spares that the level has wired in.
SPARES_CHECK := flow/check_spares.tcl $(SETTINGS)/spares.tcl $(FLOW_COMMON)

check_spares = FLOW_BUILD=$(1) CHECK_SPARES_DB=$(2) CHECK_SPARES_USED='$(3)' $(PNR_RUN) flow/check_spares.tcl

.PHONY: check-spares check-spares-fails

check-spares: $(BUILD)/11_final.odb $(SPARES_CHECK)
	@mkdir -p $(LOGS)
	$(call check_spares,$(BUILD),$<,) 2>&1 | tee $(LOGS)/check_spares.log

# The same check on a copy with the cluster nearest the core's middle
# removed and one spare's output on a logic net
SPARES_BAD_DB    := $(BUILD)/spares_bad.odb
SPARES_BAD_SPARE := spare_regs_inv_2

check-spares-fails: $(BUILD)/11_final.odb $(SPARES_CHECK) tests/cases/damage_spares.tcl
	@mkdir -p $(LOGS)
	SPARES_DB=$< SPARES_BAD_DB=$(SPARES_BAD_DB) SPARES_BAD_SPARE=$(SPARES_BAD_SPARE) \
	    $(PNR_RUN) tests/cases/damage_spares.tcl 2>&1 | grep '^damage_spares'
	@if $(call check_spares,$(BUILD),$(SPARES_BAD_DB),) > $(LOGS)/check_spares_bad.log 2>&1; then \
	    echo "check-spares-fails: the check passed $(SPARES_BAD_DB)"; exit 1; \
	fi
	@grep -E '^(pass|FAIL) ' $(LOGS)/check_spares_bad.log
	@grep -q '^FAIL  reach ' $(LOGS)/check_spares_bad.log || \
	    { echo "check-spares-fails: the removed cluster was not seen"; exit 1; }
	@grep '^FAIL  unused ' $(LOGS)/check_spares_bad.log | grep -qF '$(SPARES_BAD_SPARE) ' || \
	    { echo "check-spares-fails: the wired spare was not seen"; exit 1; }
	@if grep '^FAIL ' $(LOGS)/check_spares_bad.log | grep -v -e '^FAIL  reach ' -e '^FAIL  unused '; then \
	    echo "check-spares-fails: the check failed for other reasons too"; exit 1; \
	fi
	@echo "check-spares-fails: the check rejects a removed cluster and a wired spare, as it must"

# ----------------------------------------------------------------------------
# Power report
# ----------------------------------------------------------------------------

# Power of a sign-off run by group, unit, register, clock tree level and
# SRAM. The run and the netlist are read as they stand and never rebuilt.
POWER_RUN     ?= build/signoff/$(DESIGN)
POWER_NETLIST ?= $(FINAL)/$(DESIGN).v
POWER_REPORT  := $(REPORTS)/power.rst

.PHONY: power-report

power-report:
	@mkdir -p $(dir $(POWER_REPORT))
	$(PYTHON_EXE) flow/power_report.py $(POWER_RUN) $(POWER_NETLIST) > $(POWER_REPORT).new || \
	    { rm -f $(POWER_REPORT).new; exit 1; }
	@mv $(POWER_REPORT).new $(POWER_REPORT)
	@echo "power-report: $(POWER_REPORT)"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One session a corner: with several loaded, the fast model would take the
# slow corner's delays. The slow session also writes the abstract, the
# netlists and the functional constraints, and one more session those of
# scan shift. Each level gives its final database, extraction rules, layer
# RC and technology LEF, and its Liberty through the corner variables.
VIEW_CORNERS := slow typ fast
VIEW_SOURCES := flow/views.tcl flow/corner_rc.tcl $(CORNER_FLOW) $(SETTINGS)/routing.tcl
FLOW_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
FLOW_RC      := $(PLATFORM_DIR)/setRC.tcl

BASE_VIEW_ENV = VIEWS_DB=$(BUILD)/11_final.odb VIEWS_DIR=$(VIEWS) VIEWS_RULES=$(FLOW_RULES) VIEWS_LAYER_RC=$(FLOW_RC) \
                VIEWS_TECH_LEF=$(TECH_LEF)

# Views of one corner and mode: level's environment, corner, mode, log
define view_session
	@mkdir -p $(dir $(4))
	$(1) CORNER=$(2) MODE=$(3) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(4)
endef

# The files that each level hands over, by its views folder and GDS
view_files = $(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN)_$(corner).lib $(1)/$(DESIGN)_$(corner).spef) \
             $(1)/$(DESIGN).lef $(1)/$(DESIGN).v $(1)/$(DESIGN).pg.v \
             $(1)/$(DESIGN)_func.sdc $(1)/$(DESIGN)_shift.sdc $(2)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/11_final.odb $(VIEW_SOURCES) $(FLOW_RULES) $(FLOW_RC) $(TECH_LEF)
	$(call view_session,$(BASE_VIEW_ENV),$*,func,$(LOGS)/views_$*.log)

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/$(DESIGN)_%.lib ;
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v $(VIEWS)/$(DESIGN)_func.sdc: $(VIEWS)/$(DESIGN)_slow.lib ;

$(VIEWS)/$(DESIGN)_shift.sdc: $(BUILD)/11_final.odb $(VIEW_SOURCES) $(FLOW_RULES) $(FLOW_RC) $(TECH_LEF) $(SHIFT_SDC)
	$(call view_session,$(BASE_VIEW_ENV),slow,shift,$(LOGS)/views_shift.log)

VIEW_FILES := $(call view_files,$(VIEWS),$(FINAL)/$(DESIGN).gds)

# ----------------------------------------------------------------------------
# Hand-off check
# ----------------------------------------------------------------------------

# Pins and antenna areas of the abstract against the final layout, and at
# each corner the model's arcs and port slack against flat timing of the
# final database with that corner's SPEF view. One session a corner times
# the layout, and one more the model alone. Arguments: the level's view
# environment, its views folder, the check's folder and the corners.
define check_handoff
	@rm -rf $(3)
	@mkdir -p $(3)
	@for corner in $(4); do \
	    for step in flat model; do \
	        $(1) VIEWS_DIR=$(2) HANDOFF_DIR=$(3) CORNER=$$corner HANDOFF_STEP=$$step \
	            $(PNR_RUN) flow/check_handoff.tcl > $(3)/$${step}_$$corner.log 2>&1; \
	        grep -E '^(pass|FAIL) ' $(3)/$${step}_$$corner.log || true; \
	    done; \
	done
	@status=0; \
	for corner in $(4); do \
	    for step in flat model; do \
	        report=$(3)/check_$${step}_$$corner.rpt; \
	        if [ "$$(tail -n 1 $$report 2>/dev/null)" != end ]; then \
	            echo "$@: $$report is missing or unfinished, see $(3)/$${step}_$$corner.log"; status=1; \
	        fi; \
	    done; \
	done; \
	if grep -q '^FAIL' $(3)/check_*.rpt; then status=1; fi; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL"; exit 1; fi
	@echo "$@: PASS, per-port slack in $(3)/timing_*.txt"
endef

HANDOFF_CHECK := flow/check_handoff.tcl flow/corner_rc.tcl $(CORNER_FLOW)

# A damaged copy of a level's views: one pin moved to the west edge in the
# abstract, one setup arc taken out of the slow model and another port's
# hold made 50 ps longer there
HANDOFF_BAD_PIN  := s_axis_tdata[0]
HANDOFF_BAD_ARC  := bb0_rx_valid
HANDOFF_BAD_HOLD := s_axis_tvalid

define damage_views
	@rm -rf $(2)
	@mkdir -p $(2)
	@for file in $(1)/*; do ln -s $$(realpath $$file) $(2)/; done
	$(TCLSH) tests/cases/damage_views.tcl $(1) $(2) $(DESIGN) '$(HANDOFF_BAD_PIN)' $(HANDOFF_BAD_ARC) $(HANDOFF_BAD_HOLD)
endef

# The check must fail on the damaged copy, for those three faults alone.
# Arguments: the target that checks the copy, and its check folder.
define check_handoff_fails
	@if $(MAKE) --no-print-directory $(1) > $(2).log 2>&1; then \
	    echo "$@: the check passed the damaged views"; exit 1; \
	fi
	@grep -h '^FAIL' $(2)/check_*.rpt | tee $(2)/failures.txt
	@grep ' lef ' $(2)/failures.txt | grep -F '$(HANDOFF_BAD_PIN) ' | grep -qF 'side {west}, the layout' || \
	    { echo "$@: the moved pin was not seen"; exit 1; }
	@grep ' arcs ' $(2)/failures.txt | grep -F '$(HANDOFF_BAD_ARC) ' | grep -qF 'clk max: no arc in the model' || \
	    { echo "$@: the missing arc was not seen"; exit 1; }
	@grep ' timing ' $(2)/failures.txt | grep -F '$(HANDOFF_BAD_HOLD) ' | grep -qF 'clk min: model slack' || \
	    { echo "$@: the longer hold was not seen"; exit 1; }
	@if grep -v -F -e '$(HANDOFF_BAD_PIN) ' -e '$(HANDOFF_BAD_ARC) ' -e '$(HANDOFF_BAD_HOLD) ' -e ' pins ' -e ' ports ' -e ' input_min ' $(2)/failures.txt; then \
	    echo "$@: the check failed for other reasons too"; exit 1; \
	fi
	@echo "$@: the check rejects the moved pin, the missing arc and the longer hold, as it must"
endef

.PHONY: check-handoff check-handoff-bad check-handoff-fails

check-handoff: $(VIEW_FILES) $(HANDOFF_CHECK)
	$(call check_handoff,$(BASE_VIEW_ENV),$(VIEWS),$(BUILD)/handoff,$(VIEW_CORNERS))

check-handoff-bad: $(VIEW_FILES) $(HANDOFF_CHECK) tests/cases/damage_views.tcl
	$(call damage_views,$(VIEWS),$(BUILD)/handoff_bad_views)
	$(call check_handoff,$(BASE_VIEW_ENV),$(BUILD)/handoff_bad_views,$(BUILD)/handoff_bad,slow)

check-handoff-fails:
	$(call check_handoff_fails,check-handoff-bad,$(BUILD)/handoff_bad)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: cts route final gds picture clock-report check-cells check-cells-fails views signoff

cts: $(BUILD)/7_clock_tree.odb $(REPORTS)/clock_tree_7_clock_tree_slow.rpt $(REPORTS)/clock_tree_7_clock_tree_fast.rpt

route: $(BUILD)/10_detail_route.odb

final: $(BUILD)/11_final.odb

gds: $(FINAL)/$(DESIGN).gds

picture: $(FINAL)/$(DESIGN).png

clock-report: $(CLOCK_REPORTS)

views: $(VIEW_FILES)

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ----------------------------------------------------------------------------

include tools/equiv.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_DIR            := build/ci
SIGNOFF_CONFIG    := signoff/$(DESIGN).toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_ACCEPTED  := ^SIGNOFF (PASS|OPEN|PARTIAL)( |$$)

# Each step is a make target, run in this order
CI_STEPS := ci-signoff check-reset-crossing check-reset-crossing-fails ci-flow equiv ci-early check-floorplan check-floorplan-fails \
            ci-early-eco eco check-views check-views-fails check-kept check-kept-fails eco-check-cells \
            ci-revb ci-early-revb

.PHONY: ci ci-signoff ci-early

# A step that fails or can't run counts as failed, and the rest still run
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/summary.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	        result=pass; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-5s %-22s %5d s\n' $$result $$step $$(( $$(date +%s) - start )) | tee -a $(CI_DIR)/summary.txt; \
	    if [ $$result = FAIL ]; then tail -n 8 $(CI_DIR)/$$step.log | sed 's/^/      /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off checks on the sources alone
ci-signoff:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) 2>&1 | tee $(CI_DIR)/signoff.out
	@tail -n 1 $(CI_DIR)/signoff.out | grep -qE '$(SIGNOFF_ACCEPTED)'

# Constraints and taps on the placed design; SIGNOFF PARTIAL is its best verdict
ci-early: $(BUILD)/6_detail_place.odb
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def 2>&1 | tee $(CI_DIR)/signoff_early.out
	@tail -n 1 $(CI_DIR)/signoff_early.out | grep -qE '$(SIGNOFF_ACCEPTED)'

# ----------------------------------------------------------------------------
# Clock gate faults
# ----------------------------------------------------------------------------

# Each patch narrows one gate enable in a copy of the sources, or, in
# desc_ports_apart, leaves the distributor's frame count unloaded as the
# surviving mutant 104 does. The bench, run by the sign-off command on that
# copy, must fail on the assertion that the patch is named after. The copies
# are independent, so make -j3 runs three.
GATE_FAULT_DIR     := build/gate_faults
GATE_FAULT_SOURCES := design.json Makefile rtl tb doc constraints signoff
GATE_FAULTS        := $(addprefix gate-fault-,$(basename $(notdir $(wildcard tests/cases/faults/*.patch))))

.PHONY: gate-faults $(GATE_FAULTS)

gate-faults: $(GATE_FAULTS)
	@echo "gate-faults: the bench fails on each patched copy with its own assertion, as it must"

$(GATE_FAULTS): gate-fault-%: tests/cases/faults/%.patch
	@rm -rf $(GATE_FAULT_DIR)/$*
	@mkdir -p $(GATE_FAULT_DIR)/$*
	@cp -r $(GATE_FAULT_SOURCES) $(GATE_FAULT_DIR)/$*/
	@patch -s -p1 -d $(GATE_FAULT_DIR)/$* < $<
	@if (cd $(GATE_FAULT_DIR)/$* && $(SIGNOFF_RUN) signoff/$(DESIGN).toml --only design,bench --out result) \
	        > $(GATE_FAULT_DIR)/$*.log 2>&1; then \
	    echo "$@: the bench passed the patched copy"; exit 1; \
	fi
	@grep -m 1 "Assertion failed in .*\.$*: " $(GATE_FAULT_DIR)/$*.log || \
	    { echo "$@: the bench failed without $* firing, see $(GATE_FAULT_DIR)/$*.log"; exit 1; }

# ----------------------------------------------------------------------------
# Ring reset crossing
# ----------------------------------------------------------------------------

# A ring reset alone, asserted in the cycle of a ring access, must not split
# the request from the access that the bridge holds. No simulation without
# delays shows that race, so the synthesized netlist is searched instead:
# of the bridge's registers, which the ring reset does not clear, only the
# request toggle may sample logic that it clears, and only one register of
# it. The broken copy brings back a request decoded in the cycle in which
# the toggle and the held access take it.
RESET_CROSSING_DIR    := build/reset_crossing
RESET_CROSSING_CHECK  := flow/check_reset_crossing.py
RESET_CROSSING_BROKEN := tests/cases/ring_request_split.patch
RESET_CROSSING_RUN     = python3 $(RESET_CROSSING_CHECK) $(1) $(addprefix --liberty ,$(SLOW_LIBS) $(MACRO_SLOW_LIBS)) \
                         --reset u_ring_reset. --endpoints u_bridge. --allow u_bridge.request_toggle=1

.PHONY: check-reset-crossing check-reset-crossing-fails

check-reset-crossing: $(SYNTH_NETLIST) $(RESET_CROSSING_CHECK)
	$(call RESET_CROSSING_RUN,$(SYNTH_NETLIST))

check-reset-crossing-fails: $(RESET_CROSSING_CHECK) $(RESET_CROSSING_BROKEN)
	@rm -rf $(RESET_CROSSING_DIR)
	@mkdir -p $(RESET_CROSSING_DIR)/rtl
	@cp $(RTL_FILES) $(RESET_CROSSING_DIR)/rtl/
	@patch -s -p1 -d $(RESET_CROSSING_DIR) < $(RESET_CROSSING_BROKEN)
	@RTL_FILES="$(patsubst rtl/%,$(RESET_CROSSING_DIR)/rtl/%,$(RTL_FILES))" SYNTH_NETLIST=$(RESET_CROSSING_DIR)/broken.v \
	    $(SYNTH_RUN) > $(RESET_CROSSING_DIR)/synth.log 2>&1 || \
	    { echo "$@: synthesis of the broken copy failed, see $(RESET_CROSSING_DIR)/synth.log"; exit 1; }
	@if $(call RESET_CROSSING_RUN,$(RESET_CROSSING_DIR)/broken.v) > $(RESET_CROSSING_DIR)/broken.out; then \
	    echo "$@: the check passed the broken copy"; exit 1; \
	fi
	@grep -m 3 'FAIL' $(RESET_CROSSING_DIR)/broken.out
	@grep -q '^  u_bridge.request_toggle .*FAIL (more than 1)' $(RESET_CROSSING_DIR)/broken.out || \
	    { echo "$@: the check failed without naming the request toggle"; exit 1; }
	@echo "$@: the check rejects the broken copy, as it must"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_DIR     := build/scan
SCAN_BENCH   := tests/scan_shift_tb.sv
SCAN_NETLIST := $(FINAL)/$(DESIGN).v
SCAN_REPORT  := $(REPORTS)/scan_chains.rpt
SCAN_CHAINS  := 8

# One plusarg a chain, +chainN=FLOPS, from the stitching report
SCAN_LENGTHS  = $(shell awk 'NR > 1 && $$2 ~ /^scan_in/ { printf "+chain%s=%s ", $$1, $$4 }' $(SCAN_REPORT))

# The broken copy ties low the SCD pin of the flop at this place in the
# netlist, mid-chain
SCAN_BROKEN     := $(SCAN_DIR)/broken/$(DESIGN).v
SCAN_BROKEN_FLOP ?= 5000

include tools/scan.mk

# The netlist and the report are taken as they stand, not remade, because
# the simulation must never start the layout flow. Run make final first.
define scan_inputs
	@for file in $(SCAN_NETLIST) $(SCAN_REPORT); do \
	    test -f $$file || { echo "scan-sim: $$file is missing, run make final"; exit 1; }; \
	done
	@test $(words $(SCAN_LENGTHS)) -eq $(SCAN_CHAINS) || \
	    { echo "scan-sim: $(SCAN_REPORT) lists $(words $(SCAN_LENGTHS)) chains, not $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
endef

.PHONY: scan-sim scan-sim-fails

scan-sim:
	$(scan_inputs)
	@status=0; $(call scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)/scan_sim.log) || status=$$?; \
	grep '^scan-sim:' $(SCAN_DIR)/scan_sim.log; \
	if [ $$status -ne 0 ]; then echo "scan-sim: FAIL, see $(SCAN_DIR)/scan_sim.log"; exit 1; fi
	@grep -q '^scan-sim: PASS' $(SCAN_DIR)/scan_sim.log

# The same bench on a netlist with one scan connection broken must fail
scan-sim-fails:
	$(scan_inputs)
	@mkdir -p $(dir $(SCAN_BROKEN))
	@line=$$(grep -n -m $(SCAN_BROKEN_FLOP) '^ *\.SCD(' $(SCAN_NETLIST) | tail -n 1 | cut -d: -f1); \
	sed "$${line}s/\.SCD(.*),\$$/.SCD(1'b0),/" $(SCAN_NETLIST) > $(SCAN_BROKEN); \
	echo "scan-sim-fails: SCD tied low at line $$line of $(SCAN_BROKEN)"; \
	sed -n "$$((line - 3)),$${line}p" $(SCAN_BROKEN)
	@if cmp -s $(SCAN_NETLIST) $(SCAN_BROKEN); then echo "scan-sim-fails: the copy is unchanged"; exit 1; fi
	@if $(call scan_sim,$(SCAN_BROKEN),$(SCAN_DIR)/scan_sim_broken.log); then \
	    echo "scan-sim-fails: the bench passed $(SCAN_BROKEN)"; exit 1; \
	fi
	@grep -m 3 '^scan-sim: MISMATCH' $(SCAN_DIR)/scan_sim_broken.log
	@grep -o 'scan-sim: FAIL.*' $(SCAN_DIR)/scan_sim_broken.log
	@echo "scan-sim-fails: the bench rejects $(SCAN_BROKEN), as it must"

# ============================================================================
# Kit-update ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Kit update views
# ----------------------------------------------------------------------------

# The kit update's views are derived from the installed kit at build time:
# Liberty of each corner without the banned cells, and extraction rules,
# technology LEF and layer RC with every routing layer's capacitance
# raised. The rules keep the kit's file name, because the sign-off command
# widens nominal rules to max and min RC only under that name.
ECO_BUILD    := build/eco
ECO_KIT      := $(ECO_BUILD)/kit
KIT_RULES    := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
KIT_LEF      := $(TECH_LEF)
KIT_LAYER_RC := $(PLATFORM_DIR)/setRC.tcl
KIT_LIBS     := $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS)
ECO_LIBS     := $(patsubst %.lib,$(ECO_KIT)/%_update.lib,$(notdir $(KIT_LIBS)))
ECO_RULES    := $(ECO_KIT)/$(notdir $(KIT_RULES))
ECO_TECH_LEF := $(ECO_KIT)/$(notdir $(KIT_LEF))
ECO_LAYER_RC := $(ECO_KIT)/layer_rc.tcl
ECO_VIEWS    := $(ECO_LIBS) $(ECO_RULES) $(ECO_TECH_LEF) $(ECO_LAYER_RC)
TCLSH        ?= tclsh

export KIT_RULES KIT_LEF KIT_LAYER_RC KIT_LIBS

$(ECO_BUILD)/stamps/views.md5: eco/derive_views.tcl $(KIT_LIBS) $(KIT_RULES) $(KIT_LEF) $(KIT_LAYER_RC) FORCE
	$(stamp)
$(ECO_VIEWS) &: $(ECO_BUILD)/stamps/views.md5
	$(TCLSH) eco/derive_views.tcl $(ECO_KIT) $(KIT_LIBS) $(KIT_RULES) $(KIT_LEF) $(KIT_LAYER_RC)

# The views against the kit: capacitance of each routing layer, resistance,
# cells, and the wire capacitance of the routed base extracted with both
# sets of rules
CHECK_VIEWS_ODB := $(BUILD)/10_detail_route.odb

define check_views
	CHECK_ODB=$(CHECK_VIEWS_ODB) CHECK_FOLDER=$(ECO_BUILD)/$(1) \
	VIEW_RULES=$(2) VIEW_LEF=$(3) VIEW_LAYER_RC=$(4) VIEW_LIBS="$(5)" \
	$(PNR_RUN) eco/check_views.tcl
endef

.PHONY: eco-kit check-views check-views-fails

eco-kit: $(ECO_VIEWS)

check-views: $(ECO_VIEWS) $(CHECK_VIEWS_ODB)
	@mkdir -p $(ECO_BUILD)
	$(call check_views,check_views,$(ECO_RULES),$(ECO_TECH_LEF),$(ECO_LAYER_RC),$(ECO_LIBS)) 2>&1 | tee $(ECO_BUILD)/check_views.log

# The same check on the kit's own views must fail, in each of its parts
check-views-fails: $(CHECK_VIEWS_ODB)
	@mkdir -p $(ECO_BUILD)
	@if $(call check_views,check_views_kit,$(KIT_RULES),$(KIT_LEF),$(KIT_LAYER_RC),$(KIT_LIBS)) > $(ECO_BUILD)/check_views_kit.log 2>&1; then \
	    echo "check-views-fails: the check passed the kit's own views"; exit 1; \
	fi
	@grep -E '^(pass|FAIL|note) ' $(ECO_BUILD)/check_views_kit.log
	@for view in rules lef layer_rc liberty extraction; do \
	    grep -q "^FAIL  $$view " $(ECO_BUILD)/check_views_kit.log || \
	        { echo "check-views-fails: no $$view item failed"; exit 1; }; \
	done
	@echo "check-views-fails: the check rejects the kit's own views, as it must"

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------

ECO_FINAL   := $(ECO_BUILD)/final
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_LOGS    := $(ECO_BUILD)/logs

ECO_SLOW_LIBS := $(filter %slow_1p08V_125C_update.lib,$(ECO_LIBS))
ECO_TYP_LIBS  := $(filter %typ_1p20V_25C_update.lib,$(ECO_LIBS))
ECO_FAST_LIBS := $(filter %fast_1p32V_m40C_update.lib,$(ECO_LIBS))

# The ECO stages read the derived Liberty through the base's variables
ECO_ENV = FLOW_BUILD=$(BUILD) ECO_BUILD=$(ECO_BUILD) ECO_START_DB=$(BUILD)/11_final.odb \
          ECO_RULES=$(ECO_RULES) ECO_LAYER_RC=$(ECO_LAYER_RC) \
          SLOW_LIBS=$(ECO_SLOW_LIBS) TYP_LIBS=$(ECO_TYP_LIBS) FAST_LIBS=$(ECO_FAST_LIBS)

define eco_stage
	@mkdir -p $(ECO_LOGS)
	$(ECO_ENV) $(PNR_RUN) $(1) 2>&1 | tee $(ECO_LOGS)/$(notdir $(basename $(1))).log
endef

ECO_COMMON := eco/eco_common.tcl flow/corner_rc.tcl $(CORNER_FLOW) $(SETTINGS)/repair.tcl $(SETTINGS)/routing.tcl $(ECO_VIEWS)

$(ECO_STAMPS)/eco_route.md5: $(BUILD)/11_final.odb eco/eco_route.tcl $(ECO_COMMON) FORCE
	$(stamp)
$(ECO_BUILD)/2_eco_route.odb: $(ECO_STAMPS)/eco_route.md5
	$(call eco_stage,eco/eco_route.tcl)

$(ECO_STAMPS)/eco_finish.md5: $(ECO_BUILD)/2_eco_route.odb eco/eco_finish.tcl $(ECO_COMMON) FORCE
	$(stamp)
$(ECO_BUILD)/3_eco_final.odb: $(ECO_STAMPS)/eco_finish.md5
	$(call eco_stage,eco/eco_finish.tcl)
$(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).v: $(ECO_BUILD)/3_eco_final.odb ;

$(ECO_STAMPS)/eco_gds.md5: $(ECO_FINAL)/$(DESIGN).def flow/gds.py $(CELL_GDS) FORCE
	$(stamp)
$(ECO_FINAL)/$(DESIGN).gds: $(ECO_STAMPS)/eco_gds.md5
	@mkdir -p $(ECO_LOGS)
	$(GDS_RUN) flow/gds.py $(ECO_FINAL)/$(DESIGN).def $@ 2>&1 | tee $(ECO_LOGS)/gds.log

$(ECO_FINAL)/$(DESIGN).png: $(ECO_FINAL)/$(DESIGN).def flow/picture.tcl flow/picture.py
	@mkdir -p $(ECO_LOGS)
	PICTURE_DEF=$< PICTURE_LIST=$(ECO_BUILD)/picture.txt $(PNR_RUN) flow/picture.tcl 2>&1 | tee $(ECO_LOGS)/picture.log
	PICTURE_WIDTH=1600 $(IMAGE_RUN) flow/picture.py $(ECO_BUILD)/picture.txt $@ 2>&1 | tee -a $(ECO_LOGS)/picture.log

.PHONY: eco eco-route eco-gds eco-picture
eco-route: $(ECO_BUILD)/2_eco_route.odb
eco: $(ECO_BUILD)/3_eco_final.odb
eco-gds: $(ECO_FINAL)/$(DESIGN).gds
eco-picture: $(ECO_FINAL)/$(DESIGN).png

# ----------------------------------------------------------------------------
# ECO hand-off views
# ----------------------------------------------------------------------------

# The base's view sessions on the ECO's final database, with the updated
# kit's Liberty, extraction rules, layer RC and technology LEF
ECO_HANDOFF  := $(ECO_BUILD)/views
ECO_VIEW_ENV  = $(ECO_ENV) VIEWS_DB=$(ECO_BUILD)/3_eco_final.odb VIEWS_DIR=$(ECO_HANDOFF) \
                VIEWS_RULES=$(ECO_RULES) VIEWS_LAYER_RC=$(ECO_LAYER_RC) VIEWS_TECH_LEF=$(ECO_TECH_LEF)

$(ECO_HANDOFF)/$(DESIGN)_%.lib: $(ECO_BUILD)/3_eco_final.odb $(VIEW_SOURCES) $(ECO_VIEWS)
	$(call view_session,$(ECO_VIEW_ENV),$*,func,$(ECO_LOGS)/views_$*.log)

$(ECO_HANDOFF)/$(DESIGN)_%.spef: $(ECO_HANDOFF)/$(DESIGN)_%.lib ;
$(ECO_HANDOFF)/$(DESIGN).lef $(ECO_HANDOFF)/$(DESIGN).v $(ECO_HANDOFF)/$(DESIGN).pg.v $(ECO_HANDOFF)/$(DESIGN)_func.sdc: $(ECO_HANDOFF)/$(DESIGN)_slow.lib ;

$(ECO_HANDOFF)/$(DESIGN)_shift.sdc: $(ECO_BUILD)/3_eco_final.odb $(VIEW_SOURCES) $(ECO_VIEWS) $(SHIFT_SDC)
	$(call view_session,$(ECO_VIEW_ENV),slow,shift,$(ECO_LOGS)/views_shift.log)

ECO_VIEW_FILES := $(call view_files,$(ECO_HANDOFF),$(ECO_FINAL)/$(DESIGN).gds)

.PHONY: eco-views
eco-views: $(ECO_VIEW_FILES)

# The base's hand-off check on the ECO's views and final database
.PHONY: eco-check-handoff eco-check-handoff-bad eco-check-handoff-fails

eco-check-handoff: $(ECO_VIEW_FILES) $(HANDOFF_CHECK)
	$(call check_handoff,$(ECO_VIEW_ENV),$(ECO_HANDOFF),$(ECO_BUILD)/handoff,$(VIEW_CORNERS))

eco-check-handoff-bad: $(ECO_VIEW_FILES) $(HANDOFF_CHECK) tests/cases/damage_views.tcl
	$(call damage_views,$(ECO_HANDOFF),$(ECO_BUILD)/handoff_bad_views)
	$(call check_handoff,$(ECO_VIEW_ENV),$(ECO_BUILD)/handoff_bad_views,$(ECO_BUILD)/handoff_bad,slow)

eco-check-handoff-fails:
	$(call check_handoff_fails,eco-check-handoff-bad,$(ECO_BUILD)/handoff_bad)

# ----------------------------------------------------------------------------
# Macros and grid kept
# ----------------------------------------------------------------------------

# Macros (place, orientation, status) and every supply wire and via of the
# ECO's final database must equal the base's
KEPT_DIR := $(ECO_BUILD)/kept

define dump_kept
	@mkdir -p $(KEPT_DIR)
	KEPT_DB=$(1) KEPT_DUMP=$(2) $(PNR_RUN) eco/dump_kept.tcl 2>&1 | tail -n 2
endef

.PHONY: check-kept check-kept-fails

check-kept: $(BUILD)/11_final.odb $(ECO_BUILD)/3_eco_final.odb
	$(call dump_kept,$(BUILD)/11_final.odb,$(KEPT_DIR)/base.txt)
	$(call dump_kept,$(ECO_BUILD)/3_eco_final.odb,$(KEPT_DIR)/eco.txt)
	@if ! cmp -s $(KEPT_DIR)/base.txt $(KEPT_DIR)/eco.txt; then \
	    diff $(KEPT_DIR)/base.txt $(KEPT_DIR)/eco.txt | head -n 10; \
	    echo "check-kept: FAIL, the ECO changed macros or supply wires"; exit 1; \
	fi
	@echo "check-kept: PASS, $$(grep -c '^macro' $(KEPT_DIR)/eco.txt) macros and $$(grep -c '^wire' $(KEPT_DIR)/eco.txt) supply shapes as in the base"

# The same comparison on a copy with one macro moved and one strap lost
check-kept-fails: $(BUILD)/11_final.odb $(ECO_BUILD)/3_eco_final.odb
	@mkdir -p $(KEPT_DIR)
	KEPT_DB=$(ECO_BUILD)/3_eco_final.odb KEPT_BAD_DB=$(KEPT_DIR)/bad.odb $(PNR_RUN) tests/cases/moved_macro.tcl 2>&1 | grep '^moved_macro'
	$(call dump_kept,$(BUILD)/11_final.odb,$(KEPT_DIR)/base.txt)
	$(call dump_kept,$(KEPT_DIR)/bad.odb,$(KEPT_DIR)/bad.txt)
	@if cmp -s $(KEPT_DIR)/base.txt $(KEPT_DIR)/bad.txt; then \
	    echo "check-kept-fails: the comparison passed a moved macro"; exit 1; \
	fi
	@diff $(KEPT_DIR)/base.txt $(KEPT_DIR)/bad.txt > $(KEPT_DIR)/bad.diff || true
	@test "$$(grep -c '^[<>] macro' $(KEPT_DIR)/bad.diff)" -eq 2 || \
	    { echo "check-kept-fails: the moved macro was not seen"; exit 1; }
	@grep -q '^< wire' $(KEPT_DIR)/bad.diff || \
	    { echo "check-kept-fails: the lost strap was not seen"; exit 1; }
	@echo "check-kept-fails: the comparison rejects a moved macro and a lost strap, as it must"

# ----------------------------------------------------------------------------
# ECO cell check, views and sign-off
# ----------------------------------------------------------------------------

# Banned cells and the hold buffers' share, on the ECO's netlist
.PHONY: eco-check-cells eco-scan-sim ci-early-eco

eco-check-cells: $(ECO_FINAL)/$(DESIGN).v
	@mkdir -p $(ECO_LOGS)
	FLOW_BUILD=$(ECO_BUILD) CHECK_NETLIST=$< CHECK_TOP=$(DESIGN) $(PNR_RUN) flow/check_cells.tcl 2>&1 | tee $(ECO_LOGS)/check_cells.log

# The base's spares, all unused, in the ECO's final database
.PHONY: eco-check-spares

eco-check-spares: $(ECO_BUILD)/3_eco_final.odb $(SPARES_CHECK)
	@mkdir -p $(ECO_LOGS)
	$(call check_spares,$(ECO_BUILD),$<,) 2>&1 | tee $(ECO_LOGS)/check_spares.log

# Scan flush through every chain of the ECO's netlist, whose chains are the
# base's
eco-scan-sim: $(ECO_FINAL)/$(DESIGN).v
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$< SCAN_DIR=$(ECO_BUILD)/scan

# Constraints and taps of the CI flow's placed design, judged with the
# updated kit's views
ci-early-eco: $(BUILD)/6_detail_place.odb $(ECO_VIEWS)
	@mkdir -p $(CI_DIR)
	signoff run signoff/$(DESIGN)_eco.toml --early $(BUILD)/placed.def 2>&1 | tee $(CI_DIR)/signoff_early_eco.out
	@tail -n 1 $(CI_DIR)/signoff_early_eco.out | grep -qE '$(SIGNOFF_ACCEPTED)'

# Both modes at the slow and fast corners, one session each, on the base's
# final layout and on the ECO's, at the updated capacitance
ECO_TIMING_RUNS := $(foreach label,start final,$(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_REPORTS)/timing_$(label)_$(mode)_$(corner).rpt)))

define eco_timing
	@mkdir -p $(ECO_LOGS)
	$(ECO_ENV) ECO_TIMING_DB=$(1) ECO_TIMING_LABEL=$(2) MODE=$(3) CORNER=$(4) \
	    $(PNR_RUN) eco/eco_timing.tcl > $(ECO_LOGS)/timing_$(2)_$(3)_$(4).log 2>&1
	@head -n 1 $(ECO_REPORTS)/timing_$(2)_$(3)_$(4).rpt
endef

$(ECO_REPORTS)/timing_start_%.rpt: $(BUILD)/11_final.odb eco/eco_timing.tcl $(ECO_COMMON) $(SHIFT_SDC)
	$(call eco_timing,$(BUILD)/11_final.odb,start,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

$(ECO_REPORTS)/timing_final_%.rpt: $(ECO_BUILD)/3_eco_final.odb eco/eco_timing.tcl $(ECO_COMMON) $(SHIFT_SDC)
	$(call eco_timing,$(ECO_BUILD)/3_eco_final.odb,final,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

# The register read data and error paths keep this much setup slack at the
# updated slow corner, for a metal-only revision's spare gates
REGISTER_READ_MARGIN ?= 0.6

.PHONY: eco-timing
eco-timing: $(ECO_TIMING_RUNS)
	@line=$$(grep register_read_setup_ns $(ECO_REPORTS)/timing_final_func_slow.rpt); \
	echo "$$line"; \
	echo "$$line" | awk '{ exit !($$5 != "" && $$5 >= $(REGISTER_READ_MARGIN)) }' || \
	    { echo "eco-timing: FAIL, register read paths under $(REGISTER_READ_MARGIN) ns"; exit 1; }
	@echo "eco-timing: register read paths at $(REGISTER_READ_MARGIN) ns or more"


# ============================================================================
# Sign-off
# ============================================================================

# The project's own checks of each level
SIGNOFF_BASE_CHECKS := check-cells check-cells-fails check-floorplan scan-sim scan-sim-fails xsim xsim-fails \
                       check-reset-crossing check-reset-crossing-fails \
                       check-spares check-spares-fails check-handoff check-handoff-fails
SIGNOFF_ECO_CHECKS  := eco-timing eco-check-cells eco-check-spares check-kept check-kept-fails check-views check-views-fails \
                       eco-scan-sim eco-check-handoff eco-check-handoff-fails

# Each level is signed off alone, base first. With the kit's extra DRC
# rules a level takes about two and a half hours, and two levels side by
# side ran out of the machine's 47 GB. A level's pass file is written only
# when its checks pass and the sign-off says SIGNOFF PASS, so that make
# signoff after a stop resumes at the first level that has not passed.
# Every level is judged even when an earlier one fails.
SIGNOFF_DIR     := build/signoff
SIGNOFF_SOURCES := signoff/$(DESIGN)_common.toml design.json $(RTL_FILES) $(wildcard tb/*.sv) $(FUNC_SDC) $(SHIFT_SDC)
SIGNOFF_LEVELS  := signoff-base signoff-eco

# Arguments: the level's configuration name and its checks
define signoff_level
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $@
	$(MAKE) --no-print-directory $(2)
	@status=0; \
	flow/measure.sh $(SIGNOFF_DIR)/$(1).measure $(SIGNOFF_RUN) signoff/$(1).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/$(1).out 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_DIR)/$(1).out; \
	cat $(SIGNOFF_DIR)/$(1).measure; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(SIGNOFF_DIR)/$(1).out | grep -q '^SIGNOFF PASS'; then \
	    echo "$(1): not signed off, see $(SIGNOFF_DIR)/$(1).out"; exit 1; \
	fi
	@tail -n 1 $(SIGNOFF_DIR)/$(1).out > $@
endef

$(SIGNOFF_DIR)/$(DESIGN).pass: $(FINAL)/$(DESIGN).gds $(VIEW_FILES) $(CLOCK_REPORTS) $(SIGNOFF_SOURCES) \
                               signoff/$(DESIGN).toml signoff/$(DESIGN).limits.toml
	$(call signoff_level,$(DESIGN),$(SIGNOFF_BASE_CHECKS))

$(SIGNOFF_DIR)/$(DESIGN)_eco.pass: $(ECO_FINAL)/$(DESIGN).gds $(ECO_VIEW_FILES) $(SIGNOFF_SOURCES) \
                                   signoff/$(DESIGN)_eco.toml signoff/$(DESIGN)_eco.limits.toml
	$(call signoff_level,$(DESIGN)_eco,$(SIGNOFF_ECO_CHECKS))

.PHONY: signoff-base signoff-eco

signoff-base: $(SIGNOFF_DIR)/$(DESIGN).pass

signoff-eco: $(SIGNOFF_DIR)/$(DESIGN)_eco.pass

signoff:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(MAKE) --no-print-directory $$level || status=1; \
	done; \
	for file in $(SIGNOFF_DIR)/*.out; do echo "$$file: $$(tail -n 1 $$file)"; done; \
	exit $$status

# ============================================================================
# Revision B
# ============================================================================

include eco/revb.mk
