# ============================================================================
# common.tcl : views and procedures that the stages use
# ============================================================================

foreach stage {floorplan power_grid placement scan} {
    source [file join [file dirname [info script]] settings $stage.tcl]
}

set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# Libraries and constraints for a saved stage
proc read_timing_views {} {
    foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
        read_liberty $library
    }
}

proc read_constraints {} {
    read_sdc $::env(FUNC_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc load_stage {name} {
    read_timing_views
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Scan twin of a flop master, by name: sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1
proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^sg13g2_df} $name]} {
        return ""
    }
    set twin [regsub {^sg13g2_} $name $::scan_master_prefix]
    return [[ord::get_db] findMaster $twin]
}

# Clock port behind a register's clock pin, through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set upstream ""
        foreach input [[$driver getInst] getITerms] {
            if {[[$input getMTerm] getName] in {A CLK}} {
                set upstream $input
            }
        }
        if {$upstream eq ""} {
            return ""
        }
        set net [$upstream getNet]
    }
    return ""
}
