# ============================================================================
# clock_tree.tcl : clock trunk, taps, leaf trees and macro branches
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings clock_tree.tcl]

load_stage 6_detail_place

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    expr {$value / double($::dbu)}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    um $x
}

# Buffer in front of the given pins, placed at x y in microns
proc buffer_pins {pins name x y} {
    set inst [insert_buffer -buffer_cell $::trunk_master -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name $name]
    return [$::block findInst [get_full_name $inst]]
}

# ----------------------------------------------------------------------------
# Channel and clock pin
# ----------------------------------------------------------------------------

# The trunk runs along the middle of the centre channel, between the macro rows
set channel_bottom [um [$core yMin]]
set channel_top    [um [$core yMax]]
set core_middle    [expr {(([$core yMin] + [$core yMax]) / 2.0) / $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[um [$box yMax]] < $core_middle} {
        set channel_bottom [expr {max($channel_bottom, [um [$box yMax]])}]
    } else {
        set channel_top [expr {min($channel_top, [um [$box yMin]])}]
    }
}
set trunk_y    [expr {($channel_bottom + $channel_top) / 2.0}]
set core_left  [um [$core xMin]]
set core_width [um [$core dx]]

set clock_bterm [$block findBTerm $core_clock_port]
set clock_net   [$clock_bterm getNet]
set pin_box     [$clock_bterm getBBox]
set root_x      [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y      [expr {[um [$core yMax]] - $root_depth}]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Clock gates with their gated net and the cells that it clocks
proc gated_clocks {} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::clock_gate_master} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        lappend gates [list $inst $gated $loads]
    }
    return $gates
}

# Each clock gate moves to the middle of the registers that it clocks, so
# that its own tree starts beside them and it joins the tap of their slice.
# The placer leaves gates where their enable logic pulls them, often
# hundreds of microns away.
set moved 0
foreach gate [gated_clocks] {
    lassign $gate inst gated registers
    set x 0
    set y 0
    foreach register $registers {
        set box [$register getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $registers]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $registers]}]
    }
    if {[llength $registers]} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "Clock tree: $moved clock gates moved to their registers"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set macro_pins    {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend macro_pins [[$iterm getInst] getName] $iterm
    } else {
        lappend register_pins $iterm
    }
}
puts "Clock tree: [llength $register_pins] register and gate pins, [dict size $macro_pins] macros on $core_clock_port"

# ----------------------------------------------------------------------------
# Trunk, from the taps up
# ----------------------------------------------------------------------------

# Level 0 is the root under the pin, level 1 the middle of the strip, and
# level j has 2^(j-1) buffers at the middles of equal slices. The taps are
# the last level.
set tap_level [expr {round(log($trunk_taps) / log(2)) + 1}]
if {1 << ($tap_level - 1) != $trunk_taps} {
    error "clock tree: $trunk_taps taps is no power of two"
}

proc level_x {level index} {
    expr {$::core_left + $::core_width * (2 * $index + 1) / double(1 << $level)}
}

set slice [expr {$core_width / $trunk_taps}]
set tap_loads [dict create]
foreach iterm $register_pins {
    set index [expr {int(([pin_x $iterm] - $core_left) / $slice)}]
    set index [expr {min(max($index, 0), $trunk_taps - 1)}]
    dict lappend tap_loads $index [pin_name $iterm]
}

set trunk_insts {}
set trunk_nets  {}
array set level_inst {}
for {set index 0} {$index < $trunk_taps} {incr index} {
    if {![dict exists $tap_loads $index]} {
        error "clock tree: tap $index has no sinks"
    }
    set name "clk_tap_$index"
    set level_inst($tap_level,$index) [buffer_pins [dict get $tap_loads $index] $name [level_x $tap_level $index] $trunk_y]
}

