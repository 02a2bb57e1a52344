# ============================================================================
# views.tcl : abstract, timing model, parasitics and constraints
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] settings routing.tcl]

# One corner and one mode a session, so that a view carries nothing of
# the others
set corner $::env(CORNER)
set mode   $::env(MODE)
set views  $build/views
file mkdir $views

read_corner_views [list $corner]
read_db $build/11_final.odb
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints of the session
# ----------------------------------------------------------------------------

# The functional model is written from a run-time copy of the SDC without
# its driving cells, which would otherwise be counted into every arc
if {$mode eq "func"} {
    set source [open $::env(FUNC_SDC)]
    set text   [read $source]
    close $source
    set session_sdc $views/func_model_$corner.sdc
    set copy [open $session_sdc w]
    foreach line [split $text "\n"] {
        if {![string match "set_driving_cell*" [string trim $line]]} {
            puts $copy $line
        }
    }
    close $copy
} else {
    set session_sdc $::env(SHIFT_SDC)
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted for the arrivals behind the port delays, then read again after
# the loads that the SDC sets
set ::clock_tree_built 1
read_sdc $session_sdc
set spef $views/${design_top}_${corner}_$mode.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
read_sdc $session_sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    file rename -force $spef $views/${design_top}_$corner.spef
    write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib
} else {
    file delete $spef
    write_sdc $views/${design_top}_shift.sdc
}

# The abstract and the functional constraints come from the slow session,
# the latter with the driving cells of the committed file
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef $views/$design_top.lef
    read_sdc $::env(FUNC_SDC)
    write_sdc $views/${design_top}_func.sdc
}
