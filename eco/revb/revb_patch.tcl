# ============================================================================
# revb_patch.tcl : revision B's next-state logic on spare cells
# ============================================================================

source [file join [file dirname [info script]] .. eco_common.tcl]
source [file join $flow_dir settings spares.tcl]
source [file join [file dirname [info script]] net_functions.tcl]

load_eco_start

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Registers of the change
# ----------------------------------------------------------------------------

# The bridge's access registers feed the register file. The read data and
# error registers take the new next state; their cones hold the address
# decode that the patch reuses.
set address_register  u_bridge.reg_addr
set address_bits      16
set request_register  u_bridge.reg_req
set write_register    u_bridge.reg_write
set read_registers    u_regs.reg_rdata*
set error_register    u_regs.reg_error
set id_register       {u_regs.reg_rdata[0]}

# Addresses of ID and STATUS
set id_address        0x0000
set status_address    0x0005

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {point} {
    format "(%.2f, %.2f)" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]
}

# A register by the name of its output net, which synthesis keeps
proc register {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "revb_patch: no net $name"
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} {
        error "revb_patch: $name is not a register output"
    }
    return [$driver getInst]
}

proc next_state_pin {inst} {
    set pin [$inst findITerm D]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "revb_patch: [$inst getName] has no connected D pin"
    }
    return $pin
}

# ----------------------------------------------------------------------------
# Candidate nets
# ----------------------------------------------------------------------------

# Variables: the address bits, the request and the write flag
set variable_nets {}
for {set bit 0} {$bit < $address_bits} {incr bit} {
    lappend variable_nets [[[register "$address_register\[$bit\]"] findITerm Q] getNet]
}
foreach name [list $request_register $write_register] {
    lappend variable_nets [[[register $name] findITerm Q] getNet]
}
set_variables $variable_nets

# Combinational fan-in of every read data and error register's D pin
set read_flops {}
foreach net [$block getNets] {
    if {[string match $read_registers [$net getName]] || [$net getName] eq $error_register} {
        set driver [driver_of $net]
        if {$driver ne "" && [[[$driver getInst] getMaster] isSequential]} {
            lappend read_flops [$driver getInst]
        }
    }
}
set queue {}
foreach inst $read_flops {
    lappend queue [[next_state_pin $inst] getNet]
}

# Fan-out of the request register, three cells deep, for the write access
set front [list [lindex $variable_nets end-1]]
for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set queue [concat $queue $next]
    set front $next
}

set candidates {}
array set visited {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists visited($net)]} {
        continue
    }
    set visited($net) 1
    lappend candidates $net
    set driver [driver_of $net]
    if {$driver eq "" || [cell_expression [$driver getInst]] eq ""} {
        continue
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}

# ----------------------------------------------------------------------------
# Nets by function
# ----------------------------------------------------------------------------

# Wanted functions as truth tables over the variables
proc address_table {address} {
    set table $::function_mask
    for {set bit 0} {$bit < $::address_bits} {incr bit} {
        set variable $::net_table([[lindex $::variable_nets $bit] getName])
        if {($address >> $bit) & 1} {
            set table [expr {$table & $variable}]
        } else {
            set table [expr {$table & ~$variable}]
        }
    }
    return $table
}
set request_table [net_table [lindex $variable_nets end-1]]
set write_table   [net_table [lindex $variable_nets end]]

set wanted [dict create \
    id_select     [address_table $id_address] \
    status_select [address_table $status_address] \
    write_access  [expr {$request_table & $write_table}]]

# Each function's nets in either polarity, the true one first and then the
# driver nearest to the error register
set error_place [centre [register $error_register]]
set found [dict create]
set match_lines {}
dict for {function table} $wanted {
    set matches {}
    foreach net $candidates {
        set candidate [net_table $net]
        if {$candidate < 0} {
            continue
        }
        if {$candidate == $table} {
            set polarity 1
        } elseif {$candidate == ($table ^ $function_mask)} {
            set polarity 0
        } else {
            continue
        }
        set driver [centre [[driver_of $net] getInst]]
        set distance [expr {hypot([lindex $driver 0] - [lindex $error_place 0], [lindex $driver 1] - [lindex $error_place 1])}]
        lappend matches [list $net $polarity $distance]
    }
    if {![llength $matches]} {
        error "revb_patch: no net computes $function in the cones of the read registers"
    }
    set matches [lsort -real -index 2 $matches]
    set matches [lsort -integer -decreasing -index 1 $matches]
    dict set found $function [lindex $matches 0]
    foreach match $matches {
        lassign $match net polarity distance
        lappend match_lines [format "%-14s %s%-28s %-16s %7.1f" $function [expr {$polarity ? " " : "!"}] \
            [$net getName] [[[[driver_of $net] getInst] getMaster] getName] [expr {$distance / $dbu}]]
    }
}

