# ============================================================================
# spare_cells.tcl : spare cell clusters after global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings spares.tcl]

load_stage 5_scan_stitch

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    expr {round($value * $::dbu)}
}

# ----------------------------------------------------------------------------
# Free row positions
# ----------------------------------------------------------------------------

# Row segments by row index. Rows stop at the macros' halos, so a position
# inside a segment is outside every halo.
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    lappend segments([expr {([$box yMin] - [$core yMin]) / $row_height}]) [list [$box xMin] [$box xMax]]
}

# Half the width that a cluster takes in each of its two rows
set cluster_width 0
foreach name $spare_types {
    incr cluster_width [[$db findMaster $name] getWidth]
}
set half_width [expr {$cluster_width / 4 + [um 2.0]}]
set keepout    [um [expr {$spare_edge_keepout + $spare_legal_margin}]]

proc free_spot {x y} {
    set core $::core
    if {$x - $::half_width < [$core xMin] + $::keepout || $x + $::half_width > [$core xMax] - $::keepout} {
        return 0
    }
    if {$y - $::row_height < [$core yMin] + $::keepout || $y + $::row_height > [$core yMax] - $::keepout} {
        return 0
    }
    set index [expr {($y - [$core yMin]) / $::row_height}]
    foreach below_above [list [expr {$index - 1}] $index] {
        if {![info exists ::segments($below_above)]} {
            return 0
        }
        set inside 0
        foreach segment $::segments($below_above) {
            lassign $segment begin end
            if {$x - $::half_width >= $begin && $x + $::half_width <= $end} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}

# Nearest free position within a distance, searched on a 5 um raster
proc nearest_free {x y limit} {
    set step [um 5.0]
    set best ""
    set best_distance [expr {$limit + 1}]
    set reach [expr {int($limit / $step)}]
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            set distance [expr {hypot($i * $step, $j * $step)}]
            if {$distance >= $best_distance} {
                continue
            }
            set cx [expr {$x + $i * $step}]
            set cy [expr {$y + $j * $step}]
            if {[free_spot $cx $cy]} {
                set best [list $cx $cy]
                set best_distance $distance
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Cluster creation
# ----------------------------------------------------------------------------

set clusters {}
set spare_count 0
set tie_count 0

# Cells side by side in two rows around the spot, inputs tied low. The
# detailed placement below makes them legal.
proc make_group {prefix x y masters} {
    set cells {}
    set inputs {}
    foreach name $masters {
        set master [$::db findMaster $name]
        set type [regsub {^sg13g2_} $name ""]
        set inst_name ${prefix}_$type
        set copy 1
        while {[$::block findInst $inst_name] ne "NULL"} {
            incr copy
            set inst_name ${prefix}_${type}_$copy
        }
        set inst [odb::dbInst_create $::block $master $inst_name]
        lappend cells $inst
        incr ::spare_count
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }

    set tie_master [$::db findMaster $::spare_tie_master]
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set number [expr {$first / $::spare_tie_fanout + 1}]
        set tie [odb::dbInst_create $::block $tie_master ${prefix}_tie$number]
        set net [odb::dbNet_create $::block ${prefix}_low$number]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
        incr ::tie_count
    }

    # A group inside a placement region, such as the ring clock's at the
    # west end, joins the region, or legalisation pushes it out
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x > [$box xMin] + $::half_width && $x < [$box xMax] - $::half_width &&
                $y > [$box yMin] && $y < [$box yMax]} {
                foreach inst $cells {
                    $group addInst $inst
                }
            }
        }
    }

    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set half [expr {($width + 1) / 2}]
    set cx [expr {$x - $half / 2}]
    set cy $y
    set used 0
    foreach inst $cells {
        if {$used >= $half && $cy == $y} {
            set cx [expr {$x - $half / 2}]
            set cy [expr {$y - $::row_height}]
        }
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr cx [[$inst getMaster] getWidth]
        incr used [[$inst getMaster] getWidth]
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Row area
# ----------------------------------------------------------------------------

# Points of the rows on a raster, at which any logic cell may stand once
# the tree and repair have added theirs
set raster [um $spare_raster]
set row_points {}
foreach index [array names segments] {
    set y [expr {[$core yMin] + $index * $row_height + $row_height / 2}]
    if {($index * $row_height) % $raster >= $row_height} {
        continue
    }
    foreach segment $segments($index) {
        lassign $segment begin end
        for {set x [expr {$begin + $raster / 2}]} {$x < $end} {incr x $raster} {
            lappend row_points [list $x $y]
        }
    }
}

# ----------------------------------------------------------------------------
# Hexagonal grid
# ----------------------------------------------------------------------------

set reach [um $spare_reach]
set pitch_x [expr {sqrt(3.0) * $reach}]
set pitch_y [expr {1.5 * $reach}]
set grid_rows [expr {int(ceil([$core dy] / $pitch_y))}]
set grid_columns [expr {int(ceil([$core dx] / $pitch_x))}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($grid_columns - 0.5) * $pitch_x) / 2.0}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch_y) / 2.0}]

