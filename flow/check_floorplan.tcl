# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Targets of the specification and the architecture, kept apart from the
# flow's settings so that both are held to them
set target_utilization_pct  52.0
set utilization_tolerance   2.5
set target_aspect_ratio     5.0
set aspect_tolerance        0.25
set target_halo             20.0
set target_spacing          40.0
set target_chains           8
set chain_balance           0.05
set target_signal_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set target_supply_layer     TopMetal1

set design $::env(CHECK_DESIGN)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0
set results  {}

proc result {name passed text} {
    lappend ::results [format "%-5s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------------

set flow_layers {}
set inside 0
foreach layer $target_signal_layers {
    if {$layer eq $signal_layer_min} {
        set inside 1
    }
    if {$inside} {
        lappend flow_layers $layer
    }
    if {$layer eq $signal_layer_max} {
        set inside 0
    }
}
result settings_layers [expr {$flow_layers eq $target_signal_layers}] "signal layers $signal_layer_min to $signal_layer_max"
result settings_floorplan [expr {abs(100.0 * $target_utilization - $target_utilization_pct) < 0.01
    && $aspect_ratio == $target_aspect_ratio && $macro_halo >= $target_halo && $macro_spacing >= $target_spacing}] \
    "utilization $target_utilization, aspect $aspect_ratio, halo $macro_halo, spacing $macro_spacing"
result settings_scan [expr {$scan_chains == $target_chains}] "$scan_chains chains"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {abs($utilization - $target_utilization_pct) <= $utilization_tolerance}] \
    [format "%.1f%% of the core (target %.0f%%)" $utilization $target_utilization_pct]
set aspect [expr {$core_width / $core_height}]
result aspect_ratio [expr {abs($aspect - $target_aspect_ratio) <= $aspect_tolerance}] \
    [format "core %.1f x %.1f um, %.2f:1" $core_width $core_height $aspect]

# ----------------------------------------------------------------------------
# Macros: orientation, edges, spacing and keep-outs
# ----------------------------------------------------------------------------

set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

# The mean of a macro's signal pins, placed, tells which edge carries them
proc pin_side {inst} {
    set transform [$inst getTransform]
    set sum 0.0
    set count 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$mterm getBBox]
        set point [odb::Point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        $transform apply $point
        set sum [expr {$sum + [$point y]}]
        incr count
    }
    expr {$count ? $sum / $count : 0.0}
}

set wrong_orientation {}
set off_edge {}
foreach inst $macros {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set pins [pin_side $inst]
    if {($middle > $centre_y && $pins >= $middle) || ($middle < $centre_y && $pins <= $middle)} {
        lappend wrong_orientation "[$inst getName] [$inst getOrient]"
    }
    if {[$box yMax] != [$core yMax] && [$box yMin] != [$core yMin]} {
        lappend off_edge [$inst getName]
    }
}
result macro_orientation [expr {[llength $macros] > 0 && ![llength $wrong_orientation]}] \
    "[llength $macros] macros; pin edge away from the centre: [expr {[llength $wrong_orientation] ? $wrong_orientation : {none}}]"
result macro_edges [expr {[llength $macros] > 0 && ![llength $off_edge]}] \
    "not flush with the north or south core edge: [expr {[llength $off_edge] ? $off_edge : {none}}]"

set close {}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [um [expr {max($dx, $dy)}]]
        if {$gap < $target_spacing - 0.001} {
            lappend close [format "%s-%s %.1f" [$first getName] [$second getName] $gap]
        }
    }
}
result macro_spacing [expr {![llength $close]}] "under ${target_spacing} um apart: [expr {[llength $close] ? $close : {none}}]"

set halo [expr {round($target_halo * $dbu)}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [odb::Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
        if {[$keep_out overlaps [$row getBBox]]} {
            set overlap [$keep_out intersect [$row getBBox]]
            if {[$overlap dx] > 0 && [$overlap dy] > 0} {
                incr intruders
            }
        }
    }
    foreach cell $cells {
        set outline [[$cell getBBox] getBox]
        if {[$cell isPlaced] && [$keep_out overlaps $outline]} {
            set overlap [$keep_out intersect $outline]
            if {[$overlap dx] > 0 && [$overlap dy] > 0} {
                incr intruders
            }
        }
    }
}
result keep_out [expr {$intruders == 0}] "rows or cells within ${target_halo} um of a macro: $intruders"

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMax] >= [$die yMax]} {
        return north
    }
    if {[$box yMin] <= [$die yMin]} {
        return south
    }
    if {[$box xMin] <= [$die xMin]} {
        return west
    }
    if {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}

