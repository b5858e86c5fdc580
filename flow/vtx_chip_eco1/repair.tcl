source [file dirname [info script]]/../vtx_chip/corners.tcl
read_db $chip_build/eco.odb
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
source [file dirname [info script]]/place.tcl
set round $::env(ECO1_ROUND)
foreach corner {slow fast} {
    read_spef -corner $corner $chip_build/eco_$corner.spef
}

# Repairs touch only the ECO's own cells: the base chip's cells keep their
# sizes, and only buffers go onto its nets.
set before [dict create]
set held {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [[$inst getMaster] getWidth]]
    if {![is_new $inst]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
collect_fillers
global_route -start_incremental
read_routed_constraints
repair_design
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.05

# Shift mode's hold paths are repaired on its constraints read over the
# functional ones, with scan_en free, as the base chip's ECO repairs them.
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
repair_design
repair_timing -hold -hold_margin 0.05
foreach inst $held {
    $inst setDoNotTouch 0
}

# new and resized cells go into free sites, and a resized cell's old sites are
# filled again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location width
        if {$master eq [[$inst getMaster] getName]} continue
        lassign $location x y
        set row_orient [$inst getOrient]
        lassign [center $inst] cx cy
        place_in_fillers $inst $cx $cy
        add_filler $x $y [expr {$width / $site_width}] $row_orient
    } else {
        mark_new $inst
        lassign [center $inst] cx cy
        place_in_fillers $inst $cx $cy
    }
    lappend changed $inst
}
global_connect
puts "round $round: [llength $changed] cells added or resized"

set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "round $round: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_round_$round.rpt
check_placement -verbose
detailed_route -output_drc $reports/round_${round}_drc.rpt -verbose 1
route_antennas round_$round
if {![design_is_routed]} {
    error "unrouted nets remain"
}
write_db $chip_build/eco.odb

set handle [open $reports/repair_$round.txt w]
foreach inst [concat $changed $new_cells] {
    puts $handle "changed [$inst getName] [[$inst getMaster] getName]"
}
close $handle