foreach function {id_select status_select} {
    if {![lindex [dict get $found $function] 1]} {
        error "revb_patch: $function is only found inverted"
    }
}
lassign [dict get $found id_select]     id_net
lassign [dict get $found status_select] status_net
lassign [dict get $found write_access]  write_net write_polarity

# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------

# reg_rdata[0] takes ID's new bit 0 as an OR with the ID select. reg_error
# also rises on a write to ID or STATUS. With the write access found
# inverted, the address term is formed inverted too, so that two NOR gates
# serve where an AND would otherwise need an inverter. revb_read_only then
# holds the inverted term.
set read_flop  [register $id_register]
set error_flop [register $error_register]
set read_old   [[next_state_pin $read_flop] getNet]
set error_old  [[next_state_pin $error_flop] getNet]

# New nets of the patch
foreach name {revb_read_only revb_read_only_write revb_error_next revb_read_id} {
    if {[$block findNet $name] ne "NULL"} {
        error "revb_patch: net $name exists already"
    }
    set new_net($name) [odb::dbNet_create $block $name]
}

# Gates: label, cell type, input pins and nets, output net, register served
if {$write_polarity} {
    set gates [list \
        [list read_only       sg13g2_or2_1  [list A $id_net B $status_net]                $new_net(revb_read_only)       $error_flop] \
        [list read_only_write sg13g2_and2_1 [list A $new_net(revb_read_only) B $write_net] $new_net(revb_read_only_write) $error_flop]]
} else {
    set gates [list \
        [list read_only       sg13g2_nor2_1 [list A $id_net B $status_net]                $new_net(revb_read_only)       $error_flop] \
        [list read_only_write sg13g2_nor2_1 [list A $new_net(revb_read_only) B $write_net] $new_net(revb_read_only_write) $error_flop]]
}
lappend gates \
    [list error_next sg13g2_or2_1 [list A $error_old B $new_net(revb_read_only_write)] $new_net(revb_error_next) $error_flop] \
    [list read_next  sg13g2_or2_1 [list A $read_old B $id_net]                         $new_net(revb_read_id)    $read_flop]

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while its output is open and its inputs are tied low
proc free_spare {inst} {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq $::spare_tie_master} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
        if {[$iterm isInputSignal]} {
            set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
            if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $::spare_tie_master} {
                return 0
            }
        }
    }
    return 1
}

set free [dict create]
foreach inst [$block getInsts] {
    if {[free_spare $inst]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------

# Other nets keep their wires, so a spare whose pins they cover cannot be
# reached. A pin counts as open where a Via1 fits on it at a crossing of
# the Metal1 and Metal2 tracks, with its Metal2 clear of other nets by the
# spacing and one Metal1 pitch more up or down the track to leave by. A
# track beside the pin, reached by a Metal1 jog, did not serve the router.
# Wires are indexed in bins within a reach of the served registers.
set access_reach   300.0
set access_bin     10.0

set tech        [[ord::get_db] getTech]
set metal1      [$tech findLayer Metal1]
set metal2      [$tech findLayer Metal2]
lassign [[$block findTrackGrid $metal2] getGridPatternX 0] track_origin -> track_step
lassign [[$block findTrackGrid $metal1] getGridPatternY 0] row_track_origin -> row_track_step
set half_width  [expr {[$metal2 getWidth] / 2}]
set spacing     [$metal2 getSpacing]
set bin         [expr {round($access_bin * $dbu)}]

# Half height of the largest Metal2 landing of a Via1
set enclosure 0
foreach via [$tech getVias] {
    if {[$via getBottomLayer] ne $metal1 || [$via getTopLayer] ne $metal2} {
        continue
    }
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $metal2} {
            set enclosure [expr {max($enclosure, ([$box yMax] - [$box yMin]) / 2)}]
        }
    }
}

