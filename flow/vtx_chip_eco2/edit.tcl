source [file dirname [info script]]/../vtx_chip/corners.tcl
set base [expr {[info exists ::env(ECO2_BASE)] ? $::env(ECO2_BASE) : "build/vtx_chip_eco1"}]
read_db $base/final.odb
read_routed_constraints
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file dirname [info script]]/../vtx_chip_eco1/place.tcl

# The rounds after the edit may touch only this ECO's cells, so the marks of
# the first ECO's cells are taken off.
foreach inst [$block getInsts] {
    set mark [odb::dbBoolProperty_find $inst eco1_new]
    if {$mark ne "NULL"} {
        odb::dbProperty_destroy $mark
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^eco1_diode_(\d+)$} [$inst getName] -> number]} {
        set diode_count [expr {max($diode_count, $number)}]
    }
}

collect_fillers
global_route -start_incremental

# the frame end registers and the two reset trees
set last_out [find_inst {u_core.u_tx.last_out$*}]
set frame_done [find_inst {u_core.frame_done$*}]
set pipe_root [root_net [pin_net [find_inst {u_core.u_tx.sending$*}] RESET_B]]
set chip_root [root_net [pin_net [find_inst {tx_valid_out$*}] RESET_B]]
if {$pipe_root eq $chip_root} {
    error "the pipeline and chip resets share one tree at [$pipe_root getName]"
}
foreach flop [list $last_out $frame_done] {
    if {[root_net [pin_net $flop RESET_B]] ne $pipe_root} {
        error "[$flop getName] is not reset from [$pipe_root getName]"
    }
}

# both registers move to the nearest net of the chip reset's tree with room
set touched [dict create]
foreach flop [list $last_out $frame_done] {
    set old [pin_net $flop RESET_B]
    lassign [center $flop] x y
    set new [net_with_room $chip_root $x $y 1]
    [$flop findITerm RESET_B] disconnect
    connect $flop RESET_B $new
    dict set touched [$old getName] $old
    dict set touched [$new getName] $new
    puts "[$flop getName]: RESET_B from [$old getName] to [$new getName]"
}

# routing of the touched nets
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "edit: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/congestion_edit.rpt
check_placement -verbose
detailed_route -output_drc $reports/edit_drc.rpt -verbose 1
route_antennas edit
if {![design_is_routed]} {
    error "unrouted nets remain"
}
write_db $chip_build/edit.odb

# lists for the frozen comparison and the run record
set handle [open $reports/edit_cells.txt w]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $handle "added [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]"
}
foreach name [dict keys $touched] {
    puts $handle "rerouted $name"
}
close $handle
