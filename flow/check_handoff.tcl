# ============================================================================
# check_handoff.tcl : hand-off views against the final layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_rc.tcl]
source [file join [file dirname [info script]] settings routing.tcl]

# The model and the flat timing share timer, parasitics and constraints,
# and part only where the model's tables are interpolated, by a few ps.
# 20 ps still shows a lost derate (5% of a 2 ns tree) or uncertainty.
set timing_tolerance  0.020
set area_tolerance    0.0005
set supply_layer      TopMetal1

# Both timings drive every input at this transition (ns) and load every
# output with this capacitance (pF), the specification's port load
set port_transition   0.1
set port_load         0.020

# The SDC bounds the resets by set_max_delay -ignore_clock_latency, which
# no Liberty arc can hold, so the model gives them recovery arcs against
# its clock pin. Both timings drop that bound, and those arcs are compared
# with the flat recovery checks.
set latency_free_ports {rst_n ring_rst_n}

# Step: flat (final database, pins, netlists) or model (Liberty alone)
set step    $::env(HANDOFF_STEP)
if {$step ni {flat model}} {
    error "check_handoff: HANDOFF_STEP is '$step', not flat or model"
}
set corner  $::env(CORNER)
set views   $::env(VIEWS_DIR)
set folder  $::env(HANDOFF_DIR)
file mkdir $folder

set session_sdc $views/func_model_$corner.sdc
set spef        $views/${design_top}_$corner.spef
set model       $views/${design_top}_$corner.lib

set failures 0
set results  {}

proc result {view item passed text} {
    lappend ::results [format "%-5s %-6s %-7s %-24s %s" [expr {$passed ? "pass" : "FAIL"}] $::corner $view $item $text]
    if {!$passed} {
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# Worst slack from each input and to each output, one clock at a time,
# with every port delay zero against that clock's edge at its port and only
# the paths that it launches and captures. The flat timing counts the tree
# from the clock port, and the model's arcs are referred to its clock pin,
# so the two slacks compare directly. Both read the session's SDC: the
# model's constraint arcs already hold the derates, and its clock-to-output
# arcs take them here, as they will at the top.
proc port_slacks {path} {
    suppress_message STA 3442
    set clocks  [all_clocks]
    set inputs  [all_inputs -no_clocks]
    set outputs [all_outputs]
    unset_path_exceptions -setup -from [get_ports $::latency_free_ports]
    set_input_transition $::port_transition [all_inputs]
    set_load $::port_load $outputs

    set table [open $path w]
    foreach clock $clocks {
        foreach other $clocks {
            unset_input_delay -clock $other $inputs
            unset_output_delay -clock $other $outputs
        }
        set_input_delay 0 -clock $clock $inputs
        set_output_delay 0 -clock $clock $outputs
        set name [get_full_name $clock]
        foreach {direction ports} [list -from $inputs -to $outputs] {
            foreach port $ports {
                foreach side {max min} {
                    set worst ""
                    set bound 0
                    foreach end [sta::find_timing_paths $direction $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
                        set launch  [get_property $end startpoint_clock]
                        set capture [get_property $end endpoint_clock]
                        if {$launch eq "" || $capture eq "" || [get_full_name $launch] ne $name || [get_full_name $capture] ne $name} {
                            continue
                        }
                        set slack [get_property $end slack]
                        if {$worst eq "" || $slack < $worst} {
                            set worst $slack
                            set bound [$end is_path_delay]
                        }
                    }
                    if {$worst ne ""} {
                        puts $table [list [get_full_name $port] $name $side $worst $bound]
                    }
                }
            }
        }
    }
    close $table
}

proc read_table {path} {
    set channel [open $path r]
    set table {}
    while {[gets $channel line] >= 0} {
        lassign $line port clock side slack bound
        dict set table [list $port $clock $side] [list $slack $bound]
    }
    close $channel
    return $table
}

# ----------------------------------------------------------------------------
# Flat step
# ----------------------------------------------------------------------------

if {$step eq "flat"} {
    read_corner_views [list $corner]
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]

    # The SPEF view must carry the corner's RC
    set channel [open $spef r]
    set unit ""
    while {[gets $channel line] >= 0 && $unit eq ""} {
        regexp {^\*C_UNIT\s+(\S+)} $line -> unit
    }
    close $channel
    result spef capacitance_unit [expr {[string is double -strict $unit] && abs($unit - $rc_capacitance_factor($corner)) < 1e-9}] \
        "*C_UNIT $unit PF, the corner's factor is $rc_capacitance_factor($corner)"

    set ::clock_tree_built 1
    read_sdc $session_sdc
    read_spef $spef
    read_sdc $session_sdc
    read_spef $spef
    port_slacks $folder/flat_$corner.txt

    # Ports that no path starts or ends at, and why
    set quiet [open $folder/quiet_$corner.txt w]
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            puts $quiet [list $name clock]
        } elseif {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
            puts $quiet [list $name constant]
        }
    }
    close $quiet

    # A top of the model alone, with the design's ports
    set widths     {}
    set directions {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
            set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
            dict set widths $name [expr {max($width, $index + 1)}]
        }
        dict set directions $name [string tolower [$bterm getIoType]]
    }
    set top [open $folder/model_top_$corner.v w]
    puts $top "module ${design_top}_model ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        if {[dict exists $widths $name]} {
            puts $top "  $direction \[[expr {[dict get $widths $name] - 1}]:0\] $name;"
        } else {
            puts $top "  $direction $name;"
        }
    }
    set connections [lmap name [dict keys $directions] { string cat ".$name" "($name)" }]
    puts $top "  $design_top block ([join $connections {, }]);"
    puts $top "endmodule"
    close $top
}