# Repeaters in front of a child buffer on a long trunk wire, in equal steps
proc repeat_wire {child name from_x from_y to_x to_y} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps  [expr {int(ceil($length / $::trunk_repeater_span))}]
    set input  [$child findITerm A]
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
        set y [expr {$from_y + ($to_y - $from_y) * $step / double($steps)}]
        set repeater [buffer_pins [pin_name $input] "${name}_repeater_$step" $x $y]
        lappend ::trunk_insts $repeater
        set input [$repeater findITerm A]
    }
    return [pin_name $input]
}

for {set level [expr {$tap_level - 1}]} {$level >= 1} {incr level -1} {
    for {set index 0} {$index < (1 << ($level - 1))} {incr index} {
        set x [level_x $level $index]
        set loads {}
        foreach child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
            set child_inst $level_inst([expr {$level + 1}],$child)
            lappend loads [repeat_wire $child_inst "clk_trunk_${level}_${index}_$child" \
                $x $trunk_y [level_x [expr {$level + 1}] $child] $trunk_y]
        }
        set level_inst($level,$index) [buffer_pins $loads "clk_trunk_${level}_$index" $x $trunk_y]
    }
}

set root_load [repeat_wire $level_inst(1,0) clk_root $root_x $root_y [level_x 1 0] $trunk_y]
set level_inst(0,0) [buffer_pins [list $root_load] clk_root $root_x $root_y]

foreach key [array names level_inst] {
    lappend trunk_insts $level_inst($key)
}

# ----------------------------------------------------------------------------
# Macro branches
# ----------------------------------------------------------------------------

# One buffer per macro beside its clock pins, on the pin edge's side of the
# halo, fed from the nearest trunk buffer of its level. Padding follows once
# the registers' arrival is known.
set macro_insts    {}
set macro_branches {}
dict for {macro pins} $macro_pins {
    set box [[$block findInst $macro] getBBox]
    set x 0.0
    foreach iterm $pins {
        set x [expr {$x + [pin_x $iterm] / [llength $pins]}]
    }
    if {[um [$box yMax]] < $core_middle} {
        set y [expr {[um [$box yMax]] + $macro_halo + $macro_buffer_offset}]
    } else {
        set y [expr {[um [$box yMin]] - $macro_halo - $macro_buffer_offset}]
    }
    set names  [lmap iterm $pins {pin_name $iterm}]
    set branch_name "clk_macro_[lindex [split $macro ./] 0]"
    set branch [insert_buffer -buffer_cell $macro_clock_master -load_pins $names \
        -location [list $x $y] -buffer_name $branch_name -net_name $branch_name]
    set branch [$block findInst [get_full_name $branch]]

    set nearest $level_inst(0,0)
    set distance -1.0
    for {set index 0} {$macro_clock_level > 0 && $index < (1 << ($macro_clock_level - 1))} {incr index} {
        set gap [expr {abs([level_x $macro_clock_level $index] - $x)}]
        if {$distance < 0 || $gap < $distance} {
            set nearest $level_inst($macro_clock_level,$index)
            set distance $gap
        }
    }
    set input [$branch findITerm A]
    $input disconnect
    $input connect [[$nearest findITerm X] getNet]

    lappend macro_insts $branch
    lappend macro_branches [list $macro $branch $branch_name $names]
}

# ----------------------------------------------------------------------------
# Ring clock root
# ----------------------------------------------------------------------------

# One buffer beside the ring_clk pin drives the ring clock's tree. It is
# padded later to the core clock's arrival. The scan inputs are timed
# against both clocks' mean arrivals, so in scan shift a ring tree that is
# early by its own insertion delay fails hold from scan_in into the first
# clk register of a chain. The lockup latches alone would not need it.
set ring_bterm [$block findBTerm $ring_clock_port]
set ring_box   [$ring_bterm getBBox]
set ring_loads {}
foreach iterm [[$ring_bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend ring_loads [pin_name $iterm]
    }
}
set ring_root [buffer_pins $ring_loads ring_clk_root \
    [expr {[um [$core xMin]] + $root_depth}] [um [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]]]
