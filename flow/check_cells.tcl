# ============================================================================
# check_cells.tcl : banned cells and hold buffer share of a netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings repair.tcl]
source [file join [file dirname [info script]] settings routing.tcl]

set netlist $::env(CHECK_NETLIST)
set top     $::env(CHECK_TOP)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Standard-cell area leaves out macros and fillers
set cell_area  0.0
set hold_area  0.0
set hold_count 0
set banned     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || $name in $filler_cells} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {$name in $dont_use_cells} {
        lappend banned "[$inst getName] ($name)"
    }
    if {[string match "${hold_buffer_prefix}*" [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        if {$name ni $hold_buffer_masters} {
            lappend banned "[$inst getName] ($name, no hold buffer)"
        }
    }
}
set hold_pct [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]

set lines {}
lappend lines "Netlist $netlist"
lappend lines [format "%-5s banned_cells     %d %s" [expr {[llength $banned] ? "FAIL" : "pass"}] \
    [llength $banned] [lrange $banned 0 9]]
lappend lines [format "%-5s hold_buffers     %d, %.0f of %.0f um2, %.2f%% (limit %.1f%%)" \
    [expr {$hold_pct < $hold_area_limit_pct ? "pass" : "FAIL"}] \
    $hold_count $hold_area $cell_area $hold_pct $hold_area_limit_pct]

set report [open $reports/check_cells_[file rootname [file tail $netlist]].rpt w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report

if {[llength $banned] || $hold_pct >= $hold_area_limit_pct} {
    puts "check_cells: $netlist fails"
    exit 1
}
puts "check_cells: passed"
