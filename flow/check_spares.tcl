# ============================================================================
# check_spares.tcl : spare cells, ties, reach and keep-outs
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings spares.tcl]

set design $::env(CHECK_SPARES_DB)
set in_use {}
if {[info exists ::env(CHECK_SPARES_USED)]} {
    set in_use $::env(CHECK_SPARES_USED)
}

set start [clock milliseconds]
read_db $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set failures 0
set results  {}

proc result {name passed text} {
    lappend ::results [format "%-5s %-16s %s" [expr {$passed ? "pass" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc note {name text} {
    lappend ::results [format "%-5s %-16s %s" note $name $text]
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc place {inst} {
    set box [$inst getBBox]
    format "(%.2f, %.2f)" [um [$box xMin]] [um [$box yMin]]
}

# First few entries of a fault list, or none
proc listed {items} {
    if {![llength $items]} {
        return none
    }
    set text [join [lrange $items 0 4] "; "]
    if {[llength $items] > 5} {
        append text " and [expr {[llength $items] - 5}] more"
    }
    return $text
}

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

# Fillers, decaps, antenna diodes, taps and end caps carry no logic. They
# are found by the class of their master, so that whatever the database
# holds is sorted.
set no_logic_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set spare_masters [lsort -unique [concat $spare_types $spare_register_extra]]

set spares      {}
set ties        {}
set macros      {}
set logic_cells {}
set misnamed    {}
array set group_cells {}
array set group_types {}
array set type_count  {}
array set no_logic    {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[regexp {^(spare_(?:c[0-9]{3}|regs))_(.+)$} $name -> group suffix]} {
        lappend group_cells($group) $inst
        if {[regexp {^tie[0-9]+$} $suffix]} {
            lappend ties $inst
            if {$master_name ne $spare_tie_master} {
                lappend misnamed "$name ($master_name)"
            }
            continue
        }
        lappend spares $inst
        incr type_count($master_name)
        dict set group_types($group) $master_name 1
        set type [regsub {^sg13g2_} $master_name ""]
        if {$master_name ni $spare_masters || ![regexp "^[string map {. \\.} $type](_\[0-9\]+)?\$" $suffix]} {
            lappend misnamed "$name ($master_name)"
        }
        continue
    }
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] in $no_logic_types} {
        incr no_logic($master_name)
        continue
    }
    set box [$inst getBBox]
    lappend logic_cells [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $inst]
}

# ----------------------------------------------------------------------------
# Spares, groups and ties
# ----------------------------------------------------------------------------

foreach master_name $spare_masters {
    if {![info exists type_count($master_name)]} {
        set type_count($master_name) 0
    }
}
foreach master_name [lsort [array names type_count]] {
    note spare_type [format "%-16s %5d" $master_name $type_count($master_name)]
}
result spare_names [expr {[llength $spares] > 0 && ![llength $misnamed]}] \
    "[llength $spares] spares; name and master disagree: [listed $misnamed]"

set full_clusters {}
set partial {}
foreach group [lsort [array names group_cells]] {
    set missing {}
    foreach master_name $spare_types {
        if {![info exists group_types($group)] || ![dict exists $group_types($group) $master_name]} {
            lappend missing [regsub {^sg13g2_} $master_name ""]
        }
    }
    if {[llength $missing]} {
        lappend partial "$group lacks $missing"
    } else {
        lappend full_clusters $group
    }
}
result groups [expr {[llength $full_clusters] > 0 && ![llength $partial]}] \
    "[array size group_cells] groups, [llength $full_clusters] full clusters; short of a type: [listed $partial]"

# Cluster numbers run from 000 without a gap
set numbers {}
foreach group [array names group_cells] {
    if {[regexp {^spare_c([0-9]{3})$} $group -> number]} {
        lappend numbers [scan $number %d]
    }
}
if {[llength $numbers]} {
    set numbers [lsort -integer $numbers]
    set gaps {}
    for {set number 0} {$number < [lindex $numbers end]} {incr number} {
        if {$number ni $numbers} {
            lappend gaps [format spare_c%03d $number]
        }
    }
    note numbering "[llength $numbers] clusters up to [format spare_c%03d [lindex $numbers end]]; missing: [listed $gaps]"
}

# Every tie drives its own net, whose loads are spare inputs alone
set tie_nets   {}
set tie_faults {}
set fanouts    {}
set spare_set  [dict create]
foreach inst $spares {
    dict set spare_set [$inst getName] 1
}
foreach tie $ties {
    set net "NULL"
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    # Tie cell spare_cNNN_tieK drives net spare_cNNN_lowK
    if {$net eq "NULL" || [$net getName] ne [regsub {_tie([0-9]+)$} [$tie getName] {_low\1}]} {
        lappend tie_faults "[$tie getName] drives [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        continue
    }
    lappend tie_nets $net
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $tie} {
            continue
        }
        if {![$iterm isInputSignal] || ![dict exists $spare_set [[$iterm getInst] getName]]} {
            lappend tie_faults "[$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            continue
        }
        incr loads
    }
    if {[llength [$net getBTerms]]} {
        lappend tie_faults "[$net getName] reaches a port"
    }
    lappend fanouts $loads
}
set largest_fanout [expr {[llength $fanouts] ? [tcl::mathfunc::max {*}$fanouts] : 0}]
result tie_cells [expr {[llength $ties] > 0 && ![llength $tie_faults] && $largest_fanout <= $spare_tie_fanout}] \
    "[llength $ties] ties, largest fanout $largest_fanout (limit $spare_tie_fanout); faults: [listed $tie_faults]"

