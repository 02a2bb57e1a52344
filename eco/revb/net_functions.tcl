# ============================================================================
# net_functions.tcl : truth tables of nets over chosen register outputs
# ============================================================================

# A net's function is its truth table over the variables, held as one
# integer with a bit for each of the 2^n input combinations. Nets are
# evaluated through combinational cells back to the variables. A net whose
# cone reaches any other register or a port has no table.

proc set_variables {nets} {
    set size [expr {1 << [llength $nets]}]
    set ::function_mask [expr {(1 << $size) - 1}]
    array unset ::net_table
    array unset ::cell_expression
    set index 0
    foreach net $nets {
        set half  [expr {1 << $index}]
        set table [expr {((1 << $half) - 1) << $half}]
        for {set width [expr {2 * $half}]} {$width < $size} {incr width $width} {
            set table [expr {$table | ($table << $width)}]
        }
        set ::net_table([$net getName]) $table
        incr index
    }
}

# Output function of a cell as a Tcl expression over its input pins, or
# "" for a register, a clock gate or a cell with several outputs
proc cell_expression {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[info exists ::cell_expression($name)]} {
        return $::cell_expression($name)
    }
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        }
    }
    set expression ""
    if {[llength $outputs] == 1} {
        set pin [lindex [get_lib_pins -quiet */$name/[lindex $outputs 0]] 0]
        set function [expr {$pin eq "" ? "" : [get_property $pin function]}]
        if {$function ne "" && ![regexp {IQ|int_|CLK} $function]} {
            set expression [string map {! ~ * & + |} [expr {$function eq "1" ? -1 : $function}]]
            regsub -all {[A-Za-z_][A-Za-z_0-9]*} $expression {$in(&)} expression
            set expression [list [lindex $outputs 0] $expression]
        }
    }
    set ::cell_expression($name) $expression
    return $expression
}

# Truth table of a net, -1 where it has none. Tables are compared as
# numbers only: a string comparison would print a table in decimal.
proc net_table {net} {
    set name [$net getName]
    if {[info exists ::net_table($name)]} {
        return $::net_table($name)
    }
    set ::net_table($name) -1
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
        return -1
    }
    set inst [$driver getInst]
    set expression [cell_expression $inst]
    if {$expression eq ""} {
        return -1
    }
    lassign $expression output body
    if {[[$driver getMTerm] getName] ne $output} {
        return -1
    }
    array set in {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set input [$iterm getNet]
        if {$input eq "NULL"} {
            return -1
        }
        set table [net_table $input]
        if {$table < 0} {
            return -1
        }
        set in([[$iterm getMTerm] getName]) $table
    }
    set ::net_table($name) [expr "($body) & \$::function_mask"]
    return $::net_table($name)
}