# ----------------------------------------------------------------------------
# Abstract against the final layout
# ----------------------------------------------------------------------------

# Each pin's direction, layers, die edges and shapes
proc pin_shapes {boxes width height} {
    set layers {}
    set sides  {}
    set shapes {}
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        lappend layers $layer
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] <= 0} {
            lappend sides west
        }
        if {[$box xMax] >= $width} {
            lappend sides east
        }
        if {[$box yMin] <= 0} {
            lappend sides south
        }
        if {[$box yMax] >= $height} {
            lappend sides north
        }
    }
    list [lsort -unique $layers] [lsort -unique $sides] [lsort $shapes]
}

proc area_sum {pairs} {
    set total 0.0
    foreach pair $pairs {
        set total [expr {$total + [lindex $pair 0]}]
    }
    return $total
}

# The abstract gives a pin's gate area once for each layer from which the
# gates are reached, each entry counting all gates below that layer, so the
# pin's whole gate area is the largest entry
proc area_reached {pairs} {
    set largest 0.0
    foreach pair $pairs {
        set largest [expr {max($largest, [lindex $pair 0])}]
    }
    return $largest
}

if {$step eq "flat" && $corner eq "slow"} {
    set die    [$block getDieArea]
    set width  [$die dx]
    set height [$die dy]
    set layout {}
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        dict set layout [$bterm getName] [list [$bterm getIoType] {*}[pin_shapes $boxes $width $height]]
    }

    read_lef -library $views/$design_top.lef
    set master [[ord::get_db] findMaster $design_top]
    set dbu [$block getDbUnitsPerMicron]
    result lef size [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
        [format "%.2f by %.2f um, the die %.2f by %.2f um" [expr {[$master getWidth] / double($dbu)}] \
            [expr {[$master getHeight] / double($dbu)}] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

    set abstract {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        dict set abstract [$mterm getName] [list [$mterm getIoType] {*}[pin_shapes $boxes $width $height]]
    }

    # Pins, their layers, edges and shapes
    set matched 0
    foreach name [lsort [dict keys $layout]] {
        if {![dict exists $abstract $name]} {
            result lef $name 0 "missing from the abstract"
            continue
        }
        lassign [dict get $layout $name] direction layers sides shapes
        lassign [dict get $abstract $name] lef_direction lef_layers lef_sides lef_shapes
        set faults {}
        if {$lef_direction ne $direction} {
            lappend faults "direction $lef_direction, the layout's $direction"
        }
        if {$lef_layers ne $layers} {
            lappend faults "layers {$lef_layers}, the layout's {$layers}"
        }
        if {$lef_sides ne $sides} {
            lappend faults "side {$lef_sides}, the layout's {$sides}"
        }
        if {$lef_shapes ne $shapes} {
            lappend faults "shapes differ from the layout's"
        }
        if {[llength $faults]} {
            result lef $name 0 [join $faults "; "]
        } else {
            incr matched
        }
    }
    foreach name [dict keys $abstract] {
        if {![dict exists $layout $name]} {
            result lef $name 0 "not a port of the layout"
        }
    }
    result lef pins [expr {$matched == [dict size $layout]}] "$matched of [dict size $layout] pins with the layout's direction, layers, edges and shapes"

    # Supply pins on the top layer of the block
    foreach name {VDD VSS} {
        set layers [expr {[dict exists $abstract $name] ? [lindex [dict get $abstract $name] 1] : {}}]
        result lef supply_$name [expr {$layers eq $supply_layer}] "layers {$layers}"
    }

    # Netlists: every cell but the fillers, and supply connections only in
    # the power one
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $filler_cells} {
            incr cells
        }
    }
    set counts {}
    foreach {name netlist pattern} [list \
        plain    $design_top.v    {^\s*\.\\?(VDD|VSS)} \
        powered  $design_top.pg.v {^\s*\.\\?VDD!?\s*\(VDD\)} \
        grounded $design_top.pg.v {^\s*\.\\?VSS!?\s*\(VSS\)}] {
        set channel [open $views/$netlist r]
        set count 0
        while {[gets $channel line] >= 0} {
            incr count [regexp $pattern $line]
        }
        close $channel
        dict set counts $name $count
    }
    dict with counts {}
    result netlist supplies [expr {$plain == 0 && $powered == $cells && $grounded == $cells}] \
        "$powered and $grounded of $cells cells on VDD and VSS in $design_top.pg.v, $plain supply pins in $design_top.v"

    # Antenna areas: gate area of the cells that each port's net reaches,
    # diffusion of its drivers and diodes, from the cells' own LEF
    set annotated 0
    set signal    0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal
        set gate      0.0
        set diffusion 0.0
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm hasDefaultAntennaModel]} {
                set gate [expr {$gate + [area_sum [[$mterm getDefaultAntennaModel] getGateArea]]}]
            }
            set diffusion [expr {$diffusion + [area_sum [$mterm getDiffArea]]}]
        }
        set name  [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            continue
        }
        set lef_gate [expr {[$mterm hasDefaultAntennaModel] ? [area_reached [[$mterm getDefaultAntennaModel] getGateArea]] : 0.0}]
        set lef_diffusion [area_reached [$mterm getDiffArea]]
        set present [expr {[$bterm getIoType] eq "INPUT" ? $lef_gate > 0 : $lef_diffusion > 0}]
        if {$present && abs($lef_gate - $gate) <= $area_tolerance && abs($lef_diffusion - $diffusion) <= $area_tolerance} {
            incr annotated
        } else {
            result lef antenna_$name 0 [format "gate %.4f diffusion %.4f um2, the cells' %.4f and %.4f" \
                $lef_gate $lef_diffusion $gate $diffusion]
        }
    }
    result lef antenna [expr {$annotated == $signal}] "$annotated of $signal signal pins with the gate and diffusion areas of their cells"
}

