# ============================================================================
# finish.tcl : fillers, final database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] settings repair.tcl]
source [file join [file dirname [info script]] settings routing.tcl]

load_built_stage 10_detail_route $repair_corners

filler_placement $filler_cells
global_connect
check_placement -verbose

set final $build/final
file mkdir $final

# The database and DEF are written ahead of extraction, which would drop
# the router's patches
save_stage 11_final
write_def $final/$design_top.def
write_verilog -remove_cells $filler_cells $final/$design_top.v

# ----------------------------------------------------------------------------
# Routed checks and timing
# ----------------------------------------------------------------------------

check_antennas -report_file $reports/antennas_final.rpt
drt::check_drc -output_file $reports/final_drc.rpt

read_extracted $build/11_final.spef
write_timing_summary $reports/final_timing.rpt $repair_corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_worst_slack -max
report_worst_slack -min
