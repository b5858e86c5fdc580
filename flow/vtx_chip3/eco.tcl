# In run T6 a bank's nand3_1, a cell with no larger size, drove 112 fF of wire
# at 1.5 ns of slew on the worst path through five rounds, which sizing cannot
# mend and setup repair did not buffer. Before the first repair of a round, a
# logic cell output that slews more than 1.0 ns at the slow corner on the
# extracted wires, with less than 0.3 ns of setup slack, gets a buf_8 beside
# it for all its loads. Hold delay cells are left alone.
proc buffer_slow_drivers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^sg13g2_(IOPad|dlygate)} [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin is_clock] || [get_property $pin slew_max] <= 1.0} continue
            if {[get_property $pin slack_max] >= 0.3} continue
            set loads {}
            foreach load [get_pins -of_objects [sta::find_net [$net getName]]] {
                if {[get_property $load direction] eq "input"} {
                    lappend loads $load
                }
            }
            if {$loads eq ""} continue
            incr count
            while {[$block findInst slew_buffer_$count] ne "NULL"} {
                incr count
            }
            lassign [$iterm getAvgXY] found x y
            puts "slow driver [$inst getName] ([$master getName]): [format %.3f [get_property $pin slew_max]] ns,\
                slack [format %.3f [get_property $pin slack_max]] ns, [llength $loads] loads, buf_8 beside it"
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name slew_buffer_$count -net_name slew_net_$count
        }
    }
    puts "slow drivers buffered: $count"
}

# In T5's second round, repair_design in shift mode stopped on a net whose
# global route the first round had left incomplete (RSZ-0074). That repair
# is skipped for the round with a note, and the round goes on; the next
# round's extraction and the sign-off still judge every net.
set slow_drivers_done 0
rename repair_design chip_repair_design
proc repair_design {args} {
    if {!$::slow_drivers_done} {
        set ::slow_drivers_done 1
        buffer_slow_drivers
    }
    if {[catch {chip_repair_design {*}$args} message]} {
        if {![string match "*RSZ-0074*" $message]} {
            error $message
        }
        puts "repair_design $args stopped on an incomplete global route and was skipped: $message"
    }
}

# In run T7 one clock net that the round had split under the SPI shift
# clock's root left the detailed routing with neither wires nor guides
# (ODB-0232), and the chip's script stopped on the unrouted net. Before that
# script judges the routing, where a net of a standard cell is left without
# wires, the whole design is routed globally again, which gives that net its
# guides (an incremental global route after the reconnection of its driver
# gave it none), and the detailed router routes it, once. The repairs call
# design_is_routed too, so this waits for the chip's script to write its
# antenna report, which it does after the last detailed routing.
set antenna_report_written 0
rename check_antennas chip_check_antennas
proc check_antennas {args} {
    set result [chip_check_antennas {*}$args]
    if {"-report_file" in $args} {
        set ::antenna_report_written 1
    }
    return $result
}
rename design_is_routed chip_design_is_routed
proc design_is_routed {args} {
    if {$::antenna_report_written == 1 && ![chip_design_is_routed]} {
        set ::antenna_report_written 2
        set open {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
            set cells 0
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getType] eq "CORE"} {
                    incr cells
                }
            }
            if {$cells > 0 && [llength [$net getITerms]] > 1} {
                lappend open $net
            }
        }
        puts "nets without wires after the detailed routing: [llength $open]"
        foreach net $open {
            puts "  [$net getName]: [llength [$net getITerms]] pins, routed again"
        }
        global_route
        detailed_route -output_drc $::reports/eco_drc_open.rpt -verbose 1
    }
    return [chip_design_is_routed {*}$args]
}

# inputs on a net, antenna diodes aside
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A scan input's source register, the net on which its link leaves the
# source's other loads, and the pin on that net that leads to the input
# through buffers of this link only.
proc scan_link {sink} {
    set iterm $sink
    set branch ""
    while {1} {
        set net [$iterm getNet]
        if {$branch eq "" && [llength [input_loads $net]] != 1} {
            set branch $net
            set first $iterm
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            if {$branch eq ""} {
                set branch $net
                set first $iterm
            }
            return [list $driver $branch $first]
        }
        set iterm [[$driver getInst] findITerm A]
    }
}

proc flop_clock {inst} {
    set names {}
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
        lappend names [get_name $clock]
    }
    return $names
}