# ----------------------------------------------------------------------------
# Held in place
# ----------------------------------------------------------------------------

set loose {}
set not_firm {}
foreach inst [concat $spares $ties] {
    if {![$inst isDoNotTouch]} {
        lappend loose [$inst getName]
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend not_firm "[$inst getName] [$inst getPlacementStatus]"
    }
}
foreach net $tie_nets {
    if {![$net isDoNotTouch]} {
        lappend loose "net [$net getName]"
    }
}
result dont_touch [expr {![llength $loose]}] \
    "[expr {[llength $spares] + [llength $ties]}] cells and [llength $tie_nets] tie nets; not dont_touch: [listed $loose]"
result placed_firm [expr {![llength $not_firm]}] "not FIRM: [listed $not_firm]"

# ----------------------------------------------------------------------------
# Unused, or wired in as listed
# ----------------------------------------------------------------------------

set tie_net_names [dict create]
foreach net $tie_nets {
    dict set tie_net_names [$net getName] 1
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

set unknown {}
foreach name $in_use {
    if {![dict exists $spare_set $name]} {
        lappend unknown $name
    }
}

set used_faults {}
set unused_faults {}
set unused 0
foreach inst $spares {
    set name [$inst getName]
    set listed_in_use [expr {$name in $in_use}]
    set faults {}
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        lappend pins "$pin [net_name $iterm]"
        if {[$iterm isInputSignal]} {
            set on_tie [expr {$net ne "NULL" && [dict exists $tie_net_names [$net getName]]}]
            if {$listed_in_use ? ($on_tie || $net eq "NULL") : !$on_tie} {
                lappend faults "$pin on [net_name $iterm]"
            }
        } elseif {[$iterm isOutputSignal]} {
            if {!$listed_in_use} {
                if {$net ne "NULL"} {
                    lappend faults "$pin on [$net getName]"
                }
                continue
            }
            set loads 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    incr loads [$other isInputSignal]
                }
                incr loads [llength [$net getBTerms]]
            }
            if {!$loads} {
                lappend faults "$pin drives nothing"
            }
        }
    }
    if {$listed_in_use} {
        note in_use "$name [[$inst getMaster] getName] at [place $inst]: [join $pins ", "]"
        if {[llength $faults]} {
            lappend used_faults "$name [join $faults ", "]"
        }
    } elseif {[llength $faults]} {
        lappend unused_faults "$name [join $faults ", "]"
    } else {
        incr unused
    }
}
result unused [expr {![llength $unused_faults]}] \
    "$unused of [expr {[llength $spares] - [llength $in_use] + [llength $unknown]}] spares tied off and open; wired: [listed $unused_faults]"
result in_use [expr {![llength $used_faults] && ![llength $unknown]}] \
    "[llength $in_use] listed; not wired in: [listed $used_faults]; not a spare: [listed $unknown]"

# ----------------------------------------------------------------------------
# Reach from the logic
# ----------------------------------------------------------------------------

