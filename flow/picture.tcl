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
# Spare groups, and whether a spare of the group is wired in
# ----------------------------------------------------------------------------

set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_(c[0-9]+|regs))_} [$inst getName] -> group]} {
        continue
    }
    set used 0
    if {![regexp {_tie[0-9]+$} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
    }
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    if {[dict exists $spare_groups $group]} {
        lassign [dict get $spare_groups $group] count gx0 gy0 gx1 gy1
        dict set spare_groups $group [list [expr {$count + $used}] [expr {min($x0, $gx0)}] [expr {min($y0, $gy0)}] \
            [expr {max($x1, $gx1)}] [expr {max($y1, $gy1)}]]
    } else {
        dict set spare_groups $group [list $used $x0 $y0 $x1 $y1]
    }
}
dict for {group values} $spare_groups {
    puts $out "spare $group $values"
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
puts "Picture: $macros macros, $cells cells, [dict size $spare_groups] spare groups, $pins pins"
