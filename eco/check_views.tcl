# ============================================================================
# check_views.tcl : updated kit views against the installed kit
# ============================================================================

# Targets of the kit update, kept apart from the derivation script so that
# it is held to them
set target_scale          1.12
set scale_tolerance       1e-4
set extraction_tolerance  0.01
set banned_cells          {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
set rules_name            IHP_rcx_patterns.rules

set folder $::env(CHECK_FOLDER)
file mkdir $folder

set failures 0
set results  {}

proc result {view item passed text} {
    set status [expr {$passed ? "pass" : "FAIL"}]
    lappend ::results [format "%-5s %-10s %-22s %s" $status $view $item $text]
    if {!$passed} {
        incr ::failures
    }
}

proc read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split $text "\n"]
}

# ----------------------------------------------------------------------------
# Value pairs by layer
# ----------------------------------------------------------------------------

# Each capacitance of the view must be the kit's times the target scale,
# and every other number must be the kit's own
proc tally_reset {} {
    set ::tally [dict create]
}

proc tally {layer kit view scaled} {
    if {![dict exists $::tally $layer]} {
        dict set ::tally $layer {capacitances 0 others 0 low "" high "" wrong 0}
    }
    set entry [dict get $::tally $layer]
    if {![string is double -strict $kit] || ![string is double -strict $view]} {
        dict incr entry wrong
    } elseif {!$scaled} {
        dict incr entry others
        if {$view != $kit} {
            dict incr entry wrong
        }
    } elseif {$kit == 0.0} {
        if {$view != 0.0} {
            dict incr entry wrong
        }
    } else {
        set ratio [expr {double($view) / $kit}]
        dict incr entry capacitances
        if {[dict get $entry low] eq "" || $ratio < [dict get $entry low]} {
            dict set entry low $ratio
        }
        if {[dict get $entry high] eq "" || $ratio > [dict get $entry high]} {
            dict set entry high $ratio
        }
    }
    dict set ::tally $layer $entry
}

proc tally_report {view layers {count 0}} {
    foreach layer $layers {
        if {![dict exists $::tally $layer]} {
            result $view $layer 0 "no values"
            continue
        }
        dict with ::tally $layer {}
        set passed [expr {$capacitances > 0 && $wrong == 0 && ($count == 0 || $capacitances == $count)
            && abs($low / $::target_scale - 1.0) <= $::scale_tolerance
            && abs($high / $::target_scale - 1.0) <= $::scale_tolerance}]
        if {$capacitances > 0} {
            set text [format "capacitance x%.6f to x%.6f (%d values)" $low $high $capacitances]
        } else {
            set text "no capacitance"
        }
        result $view $layer $passed "$text, $others other values, $wrong wrong"
    }
}

# ----------------------------------------------------------------------------
# Routed database and its routing layers
# ----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set tech [[ord::get_db] getTech]

set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}

# ----------------------------------------------------------------------------
# Extraction on the routed database
# ----------------------------------------------------------------------------

# Both rules files are extracted at the nominal corner, before any Liberty
# is read, since read cells shift the totals by a few hundredths of a
# percent. The SPEF must say PIN_CAP NONE, so that its totals are wire
# capacitance alone, ground and coupling, with each coupling counted on
# both of its nets.
proc spef_totals {path} {
    set channel [open $path r]
    set pin_caps    ""
    set capacitance 0.0
    set resistance  0.0
    set nets        0
    set section     ""
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set capacitance [expr {$capacitance + [lindex $line 2]}]
            incr nets
        } elseif {[string match {\*RES*} $line]} {
            set section res
        } elseif {[string match {\**} $line]} {
            set section ""
            regexp {"PIN_CAP (\w+)"} $line -> pin_caps
        } elseif {$section eq "res" && [llength $line] == 4} {
            set resistance [expr {$resistance + [lindex $line 3]}]
        }
    }
    close $channel
    if {$pin_caps ne "NONE"} {
        error "$path: pin capacitance '$pin_caps' may be in the totals"
    }
    return [list $nets $capacitance $resistance]
}

