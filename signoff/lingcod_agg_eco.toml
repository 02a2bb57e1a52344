# ============================================================================
# lingcod_agg_eco.toml : sign-off configuration of the kit-update ECO
# ============================================================================

include = ["signoff/lingcod_agg_eco.limits.toml", "signoff/lingcod_agg_common.toml"]
design = "design.json"

# Every tool's time-out doubled. The kit's extra front-end DRC deck runs
# single-core for about 2.6 hours at this size, close to its 3-hour default
# time-out, which it overran at the kit-update ECO in release 1.2's first
# sign-off of that level.
patience = 2

# No functional change: the synthesized netlist is the base's
[files]
synth = "build/flow/synth/lingcod_agg.v"
def   = "build/eco/final/lingcod_agg.def"
gds   = "build/eco/final/lingcod_agg.gds"

# ----------------------------------------------------------------------------
# Corners of the updated kit, derived at build time
# ----------------------------------------------------------------------------

# The rules keep the kit's file name, so that the sign-off's max and min RC
# are spread from the updated nominal rules as from the kit's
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
# Frozen from the base's final layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/lingcod_agg.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO repairs timing and loads on the base's routed layout, by sizing and buffers alone"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# Standard-cell instances changed, as a share of the base's 77,816
# standard-cell instances: the placed cells of the base with its spare and
# tie cells, without fillers and macros (sign-off figure placed_cells of
# run spares-01)
[[goal]]
figure = "changed_instance_fraction"
value  = "(cells_added + cells_removed + cells_resized) / 77816.0"
max    = 0.10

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
