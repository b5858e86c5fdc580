source [file dirname [info script]]/../vtx_chip/corners.tcl
set base [expr {[info exists ::env(ECO1_BASE)] ? $::env(ECO1_BASE) : "build/vtx_chip"}]
read_db $base/final.odb
read_routed_constraints
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source [file dirname [info script]]/place.tcl
set db [ord::get_db]

collect_fillers
global_route -start_incremental

set taps 0

# A new load far from every pin of an existing net would stretch that net's
# wire, and one over the fanout limit of 8 would break it, so such loads are
# fed from a buffer beside the net's nearest load.
proc tap {net x y {added 1}} {
    set net [nearest_copy $net $x $y]
    set nearest ""
    set distance 1e30
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest [list $px $py]
        }
    }
    if {$distance <= 300 * $::dbu && [loads $net] + $added <= 8} {
        return $net
    }
    incr ::taps
    set buffer [new_cell sg13g2_buf_2 eco1_tap_$::taps]
    set output [new_net eco1_tap_net_$::taps]
    connect $buffer A $net
    connect $buffer X $output
    place_in_fillers $buffer {*}$nearest
    puts "tap of [$net getName]: buf_2 at [expr {[lindex $nearest 0] / $::dbu}] [expr {[lindex $nearest 1] / $::dbu}] um,\
        [format %.0f [expr {$distance / $::dbu}]] um from the new load"
    return $output
}

# existing logic, found by query
# The hold mux of header flag 0 selects on the inverted frame end.
set flag0 [find_inst {u_core.u_tx.header_flags\[0\]$*}]
set flag0_mux [[[pin_net $flag0 D] getFirstOutput] getInst]
if {![string match sg13g2_mux2_* [[$flag0_mux getMaster] getName]]
    || [pin_net $flag0_mux A1] ne [pin_net $flag0 Q]
    || [pin_net $flag0_mux A0] ne [pin_net [find_inst {u_core.u_tx.shed_seen$*}] Q]} {
    error "header flag 0 is not loaded through a mux2 that holds it while S is 1"
}
set frame_end_n [pin_net $flag0_mux S]
set loss_events {}
foreach pattern {{u_core.ev_fifo_drop$*} {u_core.u_station0.ev_queue_drop$*} {u_core.u_station1.ev_queue_drop$*}} {
    lappend loss_events [pin_net [find_inst $pattern] Q]
}
set data2 [find_inst {tx_data_core\[2\]$*}]
set valid [find_inst {tx_valid_out$*}]
set byte_edge [pin_net [find_inst {tx_clk_out$*}] Q]
set read_data0 [find_inst {u_core.rd_data\[0\]$*}]
lassign [center $flag0] flag_x flag_y
lassign [center $data2] data2_x data2_y
lassign [center $read_data0] read_x read_y

# targets: the loss OR beside the counters that the events already reach
set sum_x 0
set sum_y 0
set count 0
foreach net $loss_events {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [center [$iterm getInst]] px py
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
        incr count
    }
}
set or_x [expr {$sum_x / $count}]
set or_y [expr {$sum_y / $count}]

# lost cluster flag (u_core.ev_lost, u_tx.lost_seen, u_tx.header_flags[2])
set lost_or [new_cell sg13g2_or3_1 u_core.eco1_ev_lost]
set ev_lost [new_net u_core.ev_lost]
set pins {A B C}
foreach event $loss_events pin $pins {
    connect $lost_or $pin [tap $event $or_x $or_y]
}
connect $lost_or X $ev_lost
place_in_fillers $lost_or $or_x $or_y

set lost_seen [new_cell sg13g2_sdfrbpq_1 {u_core.u_tx.lost_seen$_DFF_PN0_}]
set lost_seen_q [new_net u_core.u_tx.lost_seen]
set lost_next [new_cell sg13g2_a21o_1 u_core.u_tx.eco1_lost_next]
set lost_next_net [new_net u_core.u_tx.lost_next]
set frame_end_n [tap $frame_end_n $flag_x $flag_y 2]
connect $lost_next A1 $frame_end_n
connect $lost_next A2 $lost_seen_q
connect $lost_next B1 $ev_lost
connect $lost_next X $lost_next_net
connect $lost_seen D $lost_next_net
connect $lost_seen Q $lost_seen_q

set flag2 [new_cell sg13g2_sdfrbpq_1 {u_core.u_tx.header_flags\[2\]$_DFFE_PN0P_}]
set flag2_q [new_net {u_core.u_tx.header_flags\[2\]}]
set flag2_next [new_cell sg13g2_mux2_1 u_core.u_tx.eco1_flag2_next]
set flag2_next_net [new_net u_core.u_tx.flag2_next]
connect $flag2_next A0 $lost_seen_q
connect $flag2_next A1 $flag2_q
connect $flag2_next S $frame_end_n
connect $flag2_next X $flag2_next_net
connect $flag2 D $flag2_next_net
connect $flag2 Q $flag2_q

