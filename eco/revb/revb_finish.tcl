# ============================================================================
# revb_finish.tcl : final revision B database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] .. eco_common.tcl]

# The ECO's fillers stay where they are: no cell was added, removed or
# moved, so none is placed again
load_eco_stage $eco_build/2_revb_route.odb
check_placement -verbose

set final $eco_build/final
file mkdir $final

# The database and DEF are written ahead of extraction, which would drop
# the router's patches
save_eco_stage 3_revb_final
write_def $final/$design_top.def
write_verilog -remove_cells $filler_cells $final/$design_top.v

# ----------------------------------------------------------------------------
# Routed checks and timing
# ----------------------------------------------------------------------------

set antennas [report_final_stage $eco_build/3_revb_final.spef]
puts "Revision B: $antennas antenna violations"
