# ============================================================================
# clock_report.tcl : insertion delay and skew of both clocks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] settings clock_tree.tcl]
source [file join [file dirname [info script]] settings routing.tcl]

set stage  $::env(CLOCK_STAGE)
set corner $::env(CORNER)

load_built_stage $stage [list $corner]

# Routed stages are extracted, earlier ones estimated on global routes. The
# port delays are read again once the arrivals are known.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_extracted $build/clock_report_${stage}_$corner.spef
} else {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    read_constraints
    estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Clock arrival at a pin, midway between early and late, as the port
# delays count it
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

proc summary {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    list [llength $values] [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
}

set report [open $reports/clock_tree_${stage}_$corner.rpt w]
puts $report "Stage $stage, corner $corner, [expr {$routed ? {extracted} : {global route estimate}}]"
puts $report ""
puts $report [format "%-10s %-10s %6s %8s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns skew_ns]

# Clock gates and the tree's own cells drive clocks and are no sinks
proc drives_clock {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}

array set mean {}
set macros {}
set macro_pins {}
foreach clock [list $core_clock_port $ring_clock_port] {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
            lappend macros [arrival $pin]
            lappend macro_pins [list [arrival $pin] [get_full_name $pin]]
            continue
        }
        if {[drives_clock $inst]} {
            continue
        }
        lappend registers [list [arrival $pin] [get_full_name $inst]]
    }
    lassign [summary [lmap entry $registers {lindex $entry 0}]] count least mean($clock) most
    puts $report [format "%-10s %-10s %6d %8.3f %8.3f %8.3f %8.3f" \
        $clock registers $count $least $mean($clock) $most [expr {$most - $least}]]
    set earliest($clock) [lrange [lsort -real -index 0 $registers] 0 4]
    set latest($clock) [lrange [lsort -real -decreasing -index 0 $registers] 0 4]
}

# Macro clock pins and their lead on the register mean
if {[llength $macros]} {
    lassign [summary $macros] count least middle most
    puts $report [format "%-10s %-10s %6d %8.3f %8.3f %8.3f %8.3f" \
        $core_clock_port macros $count $least $middle $most [expr {$most - $least}]]
    puts $report [format "%-10s %-10s %6s %8.3f %8.3f %8.3f" \
        $core_clock_port lead "" [expr {$mean($core_clock_port) - $most}] \
        [expr {$mean($core_clock_port) - $middle}] [expr {$mean($core_clock_port) - $least}]]
}

puts $report ""
foreach entry [lsort -index 1 $macro_pins] {
    puts $report [format "%-10s macro    %8.3f %s" $core_clock_port {*}$entry]
}
foreach clock [list $core_clock_port $ring_clock_port] {
    foreach entry $earliest($clock) {
        puts $report [format "%-10s earliest %8.3f %s" $clock {*}$entry]
    }
    foreach entry $latest($clock) {
        puts $report [format "%-10s latest   %8.3f %s" $clock {*}$entry]
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that an input port reaches or that reach an output port, held
# to 300 ps of their clock's mean arrival
set port_registers {}
set clock_ports [list $core_clock_port $ring_clock_port]
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
        lappend port_registers [get_full_name [get_cells -of_objects $pin]]
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {![get_property $pin is_port]} {
            lappend port_registers [get_full_name [get_cells -of_objects $pin]]
        }
    }
}

puts $report ""
puts $report [format "%-10s %6s %12s %s" clock count worst_off_ns register]
foreach clock $clock_ports {
    set count 0
    set worst 0.0
    set worst_name ""
    foreach name [lsort -unique $port_registers] {
        set pin [clock_pin [get_cells $name]]
        if {$pin eq "" || [[[$block findInst $name] getMaster] isBlock]} {
            continue
        }
        if {$clock ni [get_full_name [get_property $pin clocks]]} {
            continue
        }
        incr count
        set off [expr {[arrival $pin] - $mean($clock)}]
        if {abs($off) > abs($worst)} {
            set worst $off
            set worst_name $name
        }
    }
    puts $report [format "%-10s %6d %12.3f %s" $clock $count $worst $worst_name]
}
# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Distance from each clock gate to the middle of the registers it clocks,
# through the buffers of its own tree
proc gated_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[[$inst getMaster] getName] in $::leaf_buffers && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[gated_registers [$output getNet]]
        } else {
            lappend found $inst
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set dbu [$block getDbUnitsPerMicron]
set distances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    set registers [gated_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} {
        continue
    }
    set x 0.0
    set y 0.0
    foreach register $registers {
        lassign [centre $register] register_x register_y
        set x [expr {$x + $register_x / [llength $registers]}]
        set y [expr {$y + $register_y / [llength $registers]}]
    }
    lassign [centre $inst] gate_x gate_y
    lappend distances [list [expr {abs($gate_x - $x) + abs($gate_y - $y)}] [$inst getName] [llength $registers]]
}
set distances [lsort -real -decreasing -index 0 $distances]
lassign [summary [lmap entry $distances {lindex $entry 0}]] count least middle most
puts $report ""
puts $report [format "clock gates %d, distance to their registers' middle (um): mean %.1f, largest %.1f (%s, %d registers)" \
    $count $middle $most [lindex $distances 0 1] [lindex $distances 0 2]]
close $report

report_clock_latency -digits 3 >> $reports/clock_tree_${stage}_$corner.rpt
report_clock_skew -digits 3 >> $reports/clock_tree_${stage}_$corner.rpt

set summary [open $reports/clock_tree_${stage}_$corner.rpt]
puts [read $summary]
close $summary