lappend trunk_insts $ring_root

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

detailed_placement

# The trees behind the clock gates are built first, so that the trees below
# the taps see their insertion delay and balance gated against free
# registers. The trunk stays as it stands. A gate with few registers gets
# no tree.
set gated_nets {}
set direct_gates 0
foreach gate [gated_clocks] {
    lassign $gate inst gated loads
    if {[llength $loads] <= $gate_direct_sinks} {
        incr direct_gates
    } else {
        lappend gated_nets [$gated getName]
    }
}
puts "Clock tree: [llength $gated_nets] gated trees, $direct_gates gates drive their registers directly"

set tap_nets {}
for {set index 0} {$index < $trunk_taps} {incr index} {
    lappend tap_nets [[[$level_inst($tap_level,$index) findITerm X] getNet] getName]
}
set ring_net [[[$ring_root findITerm X] getNet] getName]

# Leaf buffers below a net, those that drive registers alone
proc leaf_buffers_below {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $::leaf_buffers} {
            continue
        }
        set below [leaf_buffers_below [[$inst findITerm X] getNet]]
        if {[llength $below]} {
            lappend leaves {*}$below
        } else {
            lappend leaves $inst
        }
    }
    return $leaves
}

# The tree builder resizes the gated trees to the largest buffer allowed
# when it balances them against the free registers below the taps, which
# gave drive 16 leaves for about three registers each. Drive 16 is barred,
# and the gated trees' leaves are held as sized to their loads while the
# tap trees are built, so that only their upper levels and the gates'
# places in the tap trees serve the balance.
set_dont_use $barred_buffers

if {[llength $gated_nets]} {
    clock_tree_synthesis \
        -clk_nets $gated_nets \
        -buf_list $leaf_buffers \
        -max_slew $leaf_max_slew \
        -sink_clustering_size $leaf_cluster_size \
        -sink_clustering_max_diameter $leaf_cluster_diameter \
        -max_skew $leaf_max_skew
}
foreach net_name $gated_nets {
    foreach leaf [leaf_buffers_below [$block findNet $net_name]] {
        $leaf setDoNotTouch 1
    }
}

clock_tree_synthesis \
    -clk_nets [concat $tap_nets [list $ring_net]] \
    -buf_list $leaf_buffers \
    -max_slew $leaf_max_slew \
    -sink_clustering_size $leaf_cluster_size \
    -sink_clustering_max_diameter $leaf_cluster_diameter \
    -max_skew $leaf_max_skew

unset_dont_use $barred_buffers

# The tree builder leaves a net of ten sinks or fewer unbuffered, which can
# pass the fanout limit. Such loads are split into groups under buffers.
foreach net_name [concat $gated_nets $tap_nets [list $ring_net]] {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [pin_x $iterm] $iterm]
        }
    }
    if {[llength $loads] <= $leaf_cluster_size} {
        continue
    }
    set loads  [lsort -real -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($leaf_cluster_size)))}]
    set size   [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x 0.0
        set y 0.0
        foreach entry $members {
            set box [[[lindex $entry 1] getInst] getBBox]
            set x [expr {$x + [um [$box xMin]] / [llength $members]}]
            set y [expr {$y + [um [$box yMin]] / [llength $members]}]
        }
        insert_buffer -buffer_cell $leaf_split_master -load_pins [lmap entry $members {pin_name [lindex $entry 1]}] \
            -location [list $x $y] -buffer_name "${net_name}_split_$group" -net_name "${net_name}_split_$group"
    }
    puts "Clock tree: $net_name split into $groups groups"
}
detailed_placement

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# Register clock pins below a net, through the tree's buffers and gates
proc register_pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set output $other
            }
        }
        set master [[$inst getMaster] getName]
        if {$output ne "" && ($master in $::leaf_buffers || $master in [list $::trunk_master $::pad_master $::clock_gate_master])} {
            lappend pins {*}[register_pins_below [$output getNet]]
        } else {
            lappend pins [pin_name $iterm]
        }
    }
    return $pins
}

