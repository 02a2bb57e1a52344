# ============================================================================
# compare_wiring.tcl : wiring of two DEFs outside the changed nets
# ============================================================================

# Usage: tclsh compare_wiring.tcl BEFORE.def AFTER.def CHANGED_NETS REPORT

lassign $argv before_def after_def changed_list report_path

# Sections of a DEF by keyword, and its nets by name, as text
proc read_def {path} {
    set channel [open $path]
    set sections [dict create]
    set nets     [dict create]
    set section  ""
    set net      ""
    while {[gets $channel line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^([A-Z]+)\s+\d+\s*;} $line -> section]} {
                set body {}
            } else {
                dict append sections header "$line\n"
            }
            continue
        }
        if {$line eq "END $section"} {
            if {$section ne "NETS"} {
                dict set sections $section [join $body "\n"]
            }
            set section ""
            continue
        }
        if {$section ne "NETS"} {
            lappend body $line
            continue
        }
        if {[regexp {^\s+- (\S+)} $line -> net]} {
            dict set nets $net $line
        } else {
            dict append nets $net "\n$line"
        }
    }
    close $channel
    return [list $sections $nets]
}

proc value_or {values key default} {
    expr {[dict exists $values $key] ? [dict get $values $key] : $default}
}

# Wire and via elements of one net's routing, as written
proc route_elements {text} {
    set start [string first "+ ROUTED" $text]
    if {$start < 0} {
        return {}
    }
    set elements {}
    foreach element [split [string map {"+ ROUTED" "\x01" "\n      NEW" "\x01"} [string range $text $start end]] "\x01"] {
        set element [string trim [string trimright [string trim $element] ";"]]
        if {$element ne ""} {
            lappend elements $element
        }
    }
    return $elements
}

# Wire length in microns and vias of one net, by layer
proc layer_use {text dbu} {
    set use [dict create]
    foreach {-> layer rest} [regexp -all -inline {(?:ROUTED|NEW) (\S+) ([^\n]*)} $text] {
        set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest]
        set via [lindex [regexp -inline {\)\s+(Via\S+|[A-Za-z]\S*)\s*;?\s*$} $rest] 1]
        if {[llength $points] == 6} {
            lassign $points -> x1 y1 -> x2 y2
            if {$x2 eq "*"} {
                set x2 $x1
            }
            if {$y2 eq "*"} {
                set y2 $y1
            }
            dict set use $layer [expr {[value_or $use $layer 0.0] + (abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
        }
        if {$via ne "" && $via ne "RECT"} {
            dict set use $via [expr {[value_or $use $via 0] + 1}]
        }
    }
    return $use
}

lassign [read_def $before_def] before_sections before_nets
lassign [read_def $after_def]  after_sections  after_nets

set channel [open $changed_list]
set changed [split [string trim [read $channel]] "\n"]
close $channel

regexp {UNITS DISTANCE MICRONS (\d+)} [dict get $after_sections header] -> dbu

set lines {}
set failures 0
proc fail {text} {
    lappend ::lines "FAIL  $text"
    incr ::failures
}

# ----------------------------------------------------------------------------
# Sections other than NETS
# ----------------------------------------------------------------------------

foreach section [lsort -unique [concat [dict keys $before_sections] [dict keys $after_sections]]] {
    if {![dict exists $before_sections $section] || ![dict exists $after_sections $section]} {
        fail "section $section is in one DEF only"
    } elseif {[dict get $before_sections $section] ne [dict get $after_sections $section]} {
        fail "section $section differs"
    } else {
        lappend lines "pass  section $section equal"
    }
}

# ----------------------------------------------------------------------------
# Nets held
# ----------------------------------------------------------------------------

# Every net not listed as changed keeps its pins, wires and vias, written
# alike

set held 0
set differing {}
foreach net [lsort -unique [concat [dict keys $before_nets] [dict keys $after_nets]]] {
    if {$net in $changed} {
        continue
    }
    if {![dict exists $before_nets $net] || ![dict exists $after_nets $net]} {
        lappend differing "$net (in one DEF only)"
    } elseif {[dict get $before_nets $net] ne [dict get $after_nets $net]} {
        lappend differing $net
    } else {
        incr held
    }
}
if {[llength $differing]} {
    fail "[llength $differing] nets outside the changed ones differ: [lrange $differing 0 9]"
} else {
    lappend lines "pass  $held nets outside the changed ones have equal pins, wires and vias"
}

# ----------------------------------------------------------------------------
# Changed nets by layer
# ----------------------------------------------------------------------------

set totals [dict create]
set net_lines {}
foreach name $changed {
    set before_text [expr {[dict exists $before_nets $name] ? [dict get $before_nets $name] : ""}]
    set after_text  [expr {[dict exists $after_nets $name] ? [dict get $after_nets $name] : ""}]
    set before [layer_use $before_text $dbu]
    set after  [layer_use $after_text $dbu]
    set old_elements [route_elements $before_text]
    set new_elements [route_elements $after_text]
    set kept 0
    foreach element $old_elements {
        if {$element in $new_elements} {
            incr kept
        }
    }
    set parts {}
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [value_or $before $layer 0]
        set new [value_or $after $layer 0]
        dict set totals $layer [list [expr {[lindex [value_or $totals $layer {0 0}] 0] + $old}] \
            [expr {[lindex [value_or $totals $layer {0 0}] 1] + $new}]]
        lappend parts [format "%s %s>%s" $layer [expr {[string is integer $old] ? $old : round($old)}] \
            [expr {[string is integer $new] ? $new : round($new)}]]
    }
    lappend net_lines [format "  %-28s %3d of %3d old elements kept, %3d new" $name $kept [llength $old_elements] \
        [expr {[llength $new_elements] - $kept}]]
    lappend net_lines "    [join $parts ", "]"
}

lappend lines "" "Changed nets: wire and via elements of the routing kept as written, and wire (um) or vias by layer, before>after"
set lines [concat $lines $net_lines]
lappend lines "" [format "  %-12s %12s %12s" layer before after]
foreach layer [lsort -dictionary [dict keys $totals]] {
    lassign [dict get $totals $layer] old new
    set unit [expr {[string is integer -strict $old] && [string is integer -strict $new] ? "%d" : "%.1f"}]
    lappend lines [format "  %-12s %12s %12s" $layer [format $unit $old] [format $unit $new]]
}

set report [open $report_path w]
foreach line [concat [list "Wiring of $after_def against $before_def"] $lines] {
    puts $line
    puts $report $line
}
close $report

if {$failures} {
    puts "compare_wiring: FAIL"
    exit 1
}
puts "compare_wiring: PASS"
