# ============================================================================
# eco_route.tcl : kit-update repair and incremental routing
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

load_eco_start

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

# A banned instance is swapped for the drive-2 buffer, which has the same
# pins; timing repair below then sizes it as needed
set banned_found 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $eco_banned_cells} {
        $inst swapMaster [[ord::get_db] findMaster $eco_banned_replacement]
        incr banned_found
    }
}
puts "ECO: $banned_found banned instances in the start database"

# ----------------------------------------------------------------------------
# Timing at the updated capacitance, before repair
# ----------------------------------------------------------------------------

read_eco_extracted $eco_build/eco_start.spef
write_timing_summary $eco_reports/start_timing.rpt $repair_corners
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $eco_reports/start_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $eco_reports/start_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_reports/start_limits.rpt

# Masters and places of the start, to tell changed cells from kept ones
array set start_master {}
array set start_place  {}
foreach inst [$block getInsts] {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_place([$inst getName])  [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The scan enable and test mode trees are constants under case analysis,
# so the ports are released while the limits are repaired. The case is set
# again directly, because reading the constraints again would drop the
# repaired nets' estimates.
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports $case_ports]

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# ----------------------------------------------------------------------------
# Legalize new and resized cells only
# ----------------------------------------------------------------------------

# Kept cells are locked while the placer legalizes, so only new and
# resized cells move
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_master($name)] && $start_master($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

# Every net on a pin of a new, resized or moved cell loses its wires, and
# the incremental global route gives it new guides
set added   0
set resized 0
set moved   0
array set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {![info exists start_master($name)]} {
        incr added
    } elseif {$start_master($name) ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$start_place($name) ne [$inst getLocation]} {
        incr moved
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set touched([$net getName]) $net
        }
    }
}
set removed 0
foreach name [array names start_master] {
    if {[$block findInst $name] eq "NULL" && ![string match "*fill*" $start_master($name)]} {
        incr removed
    }
}

foreach name [array names touched] {
    set wire [$touched($name) getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "ECO: %d added, %d removed, %d resized, %d moved, %d nets to route" \
    $added $removed $resized $moved [array size touched]]

set changes [open $eco_reports/changes.rpt w]
puts $changes [format "added %d\nremoved %d\nresized %d\nmoved %d\nnets %d\nbanned_start %d" \
    $added $removed $resized $moved [array size touched] $banned_found]
close $changes

global_route -end_incremental -congestion_report_file $eco_reports/congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing of the touched nets
# ----------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max \
    -output_drc $eco_reports/route_drc.rpt \
    -verbose 1

check_antennas -report_file $eco_reports/antennas_routed.rpt

save_eco_stage 2_eco_route
