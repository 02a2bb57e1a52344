# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_power_grid

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Ring clock region
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set ring_region [odb::dbRegion_create $block ring_clk_registers]
$ring_region setRegionType INCLUSIVE
odb::dbBox_create $ring_region [$core xMin] [$core yMin] \
    [expr {[$core xMin] + round($ring_region_width * $dbu)}] [$core yMax]
set ring_group [odb::dbGroup_create $ring_region ring_clk_registers]

set ring_registers 0
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [clock_source $clock_pin] eq $early_clock} {
        $ring_group addInst $inst
        incr ring_registers
    }
}
puts "Placement: $ring_registers $early_clock registers held in the west [format %.0f $ring_region_width] um"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $placement_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