lassign [centre $error_flop] reach_x reach_y
set reach [expr {round($access_reach * $dbu)}]
array set shapes {}
set shape    [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $reach_x - $reach || [$box xMin] > $reach_x + $reach ||
        [$box yMax] < $reach_y - $reach || [$box yMin] > $reach_y + $reach} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || ([$via getBottomLayer] ne $metal2 && [$via getTopLayer] ne $metal2)} {
                continue
            }
        } elseif {[$shape getTechLayer] ne $metal2} {
            continue
        }
        set entry [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin} {incr bx} {
            for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin} {incr by} {
                lappend shapes($bx,$by) $entry
            }
        }
    }
}

# Whether an interval is clear of every blocked interval
proc clear {low high blocked} {
    foreach interval $blocked {
        lassign $interval from to
        if {$from < $high && $to > $low} {
            return 0
        }
    }
    return 1
}

proc pin_open {iterm own_nets} {
    set box    [$iterm getBBox]
    set x_low  [$box xMin]
    set x_high [$box xMax]
    set margin [expr {$::enclosure + $::spacing + $::row_track_step}]
    set found {}
    for {set bx [expr {($x_low - $::spacing) / $::bin}]} {$bx <= ($x_high + $::spacing) / $::bin} {incr bx} {
        for {set by [expr {([$box yMin] - $margin) / $::bin}]} {$by <= ([$box yMax] + $margin) / $::bin} {incr by} {
            if {[info exists ::shapes($bx,$by)]} {
                foreach entry $::shapes($bx,$by) {
                    if {[lindex $entry 0] ni $own_nets} {
                        dict set found $entry 1
                    }
                }
            }
        }
    }
    set first_x [expr {max(0, ($x_low - $::track_origin + $::track_step - 1) / $::track_step)}]
    set first_y [expr {max(0, ([$box yMin] - $::row_track_origin + $::row_track_step - 1) / $::row_track_step)}]
    for {set track $first_x} {$::track_origin + $track * $::track_step <= $x_high} {incr track} {
        set x [expr {$::track_origin + $track * $::track_step}]
        set blocked {}
        foreach entry [dict keys $found] {
            lassign $entry -> x_min y_min x_max y_max
            if {$x_min < $x + $::half_width + $::spacing && $x_max > $x - $::half_width - $::spacing} {
                lappend blocked [list [expr {$y_min - $::spacing}] [expr {$y_max + $::spacing}]]
            }
        }
        for {set row $first_y} {$::row_track_origin + $row * $::row_track_step <= [$box yMax]} {incr row} {
            set y    [expr {$::row_track_origin + $row * $::row_track_step}]
            set low  [expr {$y - $::enclosure}]
            set high [expr {$y + $::enclosure}]
            if {[clear [expr {$low - $::row_track_step}] $high $blocked] ||
                [clear $low [expr {$high + $::row_track_step}] $blocked]} {
                return 1
            }
        }
    }
    return 0
}

# Tie nets of a spare, whose wires go with the patch
proc tie_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    lsort -unique $nets
}

# Nearest free spare of a type to a point whose pins are open; it is taken
# off the list
set skipped {}
proc take_spare {label master point pins output} {
    if {![dict exists $::free $master]} {
        error "revb_patch: no free $master left"
    }
    set candidates {}
    foreach inst [dict get $::free $master] {
        lassign [centre $inst] x y
        lappend candidates [list $inst [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]]
    }
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate inst distance
        if {$distance > $::reach - 5 * $::bin} {
            error "revb_patch: no $master with open pins within [expr {$distance / $::dbu}] um"
        }
        set ties [tie_nets $inst]
        set closed {}
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set own [concat $ties [list [$output getName]]]
            } elseif {[dict exists $pins $name]} {
                set own [concat $ties [list [[dict get $pins $name] getName]]]
            } else {
                continue
            }
            if {![pin_open $iterm $own]} {
                lappend closed $name
            }
        }
        if {![llength $closed]} {
            dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
            return [list $inst $distance]
        }
        lappend ::skipped [format "%-16s %-22s %6.1f  pins %s covered" $label [$inst getName] [expr {$distance / $::dbu}] [join $closed ", "]]
    }
    error "revb_patch: no free $master with open pins"
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# The spares and their tie nets are dont_touch. Both are released while
# they are rewired and held again after, so that no later repair resizes
# or removes a patch cell.
set changed [dict create]
set lost    [dict create]
proc changed_net {net} {
    dict set ::changed [$net getName] $net
}