set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set misplaced {}
set expected {}
foreach {side patterns} [list north $pins_north_centre north $pins_north south_west $pins_south_west \
                              south_east $pins_south_east west $pins_west east $pins_east] {
    foreach pattern $patterns {
        lappend expected $pattern $side
    }
}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $expected {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set edge [pin_edge $bterm]
    set box  [$bterm getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$want eq "south_west"} {
        set good [expr {$edge eq "south" && $x < $die_middle}]
    } elseif {$want eq "south_east"} {
        set good [expr {$edge eq "south" && $x > $die_middle}]
    } else {
        set good [expr {$want ne "" && $edge eq $want}]
    }
    if {!$good} {
        lappend misplaced "$name ($edge)"
    }
    incr counted
}
result pin_sides [expr {$counted > 0 && ![llength $misplaced]}] \
    "$counted pins; on the wrong side: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : {none}}]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set wrong_layer {}
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {($supply && $layer ne $target_supply_layer) || (!$supply && $layer ni $target_signal_layers)} {
                lappend wrong_layer "[$bterm getName] $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $target_signal_layers} {
            lappend wrong_layer "[$net getName] wire"
            break
        }
    }
}
result layers [expr {![llength $wrong_layer]}] "pins or wires off their layers: [expr {[llength $wrong_layer] ? [lrange $wrong_layer 0 9] : {none}}]"

# ----------------------------------------------------------------------------
# Ring clock registers at the west end
# ----------------------------------------------------------------------------

set west_end [expr {[$core xMin] + 0.1 * [$core dx]}]
set ring_registers 0
set far {}
foreach inst $cells {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [clock_source $clock_pin] ne $early_clock} {
        continue
    }
    incr ring_registers
    if {[[$inst getBBox] xMax] > $west_end} {
        lappend far [$inst getName]
    }
}
result ring_registers [expr {$ring_registers > 0 && ![llength $far]}] \
    "$ring_registers $early_clock registers; beyond the west tenth: [expr {[llength $far] ? [lrange $far 0 9] : {none}}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    string match "${::scan_master_prefix}df*" [[$inst getMaster] getName]
}

# The next scan element on a net, through buffers: a scan flop's scan input
# or a lockup latch's data input; an output port ends the chain
proc next_element {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match "${::scan_out_port}\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && $master eq $::lockup_master} {
                lappend found [list latch $inst]
            } elseif {[regexp {^sg13g2_buf_} $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst $cells {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}

set lengths {}
set chain_faults {}
set on_chains 0
for {set index 0} {$index < $target_chains} {incr index} {
    set in_bterm [$block findBTerm "${scan_in_port}\[$index\]"]
    if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
        lappend chain_faults "chain $index has no input"
        continue
    }
    set net [$in_bterm getNet]
    set length 0
    set clocks {}
    set latches 0
    set last ""
    set end ""
    for {set step 0} {$step <= $scan_flops + $target_chains} {incr step} {
        set next [next_element $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $index forks or stops after $length flops at [$net getName]"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {$kind eq "latch"} {
            incr latches
        } else {
            incr length
            set clock [clock_source [$object findITerm CLK]]
            if {[lindex $clocks end] ne $clock} {
                lappend clocks $clock
            }
            set last $object
        }
        set net [[$object findITerm Q] getNet]
    }
    lappend lengths $length
    incr on_chains $length
    if {$end ne "${scan_out_port}\[$index\]"} {
        lappend chain_faults "chain $index ends at '$end'"
    }
    if {[llength $clocks] > 2 || ([llength $clocks] == 2 && ($clocks ne [list $early_clock $late_clock] || $latches != 1))} {
        lappend chain_faults "chain $index clocks $clocks with $latches lockup latches"
    }
    if {$last ne ""} {
        set source [[[$last findITerm D] getNet] getITerms]
        foreach iterm $source {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set from_constant [string match "sg13g2_tie*" [[$driver getMaster] getName]]
            set from_other_clock [expr {[is_scan_flop $driver]
                && [clock_source [$driver findITerm CLK]] ne [clock_source [$last findITerm CLK]]}]
            if {$from_constant || $from_other_clock} {
                lappend chain_faults "chain $index ends on the synchronizer stage [$last getName]"
            }
        }
    }
}

set balanced 0
if {[llength $lengths] == $target_chains && [tcl::mathfunc::min {*}$lengths] > 0} {
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $target_chains}]
    set balanced [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) <= $chain_balance * $mean}]
}
result scan_chains [expr {![llength $chain_faults] && $on_chains == $scan_flops && $scan_flops > 0}] \
    "$on_chains of $scan_flops scan flops on chains; faults: [expr {[llength $chain_faults] ? $chain_faults : {none}}]"
result scan_balance $balanced "lengths $lengths"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open $reports/check_floorplan.rpt w]
puts $report "Design: $design"
foreach line $results {
    puts $line
    puts $report $line
}
close $report

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