# ----------------------------------------------------------------------------
# Model step
# ----------------------------------------------------------------------------

if {$step eq "model"} {
    read_liberty $model
    read_verilog $folder/model_top_$corner.v
    link_design ${design_top}_model
    set ::clock_tree_built 1
    read_sdc $session_sdc
    port_slacks $folder/model_$corner.txt

    set flat   [read_table $folder/flat_$corner.txt]
    set timing [read_table $folder/model_$corner.txt]

    # Each port must have arcs in the model, unless it is a clock or held
    # by case analysis, and exactly where the flat timing has paths
    set quiet {}
    set channel [open $folder/quiet_$corner.txt r]
    while {[gets $channel line] >= 0} {
        dict set quiet {*}$line
    }
    close $channel
    set timed {}
    foreach key [concat [dict keys $flat] [dict keys $timing]] {
        dict set timed [lindex $key 0] 1
    }
    set ports 0
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        incr ports
        if {![dict exists $timed $name] && ![dict exists $quiet $name]} {
            result arcs $name 0 "no arcs in the model and no paths in the layout"
        }
    }
    set missing 0
    foreach key [dict keys $flat] {
        if {![dict exists $timing $key]} {
            result arcs [lindex $key 0] 0 "[lindex $key 1] [lindex $key 2]: no arc in the model"
            incr missing
        }
    }
    foreach key [dict keys $timing] {
        if {![dict exists $flat $key]} {
            result arcs [lindex $key 0] 0 "[lindex $key 1] [lindex $key 2]: an arc in the model with no path in the layout"
            incr missing
        }
    }
    result arcs ports [expr {$missing == 0}] \
        "$missing differences in [dict size $flat] checks by port and clock of $ports ports; clocks or constant: [lsort [dict keys $quiet]]"

    # Slack of the model against the flat timing, by kind of check
    set input_names [lmap port [all_inputs] { get_full_name $port }]
    set table [open $folder/timing_$corner.txt w]
    puts $table [format "%-20s %-9s %-4s %10s %10s %10s" port clock side flat_ns model_ns difference]
    set worst {}
    foreach key [lsort [dict keys $flat]] {
        if {![dict exists $timing $key]} {
            continue
        }
        lassign $key name clock side
        lassign [dict get $flat $key] flat_slack bound
        set model_slack [lindex [dict get $timing $key] 0]
        set difference  [expr {$model_slack - $flat_slack}]
        puts $table [format "%-20s %-9s %-4s %10.4f %10.4f %10.4f%s" $name $clock $side $flat_slack $model_slack $difference \
            [expr {$bound ? "  set_max_delay" : ""}]]
        set kind [expr {$name in $input_names ? "input" : "output"}]_$side
        if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
            dict set worst $kind [list $difference $name $clock]
        }
        if {abs($difference) > $timing_tolerance} {
            result timing $name 0 [format "%s %s: model slack %.4f ns, flat %.4f ns" $clock $side $model_slack $flat_slack]
        }
    }
    close $table
    foreach kind {input_max input_min output_max output_min} {
        if {![dict exists $worst $kind]} {
            result timing $kind 0 "no checks"
            continue
        }
        lassign [dict get $worst $kind] difference name clock
        result timing $kind [expr {abs($difference) <= $timing_tolerance}] \
            [format "worst difference %+.1f ps at %s (%s), tolerance %.0f ps" [expr {$difference * 1000}] $name $clock [expr {$timing_tolerance * 1000}]]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $folder/check_${step}_$corner.rpt w]
foreach line $results {
    puts $line
    puts $report $line
}
puts $report "end"
close $report

if {$failures} {
    puts "check_handoff: $failures items fail"
    exit 1
}
puts "check_handoff: passed"
