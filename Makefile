# ============================================================================
# Makefile : synthesis, layout stages and checks
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include model/model.mk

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

$(STAMPS)/detail_place.md5: $(BUILD)/5_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON) $(SETTINGS)/placement.tcl $(FUNC_SDC) FORCE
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

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ----------------------------------------------------------------------------

include tools/equiv.mk

.PHONY: eqcheck eqcheck-fails

# Global placement is the last netlist of CI. Its flops are scan flops with
# the scan input on their own output, held off by scan_en.
eqcheck: $(EQUIV_DIR)/netlist.yaml
	$(call equiv_run,netlist.yaml) 2>&1 | tee $(EQUIV_DIR)/eqcheck.log

# One NAND2 of the netlist becomes a NOR2 with the same pins. The check
# must find the difference, and no other outcome passes.
$(EQUIV_DIR)/wrong/netlist.v: $(EQUIV_INPUTS)/netlist.v
	@mkdir -p $(@D)
	sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $< > $@
	@! cmp -s $< $@

eqcheck-fails: $(EQUIV_DIR)/wrong.yaml
	@status=0; $(call equiv_run,wrong.yaml) > $(EQUIV_DIR)/eqcheck_wrong.log 2>&1 || status=$$?; \
	grep -E '$(EQUIV_VERDICT)' $(EQUIV_DIR)/eqcheck_wrong.log; \
	if [ $$status -ne $(EQUIV_DIFFERENT) ]; then \
	    echo "eqcheck-fails: the check ended with status $$status on the wrong netlist, not with a difference"; exit 1; \
	fi
	@echo "eqcheck-fails: the check rejects the wrong netlist, as it must"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_DIR            := build/ci
SIGNOFF_CONFIG    := signoff/$(DESIGN).toml
SIGNOFF_CI_CHECKS ?= lock,design,bench
SIGNOFF_ACCEPTED  := ^SIGNOFF (PASS|OPEN|PARTIAL)( |$$)

# Each step is a make target, run in this order
CI_STEPS := ci-signoff ci-flow eqcheck ci-early check-floorplan check-floorplan-fails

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
