# ============================================================================
# corner_rc.tcl : extracted parasitics at each corner's RC
# ============================================================================

# Capacitance of each corner against the nominal rules, as the sign-off
# spreads IHP's rules: maximum RC at the slow corner, minimum at the fast
array set rc_capacitance_factor {slow 1.12 typ 1.0 fast 0.88}

# A copy of a SPEF file whose capacitance unit carries the corner's factor,
# by default beside it under the corner's name
proc corner_spef {spef corner {target ""}} {
    if {$target eq ""} {
        set target [file rootname $spef]_$corner.spef
    }
    set source [open $spef r]
    set copy   [open $target w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $copy "*C_UNIT [expr {$value * $::rc_capacitance_factor($corner)}] $unit"
            set scaled 1
            break
        }
        puts $copy $line
    }
    if {!$scaled} {
        error "corner_spef: $spef has no *C_UNIT line"
    }
    fcopy $source $copy
    close $source
    close $copy
    return $target
}

# Cut layers' resistance from a technology LEF, in place of what the
# layer RC set
proc set_cut_resistances {tech_lef} {
    set channel [open $tech_lef r]
    set layer ""
    set cut   0
    set found {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut   0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && $layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $channel
    if {![dict size $found]} {
        error "set_cut_resistances: $tech_lef gives no cut layer a resistance"
    }
    dict for {layer ohms} $found {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    return $found
}
