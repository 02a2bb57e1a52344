# ============================================================================
# scan.mk : simulator command of the scan shift flush
# ============================================================================

# Kit cell models without timing; the SRAMs in their functional models
SCAN_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SCAN_SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call scan_sim,NETLIST,LOG) runs the bench on NETLIST in four states and
# exits non-zero on a mismatch or an unknown bit
scan_sim = (cd $(SCAN_DIR) && $(SIM) sim -nospecify -DFUNCTIONAL \
    $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) $(abspath $(1)) $(abspath $(SCAN_BENCH)) \
    --top scan_shift_tb $(SCAN_LENGTHS) > $(abspath $(2)) 2>&1)
