# ============================================================================
# scan_replace.tcl : flops swapped for their scan twins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}

# The twin has two more pins, so each flop is made anew under its own name
# with its nets. The scan input holds the flop's own output until the chains
# are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "" || $twin eq "NULL"} {
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    $inst rename "${name}__plain"
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }

    set output [$scan_flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "${name}__q"]
        $output connect $net
    }
    [$scan_flop findITerm SCD] connect [$output getNet]
    [$scan_flop findITerm SCE] connect $scan_enable

    odb::dbInst_destroy $inst
    incr swapped
}

puts "Scan replace: $swapped flops swapped"

set summary [open $reports/scan_replace.rpt w]
puts $summary "scan_flops $swapped"
close $summary

save_stage 2_scan_replace
