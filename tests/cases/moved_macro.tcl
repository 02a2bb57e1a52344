# ============================================================================
# moved_macro.tcl : ECO database with one macro moved and one strap lost
# ============================================================================

read_db $::env(KEPT_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 960}] $y
        $inst setPlacementStatus FIRM
        puts "moved_macro: [$inst getName] moved by 960 database units"
        break
    }
}

foreach net [$block getNets] {
    if {[$net isSpecial] && [llength [$net getSWires]]} {
        set swire [lindex [$net getSWires] 0]
        odb::dbSWire_destroy $swire
        puts "moved_macro: one supply wire of [$net getName] removed"
        break
    }
}

write_db $::env(KEPT_BAD_DB)
