# ============================================================================
# power_grid.tcl : rails, straps and supply pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_replace

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 rails meet the TopMetal1 straps, which run across the strip and are
# the block's supply pins. Metal5 straps run along the strip between them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $supply_pin_layer -width $supply_pin_width \
    -pitch $supply_pin_pitch -offset $supply_pin_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]
add_pdn_connect -grid core -layers [list $strap_layer $supply_pin_layer]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 stripes; Metal5
# straps across them, close enough that both supply bands of each macro
# are crossed, join them to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $supply_pin_layer]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -error_file $reports/power_grid_VDD.rpt
check_power_grid -net VSS -error_file $reports/power_grid_VSS.rpt

save_stage 3_power_grid