# Mean clock arrival at pins, midway between early and late
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set pin [get_pins $pin]
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    expr {$total / [llength $pins]}
}

# Buffers in front of a branch until its pins' mean arrival reaches the
# target; returns the buffers added
proc pad_branch {branch pins target name} {
    set added {}
    set delay 0.1
    set box [$branch getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set head $branch
    for {set step 1} {$step <= $::pad_limit} {incr step} {
        set arrival [mean_arrival $pins]
        set gap [expr {$target - $arrival}]
        if {$gap < $delay / 2.0} {
            break
        }
        global_route -start_incremental
        set pad [insert_buffer -buffer_cell $::pad_master -load_pins [pin_name [$head findITerm A]] \
            -location [list $x $y] -buffer_name "${name}_pad_$step" -net_name "${name}_pad_$step"]
        set head [$::block findInst [get_full_name $pad]]
        lappend added $head
        global_route -end_incremental
        estimate_parasitics -global_routing
        set delay [expr {max(0.02, [mean_arrival $pins] - $arrival)}]
    }
    return $added
}

# Arrivals are measured on global routes, with the clocks propagated and
# the port delays counted from the tree. The placement estimate puts the
# tree about a quarter later than extraction, unevenly, and a balance
# struck on it comes apart once routed.
set ::clock_tree_built 1
read_constraints
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing

set tap_pins {}
set latest 0.0
for {set index 0} {$index < $trunk_taps} {incr index} {
    set pins [register_pins_below [[$level_inst($tap_level,$index) findITerm X] getNet]]
    lappend tap_pins $pins
    set latest [expr {max($latest, [mean_arrival $pins])}]
}

set pad_insts {}
for {set index 0} {$index < $trunk_taps} {incr index} {
    set before [mean_arrival [lindex $tap_pins $index]]
    lappend pad_insts {*}[pad_branch $level_inst($tap_level,$index) [lindex $tap_pins $index] $latest "clk_tap_$index"]
    puts [format "Clock tree: tap %d, %4d pins, mean arrival %.3f ns, %.3f ns after padding" \
        $index [llength [lindex $tap_pins $index]] $before [mean_arrival [lindex $tap_pins $index]]]
}

set ring_pins [register_pins_below [[$ring_root findITerm X] getNet]]
set before [mean_arrival $ring_pins]
lappend pad_insts {*}[pad_branch $ring_root $ring_pins $latest "ring_clk_root"]
puts [format "Clock tree: %s, %4d pins, mean arrival %.3f ns, %.3f ns after padding" \
    $ring_clock_port [llength $ring_pins] $before [mean_arrival $ring_pins]]

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------

set register_mean [mean_arrival [concat {*}$tap_pins]]
foreach entry $macro_branches {
    lassign $entry macro branch branch_name names
    lappend macro_insts {*}[pad_branch $branch $names [expr {$register_mean - $macro_clock_lead}] $branch_name]
    puts [format "Clock tree: %s clocked %.3f ns ahead of the registers" $macro [expr {$register_mean - [mean_arrival $names]}]]
}

# The whole tree is held as built through every repair, the leaf trees and
# clock gates too, so that sizing for data paths cannot undo its balance
set tree_masters [concat $leaf_buffers [list $trunk_master $pad_master $macro_clock_master $clock_gate_master]]
set held 0
set pending [list [$clock_bterm getNet] [$ring_bterm getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $tree_masters} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
        $inst setDoNotTouch 1
        incr held
    }
}
puts "Clock tree: [llength $trunk_insts] trunk buffers, [llength $pad_insts] pads, [llength $macro_insts] macro branch buffers, $held clock cells held"

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Propagated clocks and port delays from the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_latency -digits 3
report_worst_slack -max
report_worst_slack -min

save_stage 7_clock_tree
