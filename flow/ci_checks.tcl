# ============================================================================
# ci_checks.tcl : constraints, macros and supplies after global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place

set block [ord::get_db_block]
set failures 0
set results  {}

proc result {name passed text} {
    lappend ::results [format "%-5s %-24s %s" [expr {$passed ? "pass" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every endpoint timed, every input and output with a delay, no clock gaps
check_setup -verbose > $reports/check_setup.rpt
set setup_file [open $reports/check_setup.rpt]
set setup_text [string trim [read $setup_file]]
close $setup_file
result check_setup [expr {$setup_text eq ""}] \
    [expr {$setup_text eq "" ? "clean" : [lindex [split $setup_text "\n"] 0]}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [[$inst getBBox] getBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is [$inst getPlacementStatus]"
    }
    if {![$core contains $box]} {
        lappend illegal "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [$box overlaps [[$other getBBox] getBox]]} {
            set overlap [$box intersect [[$other getBBox] getBox]]
            if {[$overlap dx] > 0 && [$overlap dy] > 0} {
                lappend illegal "$name overlaps [$other getName]"
            }
        }
    }
}
result macros [expr {[llength $macros] > 0 && ![llength $illegal]}] \
    "[llength $macros] macros; faults: [expr {[llength $illegal] ? $illegal : {none}}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {![llength $open_supply]}] \
    "[llength $open_supply] supply pins off their net: [lrange $open_supply 0 9]"

# Cells are not on their rows until detailed placement, so the grid's own
# shapes and the macros' pins are checked here
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net -floorplanning -error_file $reports/ci_grid_$net.rpt}]}]
    result grid_$net $connected [expr {$connected ? "every shape joined" : "see $reports/ci_grid_$net.rpt"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open $reports/ci_checks.rpt w]
foreach line $results {
    puts $line
    puts $report $line
}
close $report

if {$failures} {
    puts "ci_checks: $failures checks failed"
    exit 1
}
puts "ci_checks: all checks passed"