set no_logic_text {}
foreach master_name [lsort [array names no_logic]] {
    lappend no_logic_text "$master_name $no_logic($master_name)"
}
note not_logic [listed $no_logic_text]

# Cluster centres, binned one reach wide. A cell's search widens ring by
# ring and stops once the next ring lies farther than the best found.
set reach [expr {$spare_reach_limit * $dbu}]
array set bins {}
foreach group $full_clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group_cells($group) {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $group_cells($group)]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lappend bins([expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]) [list $x $y]
}
set die [$block getDieArea]
set last_ring [expr {int(ceil(max([$die dx], [$die dy]) / $reach)) + 1}]

proc nearest_cluster {x y} {
    set bin_x [expr {int(floor($x / $::reach))}]
    set bin_y [expr {int(floor($y / $::reach))}]
    set best Inf
    for {set ring 0} {$ring <= $::last_ring} {incr ring} {
        if {($ring - 1) * $::reach >= $best} {
            break
        }
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {abs($i) != $ring && abs($j) != $ring} {
                    continue
                }
                set key [expr {$bin_x + $i}],[expr {$bin_y + $j}]
                if {![info exists ::bins($key)]} {
                    continue
                }
                foreach centre $::bins($key) {
                    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                    if {$distance < $best} {
                        set best $distance
                    }
                }
            }
        }
    }
    return $best
}

if {[llength $logic_cells] && [llength $full_clusters]} {
    set distances {}
    set worst -1.0
    set worst_cell ""
    set beyond {}
    foreach cell $logic_cells {
        lassign $cell x y inst
        set distance [nearest_cluster $x $y]
        lappend distances $distance
        if {$distance > $reach} {
            lappend beyond [list $distance [$inst getName] $x $y]
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_cell $cell
        }
    }

    lassign $worst_cell x y inst
    result reach [expr {$worst <= $reach}] [format "largest %.1f um (limit %.1f) from %s %s, centre (%.2f, %.2f); %d of %d logic cells beyond" \
        [um $worst] $spare_reach_limit [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [llength $beyond] [llength $distances]]
    set farthest {}
    foreach entry [lsort -real -decreasing -index 0 $beyond] {
        lassign $entry distance name x y
        lappend farthest [format "%s %.1f um, centre (%.2f, %.2f)" $name [um $distance] [um $x] [um $y]]
    }
    if {[llength $farthest]} {
        note beyond_reach [listed $farthest]
    }

    set sorted [lsort -real $distances]
    set spread {}
    foreach percent {50 90 99} {
        set index [expr {max(0, int(ceil($percent / 100.0 * [llength $sorted])) - 1)}]
        lappend spread [format "%d%% %.1f um" $percent [um [lindex $sorted $index]]]
    }
    note reach_spread "[join $spread ", "] over [llength $distances] logic cells"
} else {
    result reach 0 "[llength $logic_cells] logic cells, [llength $full_clusters] full clusters"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set edge [expr {round($spare_edge_keepout * $dbu)}]
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set inner_x_min [expr {[$core xMin] + $edge}]
set inner_y_min [expr {[$core yMin] + $edge}]
set inner_x_max [expr {[$core xMax] - $edge}]
set inner_y_max [expr {[$core yMax] - $edge}]

set intruders {}
foreach inst [concat $spares $ties] {
    set box [$inst getBBox]
    if {[$box xMin] < $inner_x_min || [$box yMin] < $inner_y_min || [$box xMax] > $inner_x_max || [$box yMax] > $inner_y_max} {
        lappend intruders "[$inst getName] at [place $inst] near the core edge"
    }
    foreach keep_out $keep_outs {
        lassign $keep_out macro x_min y_min x_max y_max
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
            lappend intruders "[$inst getName] at [place $inst] in the halo of $macro"
        }
    }
}
result keep_out [expr {![llength $intruders]}] \
    "within $macro_halo um of [llength $macros] macros or $spare_edge_keepout um of the core edge: [listed $intruders]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open $reports/check_spares_[file rootname [file tail $design]].rpt w]
puts $report "Database: $design"
foreach line $results {
    puts $line
    puts $report $line
}
close $report

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$failures} {
    puts "check_spares: $failures checks failed, $seconds s"
    exit 1
}
puts "check_spares: all checks passed, $seconds s"
