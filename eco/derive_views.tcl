# ============================================================================
# derive_views.tcl : updated kit views from the installed kit
# ============================================================================

# Usage: tclsh derive_views.tcl FOLDER SOURCE...

set banned_cells      {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1}
set capacitance_scale 1.12

# Six significant digits, as in the kit's own rules, so that a rerun
# writes the same bytes
proc scaled {value} {
    format %.6g [expr {$value * $::capacitance_scale}]
}

proc read_lines {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return [split $text "\n"]
}

proc write_lines {path lines} {
    set channel [open $path.new w]
    fconfigure $channel -translation binary
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    file rename -force $path.new $path
}

# ----------------------------------------------------------------------------
# Liberty without the banned cells
# ----------------------------------------------------------------------------

# A cell group is dropped from its header line to the line that closes it.
# Quoted strings are left out of the brace count.
proc derive_liberty {source target} {
    set kept    {}
    set depth   0
    set removed {}
    foreach line [read_lines $source] {
        if {$depth == 0} {
            if {![regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell] || $cell ni $::banned_cells} {
                lappend kept $line
                continue
            }
            if {![string match "*\{*" $line]} {
                error "$source: cell $cell does not open its group on its header line"
            }
            lappend removed $cell
        }
        set bare [regsub -all {"[^"]*"} $line ""]
        incr depth [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
        if {$depth == 0 && ![regexp {^\s*\}\s*$} $line]} {
            error "$source: cell [lindex $removed end] ends on a line that holds more: $line"
        }
    }
    if {$depth != 0} {
        error "$source: cell [lindex $removed end] is not closed"
    }
    if {[lsort $removed] ne [lsort $::banned_cells]} {
        error "$source: removed {$removed}, expected each of {$::banned_cells} once"
    }
    write_lines $target $kept
}

# ----------------------------------------------------------------------------
# OpenRCX extraction rules
# ----------------------------------------------------------------------------

# A table row holds the distance, the coupling and fringe capacitances and
# the resistance. The two capacitances (second and third columns) are
# scaled in the OVER, UNDER, OVERUNDER and DIAGUNDER tables of every layer,
# Metal1 to TopMetal2. The RESOVER tables hold only distances and
# resistance, and stay as they are.
proc derive_rules {source target} {
    set lines  {}
    set kind   ""
    set layers {}
    foreach line [read_lines $source] {
        if {[regexp {^Metal (\d+) (\w+)} $line -> layer kind]} {
            lappend lines $line
            continue
        }
        if {![regexp {^[-0-9.]} $line]} {
            lappend lines $line
            continue
        }
        if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]} {
            error "$source: table row not understood: $line"
        }
        if {$kind eq ""} {
            error "$source: table row outside a layer's table: $line"
        }
        if {$kind ne "RESOVER"} {
            set line "$distance [scaled $coupling] [scaled $fringe] $resistance"
            dict incr layers $layer
        }
        lappend lines $line
    }
    regexp -line {^LayerCount (\d+)} [join $lines "\n"] -> count
    for {set layer 1} {$layer <= $count} {incr layer} {
        if {![dict exists $layers $layer]} {
            error "$source: no capacitance rows for Metal $layer"
        }
    }
    write_lines $target $lines
}

# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

# Area and edge capacitance of every routing layer; RPERSQ and the cut
# layers' resistance stay as they are
proc derive_lef {source target} {
    set lines   {}
    set layer   ""
    set routing 0
    set found   {}
    foreach line [read_lines $source] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer] || [regexp {^END\s} $line]} {
            set routing 0
        } elseif {[regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
            set routing 1
            dict set found $layer {}
        } elseif {$routing && [regexp {^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$} $line -> head value tail]} {
            set line $head[string toupper [scaled $value]]$tail
            dict lappend found $layer [lindex $head 0]
        }
        lappend lines $line
    }
    dict for {layer keys} $found {
        if {[lsort $keys] ne {CAPACITANCE EDGECAPACITANCE}} {
            error "$source: routing layer $layer has capacitance entries {$keys}"
        }
    }
    write_lines $target $lines
}

# ----------------------------------------------------------------------------
# Layer RC for the flow's estimates
# ----------------------------------------------------------------------------

# Wire layers and the default signal and clock wires; vias have no
# capacitance here
proc derive_layer_rc {source target} {
    set lines  {}
    set scaled 0
    foreach line [read_lines $source] {
        if {[regexp {^\s*set_(layer|wire)_rc\s} $line] && ![regexp {\s-via\s} $line]} {
            if {![regexp {^(.*\s-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
                error "$source: no capacitance in: $line"
            }
            set line $head[string toupper [scaled $value]]$tail
            incr scaled
        }
        lappend lines $line
    }
    if {$scaled == 0} {
        error "$source: no layer or wire capacitance found"
    }
    write_lines $target $lines
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set folder [lindex $argv 0]
file mkdir $folder

foreach source [lrange $argv 1 end] {
    set name [file tail $source]
    switch -glob -- $name {
        *.lib     { derive_liberty  $source $folder/[file rootname $name]_update.lib }
        *.rules   { derive_rules    $source $folder/$name }
        *.lef     { derive_lef      $source $folder/$name }
        setRC.tcl { derive_layer_rc $source $folder/layer_rc.tcl }
        default   { error "derive_views: no view is derived from $source" }
    }
    puts "derive_views: $source"
}
