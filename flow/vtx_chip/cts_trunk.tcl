source [file dirname [info script]]/corners.tcl
read_db $chip_build/place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# clk from its pad
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set port_net [[$block findBTerm $clock_port] getNet]
set pad_output NULL
foreach iterm [$port_net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ni [list NULL $port_net]} {
            set pad_output $output
        }
    }
}
if {$pad_output eq "NULL"} {
    error "no pad drives the net of clock port $clock_port"
}
set pad_net [$pad_output getNet]

# Registers go to the regional taps. The SRAM and lane clock pins, the clock
# gates and the test inputs of the clock muxes go to one macro net, so that
# no tap carries a macro tree beside its register tree.
set registers {}
set macro_sinks {}
foreach iterm [$pad_net getITerms] {
    if {$iterm eq $pad_output} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
        lassign [$iterm getAvgXY] found x y
        lappend registers [list $iterm $x $y]
    } else {
        lappend macro_sinks $iterm
    }
}
puts "clk sinks on [$pad_net getName]: [llength $registers] registers, [llength $macro_sinks] others"

# Regions of equal size
# Three rounds of halving, each across the longer side of a group's box at its
# median, give eight regions of about 950 registers. Each region gets a tree
# of its own, so the eight trees come out about equally deep.
proc halve {members} {
    set xs [lsort -integer [lmap member $members {lindex $member 1}]]
    set ys [lsort -integer [lmap member $members {lindex $member 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set members [lsort -integer -index $axis $members]
    set half [expr {([llength $members] + 1) / 2}]
    return [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]]
}

set levels 3
set groups(0,0) $registers
for {set level 0} {$level < $levels} {incr level} {
    for {set index 0} {$index < 2 ** $level} {incr index} {
        lassign [halve $groups($level,$index)] first second
        set groups([expr {$level + 1}],[expr {2 * $index}]) $first
        set groups([expr {$level + 1}],[expr {2 * $index + 1}]) $second
    }
}

# Sites that no buffer may take: macros with their halo and pin keep-out, and
# full placement blockages. The channels' partial blockages take buffers.
set keep_out [expr {15 * $micron}]
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# the nearest free point, found edge by edge, moving along x or y or both
proc free_point {x y {axes {x y}}} {
    global obstacles core
    for {set round 0} {$round < 8} {incr round} {
        set hit {}
        foreach box $obstacles {
            if {[inside $x $y $box]} {
                set hit $box
                break
            }
        }
        if {$hit eq {}} {
            return [list $x $y]
        }
        lassign $hit x0 y0 x1 y1
        set best {}
        set candidates {}
        if {"x" in $axes} {
            lappend candidates [list $x0 $y] [list $x1 $y]
        }
        if {"y" in $axes} {
            lappend candidates [list $x $y0] [list $x $y1]
        }
        foreach candidate $candidates {
            lassign $candidate cx cy
            if {$cx <= [$core xMin] || $cx >= [$core xMax] || $cy <= [$core yMin] || $cy >= [$core yMax]} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq {} || $distance < [lindex $best 2]} {
                set best [list $cx $cy $distance]
            }
        }
        lassign $best x y
    }
    error "no free point near $x $y"
}

# Trunk
# A tap sits at the centre of its region's registers, and every trunk buffer
# halfway between the two it drives, so that both branches of a level have
# the same length of wire.
for {set index 0} {$index < 2 ** $levels} {incr index} {
    set sum_x 0.0
    set sum_y 0.0
    set total [llength $groups($levels,$index)]
    foreach member $groups($levels,$index) {
        lassign $member iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set point($levels,$index) [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}
for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
    for {set index 0} {$index < 2 ** $level} {incr index} {
        lassign $point([expr {$level + 1}],[expr {2 * $index}]) x0 y0
        lassign $point([expr {$level + 1}],[expr {2 * $index + 1}]) x1 y1
        set point($level,$index) [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
}

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_nets {}
set tap_buffers {}
proc trunk_buffer {name x y input} {
    global block trunk_master micron
    set buffer [odb::dbInst_create $block $trunk_master clkbuf_trunk_$name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_trunk_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    puts [format "trunk buffer %-22s at %7.1f %7.1f um" [$buffer getName] \
        [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    return $buffer
}

# The pad sits above an SRAM, which no clock wire crosses, so the pad drives
# only a short wire along the core's top edge to the first buffer beside it.
lassign [$pad_output getAvgXY] found pad_x pad_y
set entry_y [expr {[$core yMax] - 10 * $micron}]
lassign [free_point $pad_x $entry_y x] x y
set entry [trunk_buffer entry $x $y $pad_net]
set input [[$entry findITerm X] getNet]

for {set level 0} {$level <= $levels} {incr level} {
    for {set index 0} {$index < 2 ** $level} {incr index} {
        lassign [free_point {*}$point($level,$index)] x y
        if {$level > 0} {
            set input [$block findNet clk_trunk_[expr {$level - 1}]_[expr {$index / 2}]]
        }
        set buffer [trunk_buffer ${level}_$index $x $y $input]
        if {$level == $levels} {
            set net [[$buffer findITerm X] getNet]
            foreach member $groups($level,$index) {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            lappend tap_nets [$net getName]
            lappend tap_buffers $buffer
        }
    }
}

# macro net, from the trunk's root
lassign [[$block findInst clkbuf_trunk_0_0] getLocation] x y
set macro_buffer [trunk_buffer macro $x $y [$block findNet clk_trunk_0_0]]
set macro_net [[$macro_buffer findITerm X] getNet]
foreach iterm $macro_sinks {
    $iterm disconnect
    $iterm connect $macro_net
}

global_connect
detailed_placement

# Every net that clocks registers gets a tree: the taps, the gated branches
# and the other clocks. Left off the list, a net would get none.
set clock_nets {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
        dict set clock_nets [get_full_name $net] 1
    }
}
foreach name [concat $tap_nets [list [$macro_net getName]]] {
    dict set clock_nets $name 1
}
puts "nets for the tree builder: [dict size $clock_nets]"

# Leaves take at most 8 flops (the kit's fanout limit) and each region's
# trunk is buffered every 200 um, as in the stock stage.
clock_tree_synthesis -clk_nets [dict keys $clock_nets] \
    -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
    -macro_clustering_size 4 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -repair_clock_nets -dont_use_dummy_load
report_cts
global_connect
detailed_placement

read_routed_constraints
estimate_parasitics -placement

# Regions balanced by buffers ahead of their taps
# The tree builder balances each region alone, so a region with a shallower
# tree is delayed at its tap to the mean of the slowest region.
proc region_arrival {members} {
    set total 0.0
    set count 0
    foreach member $members {
        set iterm [lindex $member 0]
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# a buf_8 ahead of a tap adds about 0.13 ns at the slow corner
set stage_delay 0.13
set slowest 0.0
for {set index 0} {$index < 2 ** $levels} {incr index} {
    set region_time($index) [region_arrival $groups($levels,$index)]
    set slowest [expr {max($slowest, $region_time($index))}]
}
set added 0
for {set index 0} {$index < 2 ** $levels} {incr index} {
    set stages [expr {int(($slowest - $region_time($index)) / $stage_delay + 0.5)}]
    set tap [lindex $tap_buffers $index]
    lassign [$tap getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$tap getName]/A] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name clkbuf_tap_${index}_$stage -net_name clk_tap_${index}_$stage
        incr added
    }
    puts [format "region %d: %4d sinks, register arrival %.3f ns, %d buffers ahead of its tap" \
        $index [llength $groups($levels,$index)] $region_time($index) $stages]
}
puts "tap balance buffers: $added"
global_connect
detailed_placement
estimate_parasitics -placement
for {set index 0} {$index < 2 ** $levels} {incr index} {
    puts [format "region %d: register arrival %.3f ns after balance" $index [region_arrival $groups($levels,$index)]]
}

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
# The macros' input hold reaches 0.9 ns at the slow corner. Each SRAM clock pin
# moves up its tree to the first net that arrives at least 0.5 ns before the
# register mean, which leaves the read path that much more time as well.
set macro_lead 0.5
set register_arrival [mean_register_arrival]
puts [format "register clock arrival, mean: %.3f ns" $register_arrival]
set moved 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} continue
        set net [$iterm getNet]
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
        if {$target ne $net} {
            $iterm disconnect
            $iterm connect $target
            incr moved
        }
    }
}
puts "SRAM clock pins moved up their trees: $moved"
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
optimize_mirroring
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
