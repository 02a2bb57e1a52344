# ============================================================================
# eco_timing.tcl : one mode at one corner, at the updated capacitance
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

set database $::env(ECO_TIMING_DB)
set label    $::env(ECO_TIMING_LABEL)
set mode     $::env(MODE)
set corner   $::env(CORNER)

read_corner_views [list $corner]
read_db $database
set ::clock_tree_built 1

# The mode's constraints, read again after the parasitics as in the flow
proc read_mode_constraints {} {
    read_sdc [expr {$::mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
    source $::eco_layer_rc
}

# The corner's RC, as the sign-off reads it
set spef $eco_build/timing_${label}_${mode}_$corner.spef
read_mode_constraints
extract_parasitics -ext_model_file $eco_rules
write_spef $spef
set corner_file [corner_spef $spef $corner]
read_spef $corner_file
read_mode_constraints
read_spef $corner_file

set summary [open $eco_reports/timing_${label}_${mode}_$corner.rpt w]
puts $summary [format "%-6s %-5s %-5s setup_wns_ns %8.3f setup_tns_ns %9.3f hold_wns_ns %8.3f hold_tns_ns %9.3f" \
    $label $mode $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Register read data and error flops, whose next state a metal-only
# revision patches
set register_slack 1e30
set register_pin ""
foreach cell [get_cells {u_regs.reg_rdata* u_regs.reg_error*}] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set slack [get_property $pin slack_max]
    if {$slack < $register_slack} {
        set register_slack $slack
        set register_pin [get_full_name $pin]
    }
}
puts $summary [format "%-6s %-5s %-5s register_read_setup_ns %8.3f %s" $label $mode $corner $register_slack $register_pin]
puts $summary ""
puts $summary [report_checks -path_delay max -format full_clock_expanded]
puts $summary [report_checks -path_delay min -format full_clock_expanded]
close $summary
file delete $spef $corner_file
