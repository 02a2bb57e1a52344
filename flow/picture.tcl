# ============================================================================
# picture.tcl : outline, macros, pins and cells for the picture
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]

proc microns {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set values {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend values [format %.3f [expr {$value / double($dbu)}]]
    }
    return $values
}

set out [open $::env(PICTURE_LIST) w]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
puts $out "design [$block getName]"
puts $out "die [microns $die]"
puts $out "core [microns [$block getCoreArea]]"

# ----------------------------------------------------------------------------
# Macros and standard cells
# ----------------------------------------------------------------------------

# Fillers and decaps are left out, so that the density is that of the
# logic alone
set macros 0
set cells  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out "macro [$inst getName] [$master getName] [microns [$inst getBBox]]"
        incr macros
    } elseif {[$master isCore] && ![$master isFiller]} {
        puts $out "cell [microns [$inst getBBox]]"
        incr cells
    }
}

# ----------------------------------------------------------------------------
# Signal pins, by the die edge they lie on
# ----------------------------------------------------------------------------

set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set distance [dict create \
            west  [expr {[$box xMin] - [$die xMin]}] \
            east  [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] \
            north [expr {[$die yMax] - [$box yMax]}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
        puts $out "pin [$bterm getName] $side [microns $box]"
        incr pins
    }
}

close $out

if {$macros == 0 || $cells == 0 || $pins == 0} {
    error "picture: $macros macros, $cells cells and $pins pins in $::env(PICTURE_DEF)"
}
puts "Picture: $macros macros, $cells cells, $pins pins"
