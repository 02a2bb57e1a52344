# ============================================================================
# xsim.mk : four-state reset simulation of the RTL
# ============================================================================

XSIM_DIR     := build/xsim
XSIM_BENCH   := tests/xsim_tb.sv
XSIM_OPTIONS := +define+FUNCTIONAL -nospecify --top xsim_tb

# Kit models
XSIM_SRAM_MODELS = $(addprefix $(SRAM_DIR)/verilog/, \
                     RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                     RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
XSIM_CELL_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XSIM_CELL_MODELS = -v $(XSIM_CELL_DIR)/sg13g2_udp.v -v $(XSIM_CELL_DIR)/sg13g2_stdcell.v

# Writes the file list of run $(2) over the RTL files $(1) and runs it
define xsim_run
	@mkdir -p $(XSIM_DIR)
	@printf '%s\n' $(1) $(XSIM_SRAM_MODELS) $(XSIM_CELL_MODELS) $(XSIM_BENCH) > $(XSIM_DIR)/$(2).f
	$(SIM) sim -f $(XSIM_DIR)/$(2).f $(XSIM_OPTIONS) 2>&1 | tee $(XSIM_DIR)/$(2).log
endef

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

# The copy drops the reset of out_valid in the channel pipe, the register
# behind bbN_tx_valid. The bench must then report bb0_tx_valid, which is
# known in the clean run.
XSIM_BROKEN_DIR := $(XSIM_DIR)/broken
XSIM_BROKEN     := $(XSIM_BROKEN_DIR)/tx_channel_pipe.sv
XSIM_EXPECTED   := xsim: X on bb0_tx_valid

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: xsim xsim-fails

xsim:
	$(call xsim_run,$(RTL_FILES),rtl)

xsim-fails:
	@rm -rf $(XSIM_BROKEN_DIR)
	@mkdir -p $(XSIM_BROKEN_DIR)
	@cp $(RTL_FILES) $(XSIM_BROKEN_DIR)/
	@sed -i "/^ *out_valid *<= 1'b0;/d" $(XSIM_BROKEN)
	@if cmp -s rtl/tx_channel_pipe.sv $(XSIM_BROKEN); then \
	    echo "xsim-fails: the reset line was not found in tx_channel_pipe.sv"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory xsim-broken > $(XSIM_DIR)/broken.out 2>&1; then \
	    echo "xsim-fails: the bench passed the broken copy"; exit 1; \
	fi
	@grep -m 3 '$(XSIM_EXPECTED)' $(XSIM_DIR)/broken.log || \
	    { echo "xsim-fails: the bench failed without reporting bb0_tx_valid"; exit 1; }
	@echo "xsim-fails: the bench reports the unreset bb0_tx_valid, as it must"

.PHONY: xsim-broken
xsim-broken:
	$(call xsim_run,$(patsubst rtl/%,$(XSIM_BROKEN_DIR)/%,$(RTL_FILES)),broken)
