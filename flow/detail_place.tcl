# ============================================================================
# detail_place.tcl : design repair, legal placement, placed timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_spare_cells

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# Slew, load and fanout, which also gives scan_en its buffer tree
estimate_parasitics -placement
repair_design

# Setup on ideal clocks: long nets behind weak drivers are sized and
# buffered here, so that placed timing shows the logic, not the drive
repair_timing -setup -sequence "sizeup,buffer,swap"

detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell now sits on its rails
check_power_grid -net VDD -error_file $reports/placed_grid_VDD.rpt
check_power_grid -net VSS -error_file $reports/placed_grid_VSS.rpt

# ----------------------------------------------------------------------------
# Placed timing: slow corner, derates and uncertainty, ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set timing [open $reports/placed_timing.rpt w]
puts $timing [format "setup_wns_ns     %.3f" [worst_slack -max]]
puts $timing [format "setup_tns_ns     %.3f" [total_negative_slack -max]]
puts $timing [format "hold_wns_ns      %.3f" [worst_slack -min]]
puts $timing [format "cell_area_um2    %.0f" $cell_area]
puts $timing [format "macro_area_um2   %.0f" $macro_area]
puts $timing [format "core_area_um2    %.0f" $core_area]
puts $timing [format "utilization_pct  %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $timing

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $reports/placed_hold.rpt
report_worst_slack -max
report_tns

save_stage 6_detail_place
write_def $build/placed.def
