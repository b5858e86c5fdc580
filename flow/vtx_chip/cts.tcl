source [file dirname [info script]]/corners.tcl
read_db $chip_build/place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Liberty's fanout limit of 8 holds on the clock nets too, so leaf clusters
# take at most 8 flops and the trunk is buffered every 200 um. The lanes' clock
# pins are placed ahead by the insertion delay that their views give.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
    -macro_clustering_size 4 -sink_clustering_buffer sg13g2_buf_4 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -repair_clock_nets -dont_use_dummy_load
report_cts

# gated leaves and register trees
source [file dirname [info script]]/../lib/gated_tree.tcl
rebuild_gated_leaves sg13g2_buf_4 300
resize_leaf_buffers sg13g2_buf_4

# lane clock drivers
# The lanes' views are written with the slew of a buf_8 beside the pin
# (doc/flow.rst, Views). Each lane's clock pin leaves its leaf, which also
# drives clock gates up to 0.6 mm away, for a buf_8 of its own at the pin, fed
# from the leaf's input. The leaf stays buf_8 for the wire to those gates.
set buf_8 [[ord::get_db] findMaster sg13g2_buf_8]
set lane_index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vtx_lane"} continue
    set lane_pin [$inst findITerm clk]
    set leaf [[[$lane_pin getNet] getFirstOutput] getInst]
    $leaf swapMaster $buf_8
    set driver [odb::dbInst_create $block $buf_8 lane_clock_$lane_index]
    set net [odb::dbNet_create $block lane_clock_net_$lane_index]
    $net setSigType CLOCK
    [$driver findITerm A] connect [[$leaf findITerm A] getNet]
    [$driver findITerm X] connect $net
    $lane_pin disconnect
    $lane_pin connect $net
    set box [$lane_pin getBBox]
    $driver setLocation [$box xMin] [expr {[$box yMax] + 2000}]
    $driver setPlacementStatus PLACED
    puts "lane clock driver lane_clock_$lane_index at [$inst getName], leaf [$leaf getName] keeps [expr {[llength [[[$leaf findITerm X] getNet] getITerms]] - 1}] loads"
    incr lane_index
}
read_routed_constraints
balance_register_trees sg13g2_buf_4 0.12 0.06

# Liberty's fanout limit of 8 holds behind a clock inverter too. The tree
# builder leaves the rx_clk falling-edge inverter driving its 13 link
# registers directly (run C13: an inv_8 with 13 loads once the ECO moved it to
# the root), so sinks beyond 8 are split, in order of x, into groups of 8 at
# most, each behind a buffer at its group's centre.
proc split_clock_inverters {master_name limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} continue
        set driver [$input getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
            }
        }
        if {[llength $sinks] <= $limit} continue
        set sinks [lsort -integer -index 0 $sinks]
        set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
        set size [expr {([llength $sinks] + $groups - 1) / $groups}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set name "clkbuf_[$inst getName]_split_$group"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_clk"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $output
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach member $members {
                set iterm [lindex $member 1]
                $iterm disconnect
                $iterm connect $net
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $buffer setPlacementStatus PLACED
        }
        puts "clock inverter [$inst getName]: [llength $sinks] sinks split behind $groups ${master_name}s"
    }
}
split_clock_inverters sg13g2_buf_4 8
global_connect
detailed_placement

read_routed_constraints
estimate_parasitics -placement

# register clock arrival at the slow corner
proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

# SRAM clocks ahead of their registers
# The macros' input hold reaches 0.9 ns at the slow corner, so each SRAM clock
# pin should lead the register mean by 0.5 ns. The pins of one clock net of a
# macro get a buf_8 of their own beside the macro, fed from the first net up
# the tree that arrives 1.05 ns before the register mean: 0.5 ns of lead,
# 0.2 ns for the buffer and 0.35 ns that routing added to one branch over its
# estimate (run C18). Moving the pins themselves up the tree in the ECO
# gave 0.62 ns of slew at a pin and shorts on the rerouted net (run C19).
set macro_lead 1.05
set register_arrival [mean_register_arrival]
puts [format "register clock arrival, mean: %.3f ns" $register_arrival]
set moved 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set groups [dict create]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict lappend groups [$net getName] $iterm
        }
    }
    dict for {net_name iterms} $groups {
        set net [$block findNet $net_name]
        set target $net
        while {1} {
            set driver [$target getFirstOutput]
            if {$driver eq "NULL"} break
            set driver_inst [$driver getInst]
            if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
            set arrival [get_property [get_pins [$driver_inst getName]/X] arrival_max_rise]
            if {$arrival <= $register_arrival - $macro_lead} break
            set upstream [[$driver_inst findITerm A] getNet]
            if {$upstream eq "NULL"} break
            set target $upstream
        }
        set buffer [odb::dbInst_create $block $buf_8 sram_clock_$moved]
        set buffered [odb::dbNet_create $block sram_clock_net_$moved]
        $buffered setSigType CLOCK
        [$buffer findITerm A] connect $target
        [$buffer findITerm X] connect $buffered
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $buffered
        }
        set box [[lindex $iterms 0] getBBox]
        $buffer setLocation [$box xMin] [expr {[$box yMin] - 5000}]
        $buffer setPlacementStatus PLACED
        puts "SRAM clock [$inst getName] [llength $iterms] pins: buffer sram_clock_$moved on [$target getName]"
        incr moved
    }
}
puts "SRAM clock buffers: $moved"

# buffers that the moves left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach pin_name {A_CLK B_CLK} {
        set pins [get_pins -quiet [$inst getName]/$pin_name]
        if {![llength $pins]} continue
        puts [format "  %-40s %s %.3f ns" [$inst getName] $pin_name [get_property $pins arrival_max_rise]]
    }
}

puts "after the tree:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# setup, then hold at the fast corner
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
global_connect
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/cts_hold.rpt
report_clock_skew -digits 3
foreach corner {slow fast} {
    puts "corner $corner:"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $chip_build/cts.odb
