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
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Register pairing
# ----------------------------------------------------------------------------

[[retimed]]
registers = ["u_ring.*", "u_bridge.*"]
reason    = "synthesis names the flop behind ring_out_valid u_ring.stage_valid[9], so the register-by-register comparison of the ring domain loses its pairs; the equivalence checker proves the whole netlist equal to the RTL (make equiv)"
