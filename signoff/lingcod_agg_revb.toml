# ============================================================================
# lingcod_agg_revb.toml : sign-off configuration of revision B
# ============================================================================

include = ["signoff/lingcod_agg_revb.limits.toml", "signoff/lingcod_agg_common.toml"]
design = "build/revb/design.json"

# Every tool's time-out doubled. The kit's extra front-end DRC deck runs
# single-core for about 2.6 hours at this size, close to its 3-hour default
# time-out, which it overran at the kit-update ECO in release 1.2's first
# sign-off of that level.
patience = 2

# The patched RTL's synthesis is the equivalence reference. The layout is
# the ECO's, changed in metal on spare cells.
[files]
synth = "build/revb/synth/lingcod_agg.v"
def   = "build/revb/final/lingcod_agg.def"
gds   = "build/revb/final/lingcod_agg.gds"

# ----------------------------------------------------------------------------
# Corners of the updated kit, derived at build time
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C_update"
lib  = ["build/eco/kit/sg13g2_stdcell_slow_1p08V_125C_update.lib"]
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C_update"
lib  = ["build/eco/kit/sg13g2_stdcell_typ_1p20V_25C_update.lib"]
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C_update"
lib  = ["build/eco/kit/sg13g2_stdcell_fast_1p32V_m40C_update.lib"]
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[platform]
lef = ["build/eco/kit/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

# ----------------------------------------------------------------------------
# Frozen from the ECO's final layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/eco/final/lingcod_agg.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision B is a metal-only change: spare cells of the ECO's layout are wired in, and no cell is added, removed, moved or resized"

# ----------------------------------------------------------------------------
# Targets of revision B
# ----------------------------------------------------------------------------

# Power at the typical corner of the updated kit in the testbench's
# sustained workload
[[goal]]
figure = "power_mw"
max    = 46.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
