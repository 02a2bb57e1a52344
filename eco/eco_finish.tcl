# ============================================================================
# eco_finish.tcl : fillers, final ECO database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

load_eco_stage $eco_build/2_eco_route.odb

filler_placement $filler_cells
global_connect
check_placement -verbose

set final $eco_build/final
file mkdir $final

# The database and DEF are written ahead of extraction, which would drop
# the router's patches
save_eco_stage 3_eco_final
write_def $final/$design_top.def
write_verilog -remove_cells $filler_cells $final/$design_top.v

# ----------------------------------------------------------------------------
# Routed checks and timing
# ----------------------------------------------------------------------------

report_final_stage $eco_build/3_eco_final.spef
