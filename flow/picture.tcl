# ============================================================================
# picture.tcl : layout picture of the final DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]

# Macros and the clock nets only: fillers, supplies and signal wires would
# hide the tree at this scale
save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
