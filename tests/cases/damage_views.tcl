# ============================================================================
# damage_views.tcl : views with a moved pin and a lost arc
# ============================================================================

# Usage: tclsh damage_views.tcl SOURCE TARGET DESIGN PIN PORT HOLD_PORT

lassign $argv source target design pin port hold_port
set hold_shift 0.05

proc read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split $text "\n"]
}

proc write_lines {path lines} {
    file delete $path
    set channel [open $path w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The pin's one shape goes to the west edge, on its own layer
set lines {}
set inside 0
set moved  0
foreach line [read_lines $source/$design.lef] {
    if {[string trim $line] eq "PIN $pin"} {
        set inside 1
    } elseif {[string trim $line] eq "END $pin"} {
        set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
        set line "${indent}RECT 0 400 0.72 400.2 ;"
        incr moved
    }
    lappend lines $line
}
if {$moved != 1} {
    error "damage_views: pin $pin has $moved shapes in the abstract, not one"
}
write_lines $target/$design.lef $lines
puts "damage_views: $pin moved to the west edge of $target/$design.lef"

# ----------------------------------------------------------------------------
# Slow model
# ----------------------------------------------------------------------------

# Table values of a group, each moved by the shift
proc shifted {lines shift} {
    set moved {}
    foreach line $lines {
        if {[regexp {^(\s*(?:values\()?")([-0-9.e,]+)(".*)$} $line -> head numbers tail]} {
            set values [lmap value [split $numbers ,] { format %.5f [expr {$value + $shift}] }]
            set line "$head[join $values ,]$tail"
        }
        lappend moved $line
    }
    return $moved
}

# The port's setup group is dropped, from its header line to the line that
# closes it, and the other port's hold group is made later
set lines   {}
set owner   ""
set group   {}
set depth   0
set removed 0
set delayed 0
foreach line [read_lines $source/${design}_slow.lib] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set owner $name
    }
    if {$owner in [list $port $hold_port] && ![llength $group] && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    if {[llength $group]} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            if {$owner eq $port && [lsearch -regexp $group {timing_type\s*:\s*setup_rising}] >= 0} {
                incr removed
            } elseif {$owner eq $hold_port && [lsearch -regexp $group {timing_type\s*:\s*hold_rising}] >= 0} {
                lappend lines {*}[shifted $group $hold_shift]
                incr delayed
            } else {
                lappend lines {*}$group
            }
            set group {}
        }
        continue
    }
    lappend lines $line
}
if {$removed != 1 || $delayed != 1} {
    error "damage_views: $removed setup groups of $port and $delayed hold groups of $hold_port in the slow model, not one each"
}
write_lines $target/${design}_slow.lib $lines
puts "damage_views: setup arc of $port removed, hold of $hold_port made $hold_shift ns longer in $target/${design}_slow.lib"
