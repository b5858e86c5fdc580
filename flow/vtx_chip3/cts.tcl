source [file dirname [info script]]/../vtx_chip/cts.tcl

# test clocks fed from the trunk
# In shift mode the link capture registers, the crossing FIFO's write side and
# the SPI registers take clk through the rx and SPI clock muxes, whose test
# inputs hang on leaves of the clk tree, so they see the whole clk tree and
# their own tree behind it. On the three-lane die that put them up to 1.84 ns
# after the mean of the scan flops at the slow corner (run T4), against the
# 1.2 ns allowed. Each test input is fed instead through buf_8s from the first
# net up the tree that puts its registers about 0.2 ns after the clk register
# mean, which leaves the inverted ones room under the allowance. The tree's
# delay is read at the rising-edge registers, because the inverters in front
# of the others are sized only at routing. Func and bist time only the muxes'
# functional inputs, so only shift mode sees the change.
proc clock_latency {pins half_period} {
    set latest 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set latest [expr {max($latest, fmod($arrival, $half_period))}]
    }
    return $latest
}

proc feed_test_clock {mux_name clock half_period clk_mean} {
    set block [ord::get_db_block]
    set buf_8 [[ord::get_db] findMaster sg13g2_buf_8]
    set dbu [$block getDbUnitsPerMicron]
    set skew_aim 0.2
    set stage_length 400.0
    set stage_delay 0.15

    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        error "no clock mux $mux_name"
    }
    set tree [expr {[clock_latency [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks $clock]] $half_period] \
        - [get_property [get_pins $mux_name/A0] arrival_max_rise]}]
    lassign [$mux getLocation] mux_x mux_y
    puts [format "%s: %s tree %.3f ns, test input at %.3f ns" $mux_name $clock $tree \
        [get_property [get_pins $mux_name/A1] arrival_max_rise]]

    # walk up the tree, with one buf_8 stage for every 400 um to the mux
    set test_pin [$mux findITerm A1]
    set source [$test_pin getNet]
    while {1} {
        set driver [$source getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} break
        lassign [$driver_inst getLocation] start_x start_y
        set distance [expr {(abs($mux_x - $start_x) + abs($mux_y - $start_y)) / double($dbu)}]
        set stages [expr {max(1, int(ceil($distance / $stage_length)))}]
        set target [expr {$clk_mean + $skew_aim - $tree - $stages * $stage_delay}]
        if {[get_property [get_pins [$driver_inst getName]/X] arrival_max_rise] <= $target} break
        set upstream [[$driver_inst findITerm A] getNet]
        if {$upstream eq "NULL"} break
        set source $upstream
    }

    # The first buf_8 stands at the trunk buffer, so that the wire to the mux
    # loads the new net and not the trunk.
    lassign [[[$source getFirstOutput] getInst] getLocation] start_x start_y
    set distance [expr {(abs($mux_x - $start_x) + abs($mux_y - $start_y)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($distance / $stage_length)))}]
    set net $source
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name "${clock}_test_clock_$stage"
        set feed [odb::dbInst_create $block $buf_8 $name]
        set feed_net [odb::dbNet_create $block ${name}_net]
        $feed_net setSigType CLOCK
        [$feed findITerm A] connect $net
        [$feed findITerm X] connect $feed_net
        $feed setLocation [expr {$start_x + ($mux_x - $start_x) * $stage / $stages}] \
            [expr {$start_y + ($mux_y - $start_y) * $stage / $stages}]
        $feed setPlacementStatus PLACED
        set net $feed_net
    }
    $test_pin disconnect
    $test_pin connect $net
    puts [format "%s: test input fed from %s, %.0f um away, through %d buf_8" $mux_name [$source getName] $distance $stages]
}

estimate_parasitics -placement
set clk_pins {}
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival < 8.0} {
        lappend clk_pins $arrival
    }
}
set clk_mean [expr {[tcl::mathop::+ {*}$clk_pins] / [llength $clk_pins]}]
puts [format "clk register mean %.3f ns over %d" $clk_mean [llength $clk_pins]]
set test_muxes {u_core.u_rx_clock_mux.u_mux rx_clk 10.0 u_core.u_spi.u_clock_mux.u_mux spi_sclk 50.0}
foreach {mux_name clock half_period} $test_muxes {
    feed_test_clock $mux_name $clock $half_period $clk_mean
}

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
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach {mux_name clock half_period} $test_muxes {
    puts [format "%s: test input at %.3f ns, slew %.3f ns" $mux_name [get_property [get_pins $mux_name/A1] arrival_max_rise] \
        [get_property [get_pins $mux_name/A1] slew_max_rise]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $chip_build/cts.odb