# header byte 3 carries flag 2 on tx_data[2]: where byte 3 leaves on a byte
# edge, the pad register's next value (0 there before) takes the flag
set byte_count {}
for {set bit 0} {$bit < 14} {incr bit} {
    lappend byte_count [tap [pin_net [find_inst "u_core.u_tx.byte_count\\\[$bit\\\]\$*"] Q] $data2_x $data2_y]
}
set upper {}
foreach group {{13 12 11 10} {9 8 7 6} {5 4 3 2}} name {high middle low} {
    set gate [new_cell sg13g2_nor4_1 u_core.u_tx.eco1_byte3_$name]
    set net [new_net u_core.u_tx.byte3_$name]
    foreach bit $group pin {A B C D} {
        connect $gate $pin [lindex $byte_count $bit]
    }
    connect $gate Y $net
    lappend upper $net
}
set byte3_count [new_cell sg13g2_and4_1 u_core.u_tx.eco1_byte3_count]
set byte3_count_net [new_net u_core.u_tx.byte3_count]
foreach net [concat $upper [list [lindex $byte_count 1]]] pin {A B C D} {
    connect $byte3_count $pin $net
}
connect $byte3_count X $byte3_count_net

# The pad registers load through a clock gate that opens on the byte edge, so
# the byte edge is left out of the term where the gate's enable is that edge.
# Tapping tx_clk_out's net instead reroutes it and moves the forwarded tx_clk.
set gated 0
set clock [pin_net $data2 CLK]
while {[$clock getFirstOutput] ne "NULL"} {
    set driver [[$clock getFirstOutput] getInst]
    if {[$driver findITerm GATE] ne "NULL"} {
        set gated [expr {[root_net [pin_net $driver GATE]] eq [root_net $byte_edge]}]
        break
    }
    if {[$driver findITerm A] eq "NULL"} break
    set clock [pin_net $driver A]
}
set terms [list $byte3_count_net [lindex $byte_count 0] $flag2_q]
if {$gated} {
    set byte3_flag [new_cell sg13g2_and3_1 u_core.u_tx.eco1_byte3_flag]
} else {
    set byte3_flag [new_cell sg13g2_and4_1 u_core.u_tx.eco1_byte3_flag]
    lappend terms [tap $byte_edge $data2_x $data2_y]
}
puts "tx_data\[2\]'s register is [expr {$gated ? "" : "not "}]gated by the byte edge"
set byte3_flag_net [new_net u_core.u_tx.byte3_flag]
foreach net $terms pin {A B C D} {
    if {$net ne ""} {
        connect $byte3_flag $pin $net
    }
}
connect $byte3_flag X $byte3_flag_net

# tx_valid's next value is present on a byte edge
set data2_d [pin_net $data2 D]
set data2_next [new_cell sg13g2_a21o_1 eco1_tx_data2_next]
set data2_next_net [new_net tx_data2_next]
connect $data2_next A1 $byte3_flag_net
connect $data2_next A2 [tap [pin_net $valid D] $data2_x $data2_y]
connect $data2_next B1 $data2_d
connect $data2_next X $data2_next_net
[$data2 findITerm D] disconnect
connect $data2 D $data2_next_net

# REVISION at 0x06 reads 0x0001: a read of that address loads read data bit 0
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend address [tap [pin_net [find_inst "u_core.req_addr\\\[$bit\\\]\$*"] Q] $read_x $read_y]
}
set request_valid [tap [pin_net [find_inst {u_core.req_valid$*}] Q] $read_x $read_y]
set request_write [tap [pin_net [find_inst {u_core.req_write$*}] Q] $read_x $read_y]
set revision_high [new_cell sg13g2_nor4_1 u_core.u_regs.eco1_revision_high]
set revision_high_net [new_net u_core.u_regs.revision_high]
foreach bit {6 5 4 3} pin {A B C D} {
    connect $revision_high $pin [lindex $address $bit]
}
connect $revision_high Y $revision_high_net
set revision_read [new_cell sg13g2_and4_1 u_core.u_regs.eco1_revision_read]
set revision_read_net [new_net u_core.u_regs.revision_read]
foreach net [list $revision_high_net [lindex $address 2] [lindex $address 1] $request_valid] pin {A B C D} {
    connect $revision_read $pin $net
}
connect $revision_read X $revision_read_net
set revision_low [new_cell sg13g2_nor2_1 u_core.u_regs.eco1_revision_low]
set revision_low_net [new_net u_core.u_regs.revision_low]
connect $revision_low A [lindex $address 0]
connect $revision_low B $request_write
connect $revision_low Y $revision_low_net
set read_data0_d [pin_net $read_data0 D]
set read_data0_next [new_cell sg13g2_a21o_1 u_core.u_regs.eco1_read_data0_next]
set read_data0_next_net [new_net u_core.u_regs.read_data0_next]
connect $read_data0_next A1 $revision_read_net
connect $read_data0_next A2 $revision_low_net
connect $read_data0_next B1 $read_data0_d
connect $read_data0_next X $read_data0_next_net
[$read_data0 findITerm D] disconnect
connect $read_data0 D $read_data0_next_net

