# ============================================================================
# damage_spares.tcl : database with a cluster removed, a spare wired
# ============================================================================

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Cluster nearest the middle of the core
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set nearest ""
set nearest_distance Inf
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]{3})_} [$inst getName] -> cluster]} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$distance < $nearest_distance} {
        set nearest $cluster
        set nearest_distance $distance
    }
}

# Its tie nets and cells removed. Both are dont_touch, which would refuse
# the removal, so the mark is cleared first.
set tie_nets {}
foreach net [$block getNets] {
    if {[string match ${nearest}_low* [$net getName]]} {
        $net setDoNotTouch 0
        lappend tie_nets $net
    }
}
set removed 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    if {[string match ${nearest}_* [$inst getName]]} {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net $tie_nets {
    odb::dbNet_destroy $net
}
puts [format "damage_spares: %s removed, %d cells and %d tie nets centred at (%.1f, %.1f)" $nearest $removed \
    [llength $tie_nets] [expr {$sum_x / $removed / $dbu}] [expr {$sum_y / $removed / $dbu}]]

# Spare output onto the output net of the nearest logic cell, its
# dont_touch lifted for the connection
set spare [$block findInst $::env(SPARES_BAD_SPARE)]
lassign [centre $spare] spare_x spare_y
set target "NULL"
set target_distance Inf
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {$distance >= $target_distance} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set target [$iterm getNet]
            set target_distance $distance
        }
    }
}
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
        $iterm connect $target
        puts "damage_spares: [$spare getName]/[[$iterm getMTerm] getName] connected to [$target getName]"
    }
}
$spare setDoNotTouch 1

write_db $::env(SPARES_BAD_DB)
