# ============================================================================
# equiv.mk : reference, netlist and job files of the equivalence check
# ============================================================================

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path of EQUIV_DIR with its inputs in in/.
EQUIV_DIR    := build/equiv
EQUIV_INPUTS := $(EQUIV_DIR)/in
EQUIV_STAMPS := $(EQUIV_DIR)/stamps

# Claim
EQUIV_STAGE     := $(BUILD)/4_global_place.odb
EQUIV_CLOCKS    := clk ring_clk
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_WALL_S    ?= 900

# The RTL ties scan_out low and the chains are stitched after this stage,
# so scan_out is still compared. Outputs that a later netlist lacks go here.
EQUIV_REMOVED_PORTS ?=

# Exit status of a proven difference; 0 is a proof, anything else fails
EQUIV_DIFFERENT := 1
EQUIV_VERDICT   := Verdict:|diagnosis: suspect

# Reference findings that call for golden_x: dont_care
EQUIV_X_FINDINGS := ^(x|undriven|full_case|parallel_case)[[:space:]]

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------

$(EQUIV_STAMPS)/reference.md5: $(RTL_FILES) $(SLOW_LIBS) $(MACRO_SLOW_LIBS) tools/equiv.mk FORCE
	$(stamp)

$(EQUIV_INPUTS)/reference.v: $(EQUIV_STAMPS)/reference.md5
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_SLOW_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(THREADS) \
	    --findings $(EQUIV_INPUTS)/reference.findings -o $@ $(RTL_FILES) \
	    2>&1 | tee $(EQUIV_DIR)/reference.log

# ----------------------------------------------------------------------------
# Netlist of the last CI stage
# ----------------------------------------------------------------------------

$(EQUIV_INPUTS)/netlist.v: $(EQUIV_STAGE) flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(PNR_RUN) flow/write_netlist.tcl 2>&1 | tee $(EQUIV_DIR)/netlist.log

# ----------------------------------------------------------------------------
# Job files
# ----------------------------------------------------------------------------

comma := ,
empty :=
space := $(empty) $(empty)
equiv_quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# $(call equiv_job,NETLIST,RESULT) writes the job file $@ for the netlist
# NETLIST and the result folder RESULT, both relative to EQUIV_DIR
define equiv_job
	@mkdir -p $(EQUIV_DIR)/$(2)
	@golden_x=free; \
	if grep -qE '$(EQUIV_X_FINDINGS)' $(EQUIV_INPUTS)/reference.findings; then golden_x=dont_care; fi; \
	sed -e "s|@NETLIST@|$(1)|" \
	    -e "s|@TOP@|$(DESIGN)|" \
	    -e "s|@LIBERTY@|$(call equiv_quoted,$(realpath $(SLOW_LIBS) $(MACRO_SLOW_LIBS)))|" \
	    -e "s|@CLOCKS@|$(call equiv_quoted,$(EQUIV_CLOCKS))|" \
	    -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma)$(space),$(EQUIV_CONSTANTS)))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	    -e "s|@RESULT@|$(2)|" \
	    tools/eqcheck_job.yaml > $@
endef

$(EQUIV_DIR)/netlist.yaml: $(EQUIV_INPUTS)/reference.v $(EQUIV_INPUTS)/netlist.v tools/eqcheck_job.yaml tools/equiv.mk
	$(call equiv_job,in/netlist.v,result)

$(EQUIV_DIR)/wrong.yaml: $(EQUIV_INPUTS)/reference.v $(EQUIV_DIR)/wrong/netlist.v tools/eqcheck_job.yaml tools/equiv.mk
	$(call equiv_job,wrong/netlist.v,wrong_result)

# $(call equiv_run,JOB) runs the checker on a job file of EQUIV_DIR
equiv_run = (cd -P $(EQUIV_DIR) && $(EQUIV) --config $(1))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: equiv equiv-fails

# Global placement is the last netlist of CI. Its flops are scan flops with
# the scan input on their own output, held off by scan_en.
equiv: $(EQUIV_DIR)/netlist.yaml
	$(call equiv_run,netlist.yaml) 2>&1 | tee $(EQUIV_DIR)/eqcheck.log

# One NAND2 of the netlist becomes a NOR2 with the same pins. The check
# must find the difference, and no other outcome passes.
$(EQUIV_DIR)/wrong/netlist.v: $(EQUIV_INPUTS)/netlist.v
	@mkdir -p $(@D)
	sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $< > $@
	@! cmp -s $< $@

equiv-fails: $(EQUIV_DIR)/wrong.yaml
	@status=0; $(call equiv_run,wrong.yaml) > $(EQUIV_DIR)/eqcheck_wrong.log 2>&1 || status=$$?; \
	grep -E '$(EQUIV_VERDICT)' $(EQUIV_DIR)/eqcheck_wrong.log; \
	if [ $$status -ne $(EQUIV_DIFFERENT) ]; then \
	    echo "equiv-fails: the check ended with status $$status on the wrong netlist, not with a difference"; exit 1; \
	fi
	@echo "equiv-fails: the check rejects the wrong netlist, as it must"
