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

set antennas [check_antennas -report_file $eco_reports/antennas_final.rpt]
drt::check_drc -output_file $eco_reports/final_drc.rpt
puts "Revision B: $antennas antenna violations"

read_eco_extracted $eco_build/3_revb_final.spef
write_timing_summary $eco_reports/final_timing.rpt $repair_corners
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $eco_reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $eco_reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_reports/final_limits.rpt
report_worst_slack -max
report_worst_slack -min
