# ============================================================================
# revb_timing.tcl : ECO timing report plus the patched registers
# ============================================================================

source [file join [file dirname [info script]] .. eco_timing.tcl]

# Paths into the two registers whose next state revision B changed
set patched_pins [get_pins {u_regs.reg_rdata\[0\]*/D u_regs.reg_error*/D}]
if {[llength $patched_pins] != 2} {
    error "revb_timing: [llength $patched_pins] D pins found for the patched registers"
}

set path $eco_reports/timing_${label}_${mode}_${corner}_patched.rpt
set report [open $path w]
foreach pin $patched_pins {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts $report [format "%-6s %-5s %-5s %-40s setup_ns %8.3f hold_ns %8.3f" $label $mode $corner [get_full_name $pin] $setup $hold]
}
puts $report ""
close $report
foreach pin $patched_pins {
    report_checks -to $pin -path_delay max -format full_clock_expanded -fields {fanout cap slew} >> $path
    report_checks -to $pin -path_delay min -format full_clock_expanded -fields {fanout cap slew} >> $path
}
