# ============================================================================
# detail_route.tcl : detailed routing on Metal1 to Metal5
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] settings repair.tcl]
source [file join [file dirname [info script]] settings routing.tcl]

load_built_stage 9_global_route $repair_corners

detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max \
    -output_drc $reports/route_drc.rpt \
    -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Hold is repaired once more on the extracted design, mostly at port
# inputs whose registers sit after the mean arrival, and the new buffers
# are routed incrementally.
global_route -start_incremental
read_extracted $build/10_detail_route_first.spef

# Loads and slews on the extracted wires, with the same margins as before
# routing, because the routed wires of a few long nets exceed the estimate
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Setup repair here would size every cell and reroute thousands of nets,
# so it runs only where setup fails
if {[worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin 0.0
}
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max \
    -output_drc $reports/route_drc.rpt \
    -verbose 1

check_antennas -report_file $reports/antennas_routed.rpt

save_stage 10_detail_route