set kit_rules  $::env(KIT_RULES)
set view_rules $::env(VIEW_RULES)

define_process_corner -ext_model_index 0 nominal
set totals {}
foreach {view rules} [list kit $kit_rules view $view_rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $folder/$view.spef
    dict set totals $view [spef_totals $folder/$view.spef]
}
lassign [dict get $totals kit]  kit_nets  kit_capacitance  kit_resistance
lassign [dict get $totals view] view_nets view_capacitance view_resistance

set capacitance_ratio [expr {$kit_capacitance > 0 ? $view_capacitance / $kit_capacitance : 0.0}]
set resistance_ratio  [expr {$kit_resistance > 0 ? $view_resistance / $kit_resistance : 0.0}]
result extraction capacitance [expr {$view_nets == $kit_nets && $kit_nets > 0
    && abs($capacitance_ratio / $target_scale - 1.0) <= $extraction_tolerance}] \
    [format "%d nets, %.3f pF against %.3f pF, x%.5f" $view_nets $view_capacitance $kit_capacitance $capacitance_ratio]
result extraction resistance [expr {$kit_resistance > 0 && abs($resistance_ratio - 1.0) <= $scale_tolerance}] \
    [format "%.1f ohm against %.1f ohm, x%.6f" $view_resistance $kit_resistance $resistance_ratio]

# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

# The sign-off command widens nominal rules to max and min RC only under
# the kit's file name
result rules name [expr {[file tail $view_rules] eq $rules_name}] "[file tail $view_rules], expected $rules_name"

set kit_lines  [read_lines $kit_rules]
set view_lines [read_lines $view_rules]
result rules lines [expr {[llength $kit_lines] == [llength $view_lines]}] \
    "[llength $view_lines] lines, the kit's has [llength $kit_lines]"

# Coupling and fringe columns of every table but RESOVER are capacitances.
# Distances, resistances and every other line must be unchanged.
tally_reset
set differing 0
set layer     ""
set kind      ""
foreach kit_line $kit_lines view_line $view_lines {
    if {[regexp {^Metal (\d+) (\w+)} $kit_line -> index kind]} {
        set layer [[$tech findRoutingLayer $index] getName]
    }
    if {[regexp {^[-0-9.]} $kit_line] && [llength $kit_line] == 4 && [llength $view_line] == 4} {
        foreach column {0 1 2 3} kit [split $kit_line] view [split $view_line] {
            tally $layer $kit $view [expr {$kind ne "RESOVER" && $column in {1 2}}]
        }
    } elseif {$kit_line ne $view_line} {
        incr differing
    }
}
if {$differing} {
    result rules structure 0 "$differing lines differ outside the tables' values"
}
tally_report rules $routing_layers

# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

set kit_lines  [read_lines $::env(KIT_LEF)]
set view_lines [read_lines $::env(VIEW_LEF)]
result lef lines [expr {[llength $kit_lines] == [llength $view_lines]}] \
    "[llength $view_lines] lines, the kit's has [llength $kit_lines]"

tally_reset
set differing 0
set layer     ""
foreach kit_line $kit_lines view_line $view_lines {
    regexp {^LAYER\s+(\S+)} $kit_line -> layer
    set kit_words  [regexp -inline -all {\S+} $kit_line]
    set view_words [regexp -inline -all {\S+} $view_line]
    set key [lrange $kit_words 0 end-2]
    if {$layer in $routing_layers && $key in {{CAPACITANCE CPERSQDIST} EDGECAPACITANCE {RESISTANCE RPERSQ}}
        && $key eq [lrange $view_words 0 end-2]} {
        tally $layer [lindex $kit_words end-1] [lindex $view_words end-1] [expr {$key ne {RESISTANCE RPERSQ}}]
    } elseif {$kit_line ne $view_line} {
        incr differing
    }
}
if {$differing} {
    result lef structure 0 "$differing lines differ outside the routing layers' RC"
}
tally_report lef $routing_layers 2

