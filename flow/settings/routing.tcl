# ============================================================================
# routing.tcl : global and detailed routing, antennas, fill
# ============================================================================

# Extraction rules of the kit's flow platform, for routed timing and SPEF
set extraction_rules       $::env(PLATFORM_DIR)/rcx_patterns.rules

# Global routing gives up nothing to overflow
set congestion_iterations  100

# Antenna repair after global routing keeps a margin below the kit's ratios
set antenna_diode          sg13g2_antennanp
set antenna_margin         30

# Filler cells only: the decap cells break rule M1.b on this kit
set filler_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
