# ============================================================================
# eco_common.tcl : updated-kit views and settings of the ECO
# ============================================================================

# The base's procedures and settings, as frozen. SLOW_LIBS and FAST_LIBS
# name the derived Liberty here, so the base's corner procedures read the
# updated kit.
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir corner_rc.tcl]
source [file join $flow_dir settings repair.tcl]
source [file join $flow_dir settings routing.tcl]

set eco_build   $::env(ECO_BUILD)
set eco_reports $eco_build/reports
file mkdir $eco_reports

# Updated kit
set eco_rules           $::env(ECO_RULES)
set eco_layer_rc        $::env(ECO_LAYER_RC)
set eco_banned_cells    {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
set eco_banned_replacement sg13g2_buf_2

# Margins of the repair. Slew and load keep the base's fifth of each
# limit in hand, and hold the base's routed margin. The update takes about
# 0.4 ns from the register read paths at the slow corner, so setup is
# repaired to keep 0.3 ns, which costs a few resized drivers.
set eco_slew_margin     $slew_margin
set eco_cap_margin      $cap_margin
set eco_setup_margin    0.3
set eco_hold_margin     $routed_hold_margin

proc read_eco_constraints {} {
    read_sdc $::env(FUNC_SDC)
    source $::eco_layer_rc
    set_dont_use [lsort -unique [concat $::dont_use_cells $::eco_banned_cells]]
}

proc load_eco_stage {path} {
    read_corner_views $::repair_corners
    read_db $path
    set ::clock_tree_built 1
    read_eco_constraints
    set_routing_layers -signal $::signal_layer_min-$::signal_layer_max -clock $::signal_layer_min-$::signal_layer_max
}

# The base's final database, as make rebuilt it
proc load_eco_start {} {
    load_eco_stage $::env(ECO_START_DB)
}

# Extraction with the updated nominal rules, read at each corner's RC. The
# port delays are read again once the arrivals are known, as in the base.
proc read_eco_extracted {spef {corners {}}} {
    if {![llength $corners]} {
        set corners $::repair_corners
    }
    extract_parasitics -ext_model_file $::eco_rules
    write_spef $spef
    set files {}
    foreach corner $corners {
        lappend files $corner [corner_spef $spef $corner]
    }
    foreach {corner file} $files {
        read_corner_spef $corner $file $corners
    }
    read_eco_constraints
    foreach {corner file} $files {
        read_corner_spef $corner $file $corners
    }
}

proc read_corner_spef {corner file corners} {
    if {[llength $corners] == 1} {
        read_spef $file
    } else {
        read_spef -corner $corner $file
    }
}

proc save_eco_stage {name} {
    write_db $::eco_build/$name.odb
    write_def $::eco_build/$name.def
}

# Routed checks and timing of a level's final database. Returns the count
# of antenna violations.
proc report_final_stage {spef} {
    set antennas [check_antennas -report_file $::eco_reports/antennas_final.rpt]
    drt::check_drc -output_file $::eco_reports/final_drc.rpt

    read_eco_extracted $spef
    write_timing_summary $::eco_reports/final_timing.rpt $::repair_corners
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::eco_reports/final_setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::eco_reports/final_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::eco_reports/final_limits.rpt
    report_worst_slack -max
    report_worst_slack -min
    return $antennas
}