# ----------------------------------------------------------------------------
# Layer RC of the estimates
# ----------------------------------------------------------------------------

set kit_lines  [read_lines $::env(KIT_LAYER_RC)]
set view_lines [read_lines $::env(VIEW_LAYER_RC)]
result layer_rc lines [expr {[llength $kit_lines] == [llength $view_lines]}] \
    "[llength $view_lines] lines, the kit's has [llength $kit_lines]"

# The kit gives layer RC for Metal1 to Metal5 and the default wires only
tally_reset
set differing 0
set entries   {}
foreach kit_line $kit_lines view_line $view_lines {
    set head [expr {[string match set_wire_rc* $kit_line] ? 2 : 3}]
    if {[regexp {^set_(layer|wire)_rc\s} $kit_line] && [lrange $kit_line 0 $head-1] eq [lrange $view_line 0 $head-1]} {
        set entry [expr {$head == 2 ? "wire_[string range [lindex $kit_line 1] 1 end]" : [lindex $kit_line 2]}]
        lappend entries $entry
        foreach {option kit} [lrange $kit_line $head end] {option view} [lrange $view_line $head end] {
            if {[string is double -strict $kit]} {
                tally $entry $kit $view [expr {$option eq "-capacitance"}]
            }
        }
    } elseif {$kit_line ne $view_line} {
        incr differing
    }
}
if {$differing} {
    result layer_rc structure 0 "$differing lines differ outside the layer RC commands"
}
foreach layer $routing_layers {
    if {$layer ni $entries} {
        lappend results [format "%-5s %-10s %-22s %s" note layer_rc $layer "no entry in the kit's file"]
    }
}
tally_report layer_rc [lsearch -all -inline -not -glob $entries *Via*] 1
foreach via [lsearch -all -inline -glob $entries *Via*] {
    dict with tally $via {}
    result layer_rc $via [expr {$others > 0 && $wrong == 0}] "$others values equal, $wrong wrong"
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

proc liberty_cells {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set cells {}
    foreach {-> cell} [regexp -inline -all -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
        lappend cells $cell
    }
    regexp -line {^\s*library\s*\(\s*"?([^")\s]+)} $text -> library
    return [list $library $cells [regexp -all -inline {\msg13g2_\w+} $text]]
}

foreach kit_lib $::env(KIT_LIBS) view_lib $::env(VIEW_LIBS) {
    set corner [regsub {^sg13g2_stdcell_(.*)\.lib$} [file tail $view_lib] {\1}]
    lassign [liberty_cells $kit_lib] -> kit_cells
    lassign [liberty_cells $view_lib] library view_cells view_names
    set expected {}
    foreach cell $kit_cells {
        if {$cell ni $banned_cells} {
            lappend expected $cell
        }
    }
    set present {}
    foreach cell $banned_cells {
        if {$cell in $view_names} {
            lappend present $cell
        }
    }
    set missing {}
    foreach cell $expected {
        if {$cell ni $view_cells} {
            lappend missing $cell
        }
    }

    # The timer must read the view and find the same cells
    read_liberty $view_lib
    set read_count [llength [get_lib_cells $library/*]]

    result liberty $corner [expr {![llength $present] && ![llength $missing]
        && [llength $view_cells] == [llength $expected] && $read_count == [llength $expected]}] \
        "[llength $view_cells] of the kit's [llength $kit_cells] cells ($read_count read), banned present {$present}, missing {$missing}"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $folder/check_views.rpt w]
foreach line [concat [list "Views $view_rules $::env(VIEW_LEF) $::env(VIEW_LAYER_RC) $::env(VIEW_LIBS)"] $results] {
    puts $line
    puts $report $line
}
close $report

if {$failures} {
    puts "check_views: $failures items fail"
    exit 1
}
puts "check_views: passed"
