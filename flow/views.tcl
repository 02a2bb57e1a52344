# ============================================================================
# views.tcl : abstract, timing model, parasitics and constraints
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_rc.tcl]
source [file join [file dirname [info script]] settings routing.tcl]

# One corner and one mode a session, so that a view carries nothing of
# the others. The level's database, extraction rules, layer RC and
# technology LEF come from the environment, and its Liberty through the
# corner variables.
set corner $::env(CORNER)
set mode   $::env(MODE)
set views  $::env(VIEWS_DIR)
file mkdir $views

read_corner_views [list $corner]
read_db $::env(VIEWS_DB)
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
source $::env(VIEWS_LAYER_RC)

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

# Extracted as the sign-off extracts, with the nominal rules and the kit's
# via resistance, and read at the corner's RC. The layer RC sets the vias
# far lower, which left a fifth of the sign-off's resistance in the file.
# The port delays' arrivals need the parasitics, and a load that the SDC
# sets needs them read again after it.
set_cut_resistances $::env(VIEWS_TECH_LEF)
set ::clock_tree_built 1
read_sdc $session_sdc
set nominal $views/${design_top}_${corner}_${mode}_nominal.spef
set spef    $views/${design_top}_${corner}_$mode.spef
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $nominal
corner_spef $nominal $corner $spef
file delete $nominal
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

# The abstract, the netlists and the functional constraints come from the
# slow session, the constraints with the driving cells of the committed file
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef $views/$design_top.lef
    write_verilog -remove_cells $filler_cells $views/$design_top.v
    write_verilog -include_pwr_gnd -remove_cells $filler_cells $views/$design_top.pg.v
    read_sdc $::env(FUNC_SDC)
    write_sdc $views/${design_top}_func.sdc
}
