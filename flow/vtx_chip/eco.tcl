source [file dirname [info script]]/corners.tcl
# The first round starts from the routed database, a further round from the
# last round's (ECO_FROM=eco), each with the SPEF that extract.tcl wrote of it.
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
read_db $chip_build/$from.odb
read_routed_constraints
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

# extracted timing of the routed chip
foreach corner {slow fast} {
    read_spef -corner $corner $chip_build/${from}_$corner.spef
}
puts "before the ECO:"
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3

# repairs on the extracted parasitics
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set clock_nets {}

# Falling-edge registers are clocked through an inverter that the tree builder
# hangs below a leaf, and the input pads' fall is slower than their rise, so the
# link's falling-edge capture registers arrive up to 1.3 ns after the rising
# ones. Each clock inverter moves up to the root of its tree, below the delay
# buffers that level the register tree with the gated flops.
set clock_inverters {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    lappend clock_inverters $inst
}
foreach inst $clock_inverters {
    set input [$inst findITerm A]
    set net [$input getNet]
    set root $net
    while {1} {
        set driver [$root getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
        if {[string match *_delay_* [[$driver getInst] getName]]} break
        set root [[[$driver getInst] findITerm A] getNet]
    }
    $input disconnect
    $input connect $root
    lappend clock_nets [$root getName]
    puts "clock inverter [$inst getName] moved from [$net getName] to [$root getName]"

    # a leaf buffer left without loads goes too
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        set leaf [[$net getFirstOutput] getInst]
        set upstream [[$leaf findITerm A] getNet]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        lappend clock_nets [$upstream getName]
    } else {
        lappend clock_nets [$net getName]
    }

    # At the root, the inverter of size 1 and the single buffer that the tree
    # builder put below it cost the falling-edge branch 0.65 ns at the slow
    # corner (run C6: link registers 0.8 ns after the clock's mean, against 0.6
    # allowed). The inverter takes size 8 and drives that buffer's loads itself,
    # where they are 8 at most.
    $inst swapMaster [[ord::get_db] findMaster sg13g2_inv_8]
    set output [[$inst findITerm Y] getNet]
    set below {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend below $iterm
        }
    }
    if {[llength $below] == 1 && [string match clkbuf_* [[[lindex $below 0] getInst] getName]]} {
        set buffer [[lindex $below 0] getInst]
        set buffered [[$buffer findITerm X] getNet]
        set leaves {}
        foreach iterm [$buffered getITerms] {
            if {[$iterm isInputSignal]} {
                lappend leaves $iterm
            }
        }
        if {[llength $leaves] <= 8} {
            foreach iterm $leaves {
                $iterm disconnect
                $iterm connect $output
            }
            puts "clock buffer [$buffer getName] below [$inst getName] removed, [llength $leaves] loads"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffered
        }
    }
    lappend clock_nets [$output getName]
}

# Liberty's fanout limit of 8 holds on clock nets too, and the tree builder
# leaves the root of a few small trees driving 16. Their loads are split into
# groups of 8, each behind a buffer of its own, so every branch keeps its delay.
set split_count 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    if {[llength $loads] <= 8} continue
    lappend clock_nets [$net getName]
    lassign [$inst getLocation] x y
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        incr split_count
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lrange $loads $first [expr {$first + 7}]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_split_$split_count -net_name clock_split_net_$split_count
    }
}
puts "clock nets moved or split: [llength $clock_nets]"

# Long chip wires at lane outputs: the lane's view drives a chip net as a
# Liberty model, which reads a long net's wire delay shorter than the lane's
# own output buffer does in flat timing. On run C24 the view read up to
# 0.021 ns more slack than flat timing at a lane output with 0.49 pF of chip
# wire (the bound is 0.020), and the difference grew with the wire. A lane
# output whose extracted chip wire exceeds 0.1 pF at the slow corner gets a
# buf_8 beside the lane's pin, so that the pin drives a short wire only.
set scene [sta::find_scene slow]
set lane_buffers 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "vtx_lane"} continue
    foreach iterm [$lane getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set sta_net [sta::find_net [$net getName]]
        if {[$sta_net wire_capacitance $scene max] <= 0.1e-12} continue
        set loads {}
        foreach pin [get_pins -of_objects $sta_net] {
            if {[get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        }
        incr lane_buffers
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name lane_out_buffer_$lane_buffers -net_name lane_out_net_$lane_buffers
        puts "lane output [$lane getName]/[[$iterm getMTerm] getName]: buf_8 beside the pin, [llength $loads] loads"
    }
}

# A buffer added here has no parasitics until the nets are routed again, so
# repair would take the weakest one: the two smallest buffers and the delay
# cells are barred until hold repair. (A buf_1 that split a fanout of 9 took a
# -0.42 ns path to -0.91 once routed, and a delay cell in its place to -1.02.)
set weak_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
set_dont_use $weak_cells
global_route -start_incremental

# Slow clock edges at registers: run C15 had five register clock pins over the
# 150 ps slew limit at the typical corner (0.24 to 0.27 ns at the slow corner),
# behind buf_4 leaves whose registers lie up to 740 um apart and at the end of
# a 370 um trunk wire. Where a register's clock slews more than 0.18 ns on the
# extracted wires, a driver of buf_4 or smaller becomes a buf_8, and a register
# behind a stronger driver gets a buf_4 beside it.
set upsized {}
set near_count 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$slew eq "" || $slew <= 0.18} continue
    set driver [$driver getInst]
    if {[[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        if {$driver ni $upsized} {
            $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
            lappend upsized $driver
        }
        continue
    }
    incr near_count
    while {[$block findInst clkbuf_near_$near_count] ne "NULL"} {
        incr near_count
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$inst getName]/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_near_$near_count -net_name clknet_near_$near_count
}
puts "slow register clock edges: [llength $upsized] drivers made buf_8, $near_count registers given a buf_4 beside them"
repair_design -slew_margin 30 -cap_margin 35
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
unset_dont_use $weak_cells
repair_timing -hold -hold_margin 0.05

# Shift mode puts the spi_sclk and rx_clk registers on clk behind the test
# muxes, whose tree arrives apart from the core's, so its scan paths get hold
# repair of their own. scan_en is freed, which the functional constraints hold.
read_sdc constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# The scan enable's nets are constant under the functional constraints, which
# leaves their slew and load unrepaired there (run C24: a buf_1 behind scan_en
# drove 301 fF against the 300 allowed in shift).
set_dont_use $weak_cells
repair_design -slew_margin 30 -cap_margin 35
unset_dont_use $weak_cells

puts "shift mode, before hold repair:"
report_checks -path_delay min -scenes fast -format slack_only -digits 3
repair_timing -hold -hold_margin 0.05
read_routed_constraints

# Only new and resized cells move: the rest are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a new, moved or resized cell are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $clock_nets {
    dict set touched $name [$block findNet $name]
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose
set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -iterations 5
    filler_placement $fillers
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets remain"
}
write_db $chip_build/eco.odb
