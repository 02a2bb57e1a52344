# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    string match "${::scan_master_prefix}df*" [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Driver of a net, looking through buffers and inverters that repair added
proc net_driver {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set flops  {}
array set domain {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni [list $early_clock $late_clock]} {
        error "scan: [$inst getName] is clocked by '$clock'"
    }
    set domain([$inst getName]) $clock
    lappend flops $inst
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A first stage takes its data from the other clock, or from a constant in a
# reset synchronizer, and feeds one second stage alone. The second stage
# follows it on the chain, so that the first stage's output reaches nothing
# else and no chain ends on it.
array set follower {}
array set attached {}
foreach inst $flops {
    set name   [$inst getName]
    set source [net_driver [[$inst findITerm D] getNet]]
    if {$source eq ""} {
        continue
    }
    set source_master [[$source getMaster] getName]
    set from_other_clock [expr {[is_scan_flop $source] && $domain([$source getName]) ne $domain($name)}]
    set from_constant    [string match "sg13g2_tie*" $source_master]
    if {!$from_other_clock && !$from_constant} {
        continue
    }
    set readers {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
            lappend readers $iterm
        }
    }
    if {[llength $readers] != 1} {
        continue
    }
    set second [[lindex $readers 0] getInst]
    if {[is_scan_flop $second] && [[[lindex $readers 0] getMTerm] getName] eq "D"
        && $domain([$second getName]) eq $domain($name)} {
        set follower($name) $second
        set attached([$second getName]) 1
    }
}
puts "Scan: [array size follower] synchronizer first stages kept ahead of their second stage"

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Flops are cut into horizontal bands of equal count, one chain each, from
# the south edge up. Within a band the chain runs west to east through
# columns, up one and down the next, and takes the ring_clk flops first.
set column_width [expr {round($scan_column_width * $dbu)}]

set placed {}
foreach inst $flops {
    if {![info exists attached([$inst getName])]} {
        lappend placed [concat [centre $inst] [list $inst]]
    }
}
set placed [lsort -integer -index 1 $placed]

set total [llength $flops]
set per_chain [expr {double($total) / $scan_chains}]

set bands {}
set band {}
set count 0
set chain_index 0
foreach entry $placed {
    lappend band $entry
    set name [[lindex $entry 2] getName]
    incr count [expr {[info exists follower($name)] ? 2 : 1}]
    if {$chain_index < $scan_chains - 1 && $count >= round(($chain_index + 1) * $per_chain)} {
        lappend bands $band
        set band {}
        incr chain_index
    }
}
lappend bands $band

proc serpentine {entries column_width} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y inst
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set chains {}
foreach band $bands {
    set early {}
    set late  {}
    foreach entry $band {
        if {$domain([[lindex $entry 2] getName]) eq $early_clock} {
            lappend early $entry
        } else {
            lappend late $entry
        }
    }
    set chain {}
    foreach inst [concat [serpentine $early $column_width] [serpentine $late $column_width]] {
        lappend chain $inst
        if {[info exists follower([$inst getName])]} {
            lappend chain $follower([$inst getName])
        }
    }
    lappend chains $chain
}

# ----------------------------------------------------------------------------
# Scan ports, matched to the bands by height
# ----------------------------------------------------------------------------

proc port_height {bterm} {
    set box [$bterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

set inputs {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set bterm [$block findBTerm "${scan_in_port}\[$index\]"]
    lappend inputs [list [port_height $bterm] $index]
}
set inputs [lsort -integer -index 0 $inputs]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A net that reads nothing goes, with the ties, buffers and inverters that
# drove only it
proc drop_dangling {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set feeds {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$inst getMaster] getName]]} {
            return
        }
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            lappend feeds [$input getNet]
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach feed $feeds {
        drop_dangling $feed
    }
}

# The RTL ties the scan outputs low: that driver goes
proc take_output_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    drop_dangling $net
}

set lockup [$db findMaster $lockup_master]
set tie    [$db findMaster $tie_high_master]

set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %-12s %-12s %7s %9s %7s" chain in out flops ring_clk lockup]

for {set rank 0} {$rank < $scan_chains} {incr rank} {
    set index [lindex $inputs $rank 1]
    set chain [lindex $chains $rank]
    set in_bterm  [$block findBTerm "${scan_in_port}\[$index\]"]
    set out_bterm [$block findBTerm "${scan_out_port}\[$index\]"]

    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${scan_in_port}\[$index\]"]
        $in_bterm connect $previous
    }
    set previous_flop ""
    set early_count 0
    set lockups 0

    foreach inst $chain {
        set clock $domain([$inst getName])
        if {$clock eq $early_clock} {
            incr early_count
        }

        # A lockup latch, open while ring_clk is low, holds the last ring_clk
        # flop's value for half a cycle, so the first clk flop captures it
        # whatever the skew between the two trees
        if {$previous_flop ne "" && $domain([$previous_flop getName]) eq $early_clock && $clock eq $late_clock} {
            lassign [centre $previous_flop] x y
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$index"]
            set high  [odb::dbInst_create $block $tie "scan_lockup_tie_$index"]
            set high_net [odb::dbNet_create $block "scan_lockup_tie_net_$index"]
            set latch_out [odb::dbNet_create $block "scan_lockup_q_$index"]
            [$high findITerm L_HI] connect $high_net
            [$latch findITerm RESET_B] connect $high_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_out
            foreach cell [list $latch $high] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous $latch_out
            incr lockups
        }

        connect_pin [$inst findITerm SCD] $previous
        set previous [[$inst findITerm Q] getNet]
        set previous_flop $inst
    }

    take_output_port $out_bterm
    $out_bterm connect $previous

    puts $report [format "%-6d %-12s %-12s %7d %9d %7d" $rank [$in_bterm getName] [$out_bterm getName] \
        [llength $chain] $early_count $lockups]
}
close $report

global_connect
puts "Scan: $total flops on $scan_chains chains"

save_stage 5_scan_stitch