# clock, reset and scan enable of the new registers: nets of header flag 0's
# trees with room for two more loads
set clock_net [net_with_room [pin_net $flag0 CLK] $flag_x $flag_y 2]
set reset_net [net_with_room [pin_net $flag0 RESET_B] $flag_x $flag_y 2]
set scan_enable_net [net_with_room [pin_net $flag0 SCE] $flag_x $flag_y 2]
foreach flop [list $lost_seen $flag2] {
    connect $flop CLK $clock_net
    connect $flop RESET_B $reset_net
    connect $flop SCE $scan_enable_net
}
puts "new registers on [$clock_net getName], reset [$reset_net getName], scan enable [$scan_enable_net getName]"

# Scan: both registers go into the chain of the nearest register whose output
# feeds its successor's scan input directly, between the two.
set best ""
set best_distance 1e30
foreach inst [$block getInsts] {
    if {[is_new $inst] || [$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    lassign [center $inst] px py
    set distance [expr {abs($px - $flag_x) + abs($py - $flag_y)}]
    if {$distance >= $best_distance} continue
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} continue
    set successors {}
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend successors $iterm
        }
    }
    if {[llength $successors] != 1} continue
    set best [list $inst [lindex $successors 0]]
    set best_distance $distance
}
lassign $best chain_from chain_to
connect $lost_seen SCD [pin_net $chain_from Q]
connect $flag2 SCD $lost_seen_q
$chain_to disconnect
$chain_to connect $flag2_q
puts "scan: [$chain_from getName] -> lost_seen -> header_flags\[2\] -> [[$chain_to getInst] getName]"

# placement beside fan-in and fan-out
place_in_fillers $lost_seen $flag_x $flag_y
place_in_fillers $lost_next $flag_x $flag_y
place_in_fillers $flag2 $flag_x $flag_y
place_in_fillers $flag2_next $flag_x $flag_y
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set name [$inst getName]
    if {[string match u_core.u_regs.* $name]} {
        place_in_fillers $inst $read_x $read_y
    } else {
        place_in_fillers $inst $data2_x $data2_y
    }
}
global_connect

# Repeaters: a new net whose loads lie more than 600 um from its driver gets
# buf_4 repeaters at even steps along the straight line between them.
set repeaters 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        lassign [center $inst] x0 y0
        set far 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            lassign [center [$load getInst]] x1 y1
            set far [expr {max($far, abs($x1 - $x0) + abs($y1 - $y0))}]
            set last [list $x1 $y1]
        }
        set steps [expr {int($far / (600.0 * $dbu))}]
        if {$steps == 0} continue
        lassign $last x1 y1
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        set driven $net
        for {set step 1} {$step <= $steps} {incr step} {
            incr repeaters
            set buffer [new_cell sg13g2_buf_4 eco1_repeater_$repeaters]
            set output [new_net eco1_repeater_net_$repeaters]
            connect $buffer A $driven
            connect $buffer X $output
            set fraction [expr {double($step) / ($steps + 1)}]
            place_in_fillers $buffer [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]
            set driven $output
        }
        foreach load $loads {
            $load disconnect
            $load connect $driven
        }
        puts "[$net getName]: [format %.0f [expr {$far / $dbu}]] um, $steps repeaters"
    }
}
global_connect
write_db $chip_build/placed.odb

# estimates of the new nets with the route stage's fitted wire values
fitted_layer_rc
estimate_parasitics -placement
set scene [sta::find_scene slow]
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "new cells: [llength $new_cells], fillers removed: [llength $fillers_removed], fillers added: [llength $fillers_added]"
dict for {name net} $touched {
    set sta_net [sta::find_net $name]
    puts [format "estimate %-45s %3d loads %7.1f fF" $name [loads $net] [expr {[$sta_net wire_capacitance $scene max] * 1e15}]]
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
foreach name $fillers_removed {
    puts $handle "filler_removed $name"
}
foreach name $fillers_added {
    puts $handle "filler_added $name"
}
close $handle
