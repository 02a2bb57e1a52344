# ============================================================================
# lingcod_agg.toml : sign-off configuration of the base design
# ============================================================================

include = ["signoff/lingcod_agg.limits.toml", "signoff/lingcod_agg_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/lingcod_agg.v"
def   = "build/flow/final/lingcod_agg.def"
gds   = "build/flow/final/lingcod_agg.gds"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Power at the typical corner in the testbench's sustained workload
[[goal]]
figure = "power_mw"
max    = 45.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
