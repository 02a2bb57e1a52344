# ============================================================================
# floorplan.tcl : outline, macro rows, rows, tracks and pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the area, with flops counted at their scan size
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] ni $macro_masters} {
            error "floorplan: [$inst getName] is a [$master getName], which has no place in the rows"
        }
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne "NULL" && $twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

foreach library [$db getLibs] {
    set found [$library findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
} else {
    set core_area   [expr {($cell_area * (1.0 + $repair_growth) + $macro_area) / $target_utilization}]
    set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
    set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]
}

puts [format "Floorplan: cells %.0f um2 (scan size), macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

set core_llx $core_space_x
set core_lly $core_space_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $core_space_x}]
set die_ury  [expr {$core_ury + $core_space_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site $site_name

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The kit's track pitches miss the cells' pin grid. Every signal layer gets
# tracks every 0.48 um in x, the site width, and every 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Instance of a macro by the name of its wrapper
proc find_macro {macros wrapper} {
    foreach inst $macros {
        if {[regexp "^${wrapper}\[./\]" [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no macro instance inside $wrapper"
}

proc macro_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Lower edge of a macro that lies flush with the north or south core edge
proc row_y {inst edge} {
    if {$edge eq "north"} {
        return [expr {$::core_ury - [macro_height $inst]}]
    }
    return $::core_lly
}

# Macros west of the gap stand flush with the west edge, those east of it
# flush with the east edge, neighbours one spacing apart. The gap takes the
# rest. Returns the gap between the halos as {begin end}.
proc place_row {macros order edge orientation} {
    set split [lsearch $order gap]
    set west  [lrange $order 0 [expr {$split - 1}]]
    set east  [lreverse [lrange $order [expr {$split + 1}] end]]

    set x $::core_llx
    foreach wrapper $west {
        set inst [find_macro $macros $wrapper]
        place_macro -macro_name [$inst getName] -location [list $x [row_y $inst $edge]] -orientation $orientation -exact
        set x [expr {$x + [macro_width $inst] + $::macro_spacing}]
    }
    set gap_begin [expr {$x - $::macro_spacing + $::macro_halo}]

    set x $::core_urx
    foreach wrapper $east {
        set inst [find_macro $macros $wrapper]
        set x [expr {$x - [macro_width $inst]}]
        place_macro -macro_name [$inst getName] -location [list $x [row_y $inst $edge]] -orientation $orientation -exact
        set x [expr {$x - $::macro_spacing}]
    }
    set gap_end [expr {$x + $::macro_spacing - $::macro_halo}]

    if {$gap_end - $gap_begin < $::least_gap} {
        error [format "floorplan: the %s gap is %.1f um, under %.1f" $edge [expr {$gap_end - $gap_begin}] $::least_gap]
    }
    return [list $gap_begin $gap_end]
}

proc row_height {macros order} {
    set height 0.0
    foreach wrapper $order {
        if {$wrapper ne "gap"} {
            set height [expr {max($height, [macro_height [find_macro $macros $wrapper]])}]
        }
    }
    return $height
}

set listed [concat $north_row $south_row]
foreach inst $macros {
    set wrapper [lindex [split [$inst getName] "./"] 0]
    if {$wrapper ni $listed} {
        error "floorplan: macro [$inst getName] has no place in the rows"
    }
}
if {[llength $macros] != [llength $listed] - 2} {
    error "floorplan: [llength $macros] macros for [expr {[llength $listed] - 2}] places"
}

# North row: the pins on the macro's bottom edge face the centre as drawn (R0).
# South row: mirrored about x (MX), which turns the pin edge north.
set north_gap    [place_row $macros $north_row north R0]
set south_gap    [place_row $macros $south_row south MX]
set north_height [row_height $macros $north_row]
set south_height [row_height $macros $south_row]

foreach inst $macros {
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo]
}

# No rows within the halo, so no cell lands in a keep-out or between macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set channel_bottom [expr {$core_lly + $south_height + $macro_halo}]
set channel_top    [expr {$core_ury - $north_height - $macro_halo}]
set north_middle   [expr {([lindex $north_gap 0] + [lindex $north_gap 1]) / 2.0}]
set south_middle   [expr {([lindex $south_gap 0] + [lindex $south_gap 1]) / 2.0}]

set_io_pin_constraint -pin_names [ports_matching $pins_north_centre] \
    -region [format "top:%.2f-%.2f" [expr {$north_middle - $centre_pin_span}] [expr {$north_middle + $centre_pin_span}]]
set_io_pin_constraint -pin_names [ports_matching $pins_north] \
    -region [format "top:%.2f-%.2f" [lindex $north_gap 0] [lindex $north_gap 1]]
set_io_pin_constraint -pin_names [ports_matching $pins_south_west] \
    -region [format "bottom:%.2f-%.2f" [lindex $south_gap 0] [expr {$south_middle - $channel_split}]]
set_io_pin_constraint -pin_names [ports_matching $pins_south_east] \
    -region [format "bottom:%.2f-%.2f" [expr {$south_middle + $channel_split}] [lindex $south_gap 1]]
set_io_pin_constraint -pin_names [ports_matching $pins_west] \
    -region [format "left:%.2f-%.2f" $channel_bottom $channel_top]
set_io_pin_constraint -pin_names [ports_matching $pins_east] \
    -region [format "right:%.2f-%.2f" $channel_bottom $channel_top]

# Scan ports in index order up the west and east edges, so that chain n
# runs from scan_in[n] to scan_out[n] in one band of the strip
set scan_inputs  {}
set scan_outputs {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend scan_inputs  "${scan_in_port}\[$index\]"
    lappend scan_outputs "${scan_out_port}\[$index\]"
}
set_io_pin_constraint -pin_names $scan_inputs -group -order
set_io_pin_constraint -pin_names $scan_outputs -group -order

place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north_south

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set summary [open $reports/floorplan.rpt w]
puts $summary [format "core_width_um   %.2f" $core_width]
puts $summary [format "core_height_um  %.2f" $core_height]
puts $summary [format "cell_area_um2   %.0f" $cell_area]
puts $summary [format "macro_area_um2  %.0f" $macro_area]
puts $summary [format "north_gap_um    %.1f %.1f" {*}$north_gap]
puts $summary [format "south_gap_um    %.1f %.1f" {*}$south_gap]
close $summary

save_stage 1_floorplan
