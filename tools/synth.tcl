# ============================================================================
# synth.tcl : full-size synthesis at the slow corner
# ============================================================================

# Inputs come from the make include as environment variables.
set top        $::env(DESIGN_TOP)
set sources    $::env(RTL_FILES)
set sdc        $::env(FUNC_SDC)
set netlist    $::env(SYNTH_NETLIST)

set_thread_count $::env(THREADS)

# Libraries: standard cells first, since the first file sets the units
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
foreach library $::env(MACRO_SLOW_LIBS) {
    read_liberty $library
}

# Wires from the technology, not the library's wire load model
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

# Banned from the first synthesis: delay gates and drive-1 buffers
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}

# Registers keep their polarity and names, and none is merged or dropped
# for being constant or equal from reset on
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
link_design $top

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc

# Instantiated clock gates stay, also those that are always enabled
set clock_gates {}
foreach cell [get_cells -hierarchical -quiet *] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize

report_results
report_cell_usage
write_netlist $netlist