set report_lines {}
set used {}
foreach gate $gates {
    lassign $gate label master pins output served
    lassign [take_spare $label $master [centre $served] $pins $output] spare distance
    lappend used [$spare getName]
    $spare setDoNotTouch 0

    # Ties off
    set ties {}
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            set tie [$iterm getNet]
            $tie setDoNotTouch 0
            $iterm disconnect
            lappend ties $tie
            changed_net $tie
            dict set lost [$tie getName] $tie
        }
    }

    # Inputs and output
    set joined {}
    foreach {pin net} $pins {
        [$spare findITerm $pin] connect $net
        changed_net $net
        lappend joined "$pin=[$net getName]"
    }
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
            lappend joined "[[$iterm getMTerm] getName]=[$output getName]"
        }
    }
    changed_net $output
    $spare setDoNotTouch 1
    foreach tie [lsort -unique $ties] {
        $tie setDoNotTouch 1
    }

    lappend report_lines [format "%-16s %-22s %-14s %-20s %6.1f  %s" $label [$spare getName] $master \
        [microns [centre $spare]] [expr {$distance / $dbu}] [join $joined " "]]
}

# The registers take the new next state
foreach {flop net} [list $read_flop $new_net(revb_read_id) $error_flop $new_net(revb_error_next)] {
    set pin [next_state_pin $flop]
    changed_net [$pin getNet]
    dict set lost [[$pin getNet] getName] [$pin getNet]
    $pin disconnect
    $pin connect $net
}

# ----------------------------------------------------------------------------
# Check of the new next states
# ----------------------------------------------------------------------------

# The old D nets join the variables, and both new D nets must give the
# revision's function of them
set_variables [concat $variable_nets [list $read_old $error_old]]
set read_variable  $net_table([$read_old getName])
set error_variable $net_table([$error_old getName])
set id_table       [address_table $id_address]
set status_table   [address_table $status_address]
set request_table  [net_table [lindex $variable_nets end-1]]
set write_table    [net_table [lindex $variable_nets end]]
set checks [list \
    $new_net(revb_read_id)    [expr {$read_variable | $id_table}] \
    $new_net(revb_error_next) [expr {$error_variable | ($request_table & $write_table & ($id_table | $status_table))}]]
foreach {net table} $checks {
    if {[net_table $net] != $table} {
        error "revb_patch: [$net getName] does not give revision B's next state"
    }
    puts "Revision B: [$net getName] gives revision B's next state"
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# A net that lost a pin loses its wires here, since they still reach that
# pin, and is routed anew in the next stage. A tie net left with its tie
# cell alone keeps no wire. A net that only gained pins keeps its wires,
# which the router extends: rerouting it whole gave spacing faults where
# the held neighbours left its old pin access alone free.
dict for {name net} $lost {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $eco_reports/patch.rpt w]
puts $report "Nets by function over $address_register\[[expr {$address_bits - 1}]:0\], $request_register and $write_register,"
puts $report "of [llength $candidates] candidates: function, net (! inverted), driver, distance to $error_register (um)"
foreach line $match_lines {
    puts $report "  $line"
}
puts $report ""
puts $report "Nets used"
dict for {function match} $found {
    lassign $match net polarity
    puts $report [format "  %-14s %s%s" $function [expr {$polarity ? "" : "!"}] [$net getName]]
}
puts $report ""
puts $report "Spares used: gate, cell, type, place (um), distance to its register (um), pins and nets"
foreach line $report_lines {
    puts $report "  $line"
}
puts $report ""
puts $report "Nearer free spares passed over: gate, cell, distance to its register (um), pins"
foreach line $skipped {
    puts $report "  $line"
}
puts $report ""
puts $report "Changed nets: pins, and whether the wires go"
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    puts $report [format "  %-28s %2d pins  %s" $name [llength [$net getITerms]] \
        [expr {[dict exists $lost $name] ? "rerouted" : ([$net getWire] eq "NULL" ? "new" : "wires kept for the router to extend")}]]
}
close $report

set nets [open $eco_reports/changed_nets.txt w]
puts $nets [join [lsort [dict keys $changed]] "\n"]
close $nets

set spares [open $eco_reports/spares_used.txt w]
puts $spares [join $used "\n"]
close $spares

puts "Revision B: [llength $gates] spares used, [dict size $changed] nets changed"
save_eco_stage 1_revb_patch