set moved 0
set dropped 0
for {set row 0} {$row < $grid_rows} {incr row} {
    set shift [expr {($row % 2) * $pitch_x / 2.0}]
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {round($origin_x + $shift + $column * $pitch_x)}]
        set y [expr {round($origin_y + $row * $pitch_y)}]
        if {![free_spot $x $y]} {
            set spot [nearest_free $x $y [expr {$reach / 2}]]
            if {$spot eq ""} {
                incr dropped
                continue
            }
            lassign $spot x y
            incr moved
        }
        lappend clusters [list $x $y]
    }
}
puts "Spares: grid of $grid_columns x $grid_rows at [format "%.1f x %.1f" [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]] um,\
    [llength $clusters] clusters ($moved moved off a keep-out, $dropped with no free row within half the reach)"

# ----------------------------------------------------------------------------
# Reach of every row point
# ----------------------------------------------------------------------------

# Farthest row point from its nearest cluster, by bins one reach wide
proc farthest_point {} {
    array set bins {}
    foreach spot $::clusters {
        lassign $spot x y
        lappend bins([expr {$x / $::reach}],[expr {$y / $::reach}]) $spot
    }
    set worst_distance -1
    set worst ""
    foreach cell $::row_points {
        lassign $cell x y
        set bx [expr {$x / $::reach}]
        set by [expr {$y / $::reach}]
        set nearest 1e18
        foreach dx {-2 -1 0 1 2} {
            foreach dy {-2 -1 0 1 2} {
                if {![info exists bins([expr {$bx + $dx}],[expr {$by + $dy}])]} {
                    continue
                }
                foreach spot $bins([expr {$bx + $dx}],[expr {$by + $dy}]) {
                    set distance [expr {hypot($x - [lindex $spot 0], $y - [lindex $spot 1])}]
                    if {$distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst $cell
        }
    }
    return [list $worst_distance $worst]
}

set added 0
while {1} {
    lassign [farthest_point] distance cell
    if {$distance <= $reach} {
        break
    }
    lassign $cell x y
    set spot [nearest_free $x $y [expr {$reach / 2}]]
    if {$spot eq "" || $added >= 60} {
        puts [format "Spares: row point (%.1f, %.1f) is %.1f um from a cluster, with no free spot near it" \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
        break
    }
    lappend clusters $spot
    incr added
}
puts "Spares: $added clusters added where a row point was out of reach"

# ----------------------------------------------------------------------------
# Clusters and the register group
# ----------------------------------------------------------------------------

set index 0
foreach spot $clusters {
    lassign $spot x y
    make_group [format spare_c%03d $index] $x $y $spare_types
    incr index
}

set flops {}
foreach pattern $spare_register_flops {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend flops $inst
        }
    }
}
if {![llength $flops]} {
    error "spare_cells: no flop matches $spare_register_flops"
}
set sum_x 0
set sum_y 0
foreach inst $flops {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set register_x [expr {$sum_x / [llength $flops]}]
set register_y [expr {$sum_y / [llength $flops]}]
set spot [nearest_free $register_x $register_y $reach]
if {$spot eq ""} {
    error "spare_cells: no free row near the register read flops"
}
make_group spare_regs {*}$spot [concat $spare_types $spare_register_extra]
puts [format "Spares: register group at (%.1f, %.1f), beside %d flops centred at (%.1f, %.1f)" \
    [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}] [llength $flops] \
    [expr {$register_x / double($dbu)}] [expr {$register_y / double($dbu)}]]

# ----------------------------------------------------------------------------
# Legal places, then held
# ----------------------------------------------------------------------------

global_connect
detailed_placement

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement -verbose

puts "Spares: $spare_count cells in [expr {[llength $clusters] + 1}] groups, $tie_count tie cells"

save_stage 5_spare_cells
