# ============================================================================
# repair_timing.tcl : setup and hold repair at both corners
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] settings repair.tcl]

load_built_stage 7_clock_tree $repair_corners

# Clock arrivals are judged on global routes, as the tree was balanced on
# them. The port delays are read again once the arrivals are known.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Constant nets
# ----------------------------------------------------------------------------

# Placement buffered the nets of shared tie cells into trees that span the
# strip, and repair leaves constant nets alone, so their slew is never
# mended. Each tree is taken out, and its loads are tied again in local
# groups, one tie cell each at the group's middle.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Loads of a constant net through buffers and inverters, each with the
# number of inversions on its way; the cells passed go to ::tie_tree
proc constant_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [get_cells [$inst getName]]
        set output [$inst findITerm [expr {[get_property $cell is_inverter] ? "Y" : "X"}]]
        if {([get_property $cell is_buffer] || [get_property $cell is_inverter]) && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend ::tie_tree $inst
            lappend loads {*}[constant_loads [$output getNet] [expr {$inverted ^ [get_property $cell is_inverter]}]]
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}

# One new tie cell of the given master for each group of nearby loads
proc tie_locally {master loads name} {
    set pin  $::tie_pin($master)
    set size [expr {round($::tie_group_span * $::dbu)}]
    set bins [dict create]
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        dict lappend bins "[expr {[$box xMin] / $size}],[expr {[$box yMin] / $size}]" $iterm
    }
    set count 0
    dict for {bin members} $bins {
        for {set first 0} {$first < [llength $members]} {incr first $::tie_group_size} {
            set group [lrange $members $first [expr {$first + $::tie_group_size - 1}]]
            set x 0
            set y 0
            foreach iterm $group {
                set box [[$iterm getInst] getBBox]
                incr x [expr {[$box xMin] / [llength $group]}]
                incr y [expr {[$box yMin] / [llength $group]}]
            }
            set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "${name}_$count"]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set net [odb::dbNet_create $::block "${name}_net_$count"]
            [$tie findITerm $pin] connect $net
            foreach iterm $group {
                $iterm connect $net
            }
            incr count
        }
    }
    return $count
}

array set tie_pin      $tie_cells
array set tie_opposite [list [lindex $tie_cells 0] [lindex $tie_cells 2] [lindex $tie_cells 2] [lindex $tie_cells 0]]

set ties {}
foreach inst [$block getInsts] {
    if {[info exists tie_pin([[$inst getMaster] getName])]} {
        lappend ties $inst
    }
}

set rebuilt 0
set new_ties 0
foreach inst $ties {
    set master [[$inst getMaster] getName]
    set net [[$inst findITerm $tie_pin($master)] getNet]
    set tie_tree {}
    set loads [constant_loads $net 0]
    if {![llength $tie_tree]} {
        continue
    }
    foreach cell [concat $tie_tree [list $inst]] {
        set outputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $cell
        foreach output $outputs {
            odb::dbNet_destroy $output
        }
    }
    set same     {}
    set inverted {}
    foreach entry $loads {
        if {[lindex $entry 1]} {
            lappend inverted [lindex $entry 0]
        } else {
            lappend same [lindex $entry 0]
        }
    }
    incr new_ties [tie_locally $master $same "tie_${rebuilt}_same"]
    incr new_ties [tie_locally $tie_opposite($master) $inverted "tie_${rebuilt}_inverted"]
    incr rebuilt
}
puts "Repair: $rebuilt buffered constant nets tied again by $new_ties local tie cells"

global_connect
detailed_placement

# Every switching port gets a buffer of its own beside the pin, so that no
# port meets logic directly
buffer_ports -inputs -outputs
detailed_placement

# Slew, load and fanout first, then setup, then hold with setup kept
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

global_route -allow_congestion
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repaired timing
# ----------------------------------------------------------------------------

write_timing_summary $reports/repaired_timing.rpt $repair_corners

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/repaired_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/repaired_hold.rpt
report_worst_slack -max
report_worst_slack -min

save_stage 8_repair_timing
