# ============================================================================
# corners.tcl : timing corners and their views
# ============================================================================

# Slow (1.08 V, 125 C) for setup and hold, fast (1.32 V, -40 C) for hold,
# typical (1.20 V, 25 C) only for the hand-off timing model.
# One corner alone is read plainly, so that its reports and views carry
# nothing of the other.
proc corner_libraries {corner} {
    switch -- $corner {
        slow {
            return [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)]
        }
        fast {
            return [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)]
        }
        typ {
            return [concat $::env(TYP_LIBS) $::env(MACRO_TYP_LIBS)]
        }
    }
    error "corners: no corner named $corner"
}

proc read_corner_views {corners} {
    if {[llength $corners] == 1} {
        foreach library [corner_libraries $corners] {
            read_liberty $library
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [corner_libraries $corner] {
            read_liberty -corner $corner $library
        }
    }
}

# A saved stage with its clocks propagated and port delays from the tree
proc load_built_stage {name corners} {
    read_corner_views $corners
    read_db $::build/$name.odb
    set ::clock_tree_built 1
    read_constraints
    set_routing_layers -signal $::signal_layer_min-$::signal_layer_max -clock $::signal_layer_min-$::signal_layer_max
}

# Extracted parasitics for the timer, through a SPEF file. The port delays
# are read again once the arrivals are known, and the file after them,
# since a load set later is timed wrongly until the parasitics are read.
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    read_spef $spef
    read_constraints
    read_spef $spef
}

# Worst slack and total negative slack of each corner, one line each
proc write_timing_summary {path corners} {
    set summary [open $path w]
    foreach corner $corners {
        puts $summary [format "%-5s setup_wns_ns %8.3f setup_tns_ns %9.3f hold_wns_ns %8.3f hold_tns_ns %9.3f" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    close $summary
}