# The scan input that a register's output leads to, through buffers
proc scan_successor {inst} {
    set found {}
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [input_loads $net] {
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ([[$load getMaster] getName] eq "vtx_lane" && [string match scan_in* $pin])} {
                lappend found $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "[$inst getName] leads to [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

# The stitch joins a lane's segment after the nearest register, which can be
# on spi_sclk or rx_clk. The lane's timing view folds the lane's clock latency
# into its scan arcs, and the crossing's maximum delay ignores clock latency,
# so at such a neighbour the view read 1.275 ns more slack than flat timing
# (run T7). The registers off clk ahead of the segment move behind the
# register that follows it, so that the segment lies between registers on clk.
proc restitch_lane_scan {} {
    set block [ord::get_db_block]
    set nets {}
    foreach lane [$block getInsts] {
        if {[[$lane getMaster] getName] ne "vtx_lane"} continue
        for {set chain 0} {[$lane findITerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
            lassign [scan_link [$lane findITerm "scan_in\[$chain\]"]] last last_branch lane_first
            if {$last eq "NULL"} continue
            set flop [$last getInst]
            if {[$flop findITerm SCD] eq "NULL" || [flop_clock $flop] eq "clk"} continue
            set others [list [$flop getName]]
            while {1} {
                lassign [scan_link [$flop findITerm SCD]] source head_branch head_first
                if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq "vtx_lane"} {
                    set flop [$source getInst]
                    break
                }
                if {$source eq "NULL" || [[$source getInst] findITerm SCD] eq "NULL"} {
                    error "no register on clk ahead of [$lane getName]/scan_in\[$chain\]"
                }
                set flop [$source getInst]
                if {[flop_clock $flop] eq "clk"} break
                lappend others [$flop getName]
            }

            # the register after the segment, and the scan input after that
            set output [[$lane findITerm "scan_out\[$chain\]"] getNet]
            set next [input_loads $output]
            if {[llength $next] != 1 || [llength [$output getBTerms]]} {
                error "[$lane getName]/scan_out\[$chain\] does not lead to one scan input"
            }
            set follower [[lindex $next 0] getInst]
            while {[regexp {^sg13g2_(buf|dlygate)} [[$follower getMaster] getName]]} {
                set loads [input_loads [[$follower findITerm X] getNet]]
                if {[llength $loads] != 1} {
                    error "[$follower getName] after [$lane getName]/scan_out\[$chain\] has [llength $loads] loads"
                }
                set follower [[lindex $loads 0] getInst]
            }
            if {[$follower findITerm SCD] eq "NULL" || [flop_clock $follower] ne "clk"} {
                error "[$lane getName]/scan_out\[$chain\] leads to [$follower getName], not a register on clk"
            }
            set after [scan_successor $follower]
            lassign [scan_link $after] source after_branch after_first
            if {[[$source getInst] getName] ne [$follower getName]
                || [[[$after getInst] getMaster] getName] eq "vtx_lane"} {
                error "[$follower getName] is not followed by a register"
            }

            $lane_first disconnect
            $lane_first connect $head_branch
            $head_first disconnect
            $head_first connect $after_branch
            $after_first disconnect
            $after_first connect $last_branch
            lappend nets [$head_branch getName] [$after_branch getName] [$last_branch getName]
            puts "scan chain $chain: [llength $others] registers off clk ([join [lreverse $others] {, }]) moved\
                from ahead of [$lane getName] to behind [$follower getName]"
        }
    }
    return $nets
}

# The tree builder hangs a memory's read gate, whose own tree is three levels
# deep, below a leaf buffer, so its registers arrive up to 0.6 ns after the
# register mean (run T7) and carry the most OCV pessimism against the free
# registers.
# Such a gate takes its clock from the leaf's driver where that drives fewer
# than 8 loads, and a leaf left without loads goes.
proc lift_read_gates {} {
    set block [ord::get_db_block]
    set nets {}
    foreach gate [$block getInsts] {
        if {![string match *.u_read_gate.u_icg [$gate getName]]} continue
        set clock [$gate findITerm CLK]
        set net [$clock getNet]
        set leaf [[$net getFirstOutput] getInst]
        if {![string match clkbuf_leaf_* [$leaf getName]]} continue
        set upstream [[$leaf findITerm A] getNet]
        if {[llength [input_loads $upstream]] >= 8} continue
        $clock disconnect
        $clock connect $upstream
        lappend nets [$upstream getName]
        puts "clock gate [$gate getName] moved from [$leaf getName] to [$upstream getName]"
        if {[llength [input_loads $net]] == 0} {
            set name [$leaf getName]
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $net
            puts "leaf $name removed"
        } else {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# both edits follow the start of the incremental global route, which then
# routes the reconnected nets again
rename global_route chip_global_route
proc global_route {args} {
    set result [chip_global_route {*}$args]
    if {"-start_incremental" in $args} {
        set block [ord::get_db_block]
        foreach name [concat [restitch_lane_scan] [lift_read_gates]] {
            if {$name ni $::clock_nets && [$block findNet $name] ne "NULL"} {
                lappend ::clock_nets $name
            }
        }
    }
    return $result
}

source [file dirname [info script]]/../vtx_chip/eco.tcl
