# ============================================================================
# revb_route.tcl : routing of revision B's nets, other wires held
# ============================================================================

source [file join [file dirname [info script]] .. eco_common.tcl]

load_eco_stage $eco_build/1_revb_patch.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# The patch stage lists the nets whose pins it changed. Those that only
# gained pins still have their wires, which the router extends. A tie net
# left with its tie cell alone has nothing to route.
set channel [open $eco_reports/changed_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel

set routed {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "revb_route: changed net $name is missing"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed $net
    }
}

# Cells before routing, to show that none is added or moved
proc cell_list {} {
    set cells {}
    foreach inst [$::block getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    lsort -index 0 $cells
}
set cells_before [cell_list]

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The router moves routed neighbours to make way, whatever their wire type
# or dont_touch. Each other net's wires and vias are therefore copied into
# special wires and the net made special, which the router takes as fixed
# metal. The nets' own wires are not touched, and the copies go again
# after routing.
set held {}
set held_shapes 0
set shape    [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $copy $via $x $y NONE
        } else {
            odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    $net setSpecial
    lappend held $net
}
puts "Revision B: [llength $held] nets held with $held_shapes shapes, [llength $routed] nets to route"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_names {}
foreach net $routed {
    lappend route_names [$net getName]
}
set_nets_to_route $route_names
global_route -congestion_report_file $eco_reports/revb_congestion.rpt

# Antennas are mended by bridges in the new wires alone, which adds no cell
detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max \
    -bridge_antennas \
    -output_drc $eco_reports/revb_route_drc.rpt \
    -verbose 1

# ----------------------------------------------------------------------------
# Held wires released
# ----------------------------------------------------------------------------

foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}

foreach net $routed {
    if {[$net getWire] eq "NULL"} {
        error "revb_route: [$net getName] was not routed"
    }
}
if {[cell_list] ne $cells_before} {
    error "revb_route: the router added, removed or moved cells"
}

# The router's own count takes in the copies, so the rules are checked
# again without them
set antennas [check_antennas -report_file $eco_reports/revb_antennas.rpt]
drt::check_drc -output_file $eco_reports/revb_route_drc.rpt
set channel [open $eco_reports/revb_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Revision B: $antennas antenna violations, $markers routing rule markers"
if {$antennas || $markers} {
    error "revb_route: the routed changes break antenna or routing rules"
}

save_eco_stage 2_revb_route
