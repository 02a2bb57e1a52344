# ============================================================================
# global_route.tcl : global routing, routed repair, antennas
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] settings repair.tcl]
source [file join [file dirname [info script]] settings routing.tcl]

load_built_stage 8_repair_timing $repair_corners

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
    -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

# New and moved cells are routed again at the end of the repair
global_route -start_incremental
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
# The scan enable and test mode trees are constants under case analysis,
# so the ports are released while the limits are repaired
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect

check_antennas -report_file $reports/antennas_global.rpt

# ----------------------------------------------------------------------------
# Global route timing
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
write_timing_summary $reports/global_route_timing.rpt $repair_corners
report_worst_slack -max
report_worst_slack -min

save_stage 9_global_route
