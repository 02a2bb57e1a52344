# ============================================================================
# dump_kept.tcl : macros and supply wires of a database, as text
# ============================================================================

read_db $::env(KEPT_DB)
set block [ord::get_db_block]

set dump [open $::env(KEPT_DUMP) w]
set macros 0
set shapes 0

# Macros
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    puts $dump [format "macro %s %s %s %s %s" [$inst getName] [[$inst getMaster] getName] \
        [join [$inst getLocation] " "] [$inst getOrient] [$inst getPlacementStatus]]
    incr macros
}

# Supply wires and vias
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer via:[$via getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            puts $dump [format "wire %s %s %d %d %d %d" [$net getName] $layer \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr shapes
        }
    }
}
close $dump

puts "kept: $macros macros, $shapes supply shapes in $::env(KEPT_DB)"
if {$macros == 0 || $shapes == 0} {
    error "kept: no macro or no supply wire found in $::env(KEPT_DB)"
}
