# One mode, corner and way of timing per session, run by tests/lane_views.py
# from the repository root. The view way links each lane instance to its timing
# view, the flat way to the lane's netlist and wires, as in flat_timing.tcl.

set way $::env(VIEWS_WAY)
set corner $::env(VIEWS_CORNER)
set lanes [split [string trim $::env(VIEWS_LANES)] "\n"]
set ports [split [string trim $::env(VIEWS_PORTS)] "\n"]
set result $::env(VIEWS_RESULT)
sta::set_thread_count $::env(VIEWS_THREADS)

# libraries
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
if {$corner eq "slow"} {
    read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $kit_lib/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    set sram_corner slow_1p08V_125C
} elseif {$corner eq "fast"} {
    read_liberty $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $kit_lib/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    # the SRAM views are characterized at -55 C, the nearest to -40 C in the kit
    set sram_corner fast_1p32V_m55C
} else {
    error "unknown corner $corner"
}
foreach sram $srams {
    read_liberty $kit_lib/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}
read_liberty $::env(VIEWS_STUBS)

# design
if {$way eq "view"} {
    read_liberty $::env(VIEWS_LIBERTY)
} elseif {$way eq "flat"} {
    read_verilog $::env(VIEWS_LANE_NETLIST)
} else {
    error "unknown way of timing $way"
}
read_verilog $::env(VIEWS_CHIP_NETLIST)
link_design -no_black_boxes vtx_chip

foreach lane $lanes {
    set instance [sta::find_instance $lane]
    if {$instance eq "NULL" || $instance eq ""} {
        error "no lane instance $lane"
    }
    set leaf [$instance is_leaf]
    if {($way eq "view") != $leaf} {
        error "lane instance $lane is linked [expr {$leaf ? {to a view} : {as a netlist}}] in the $way session"
    }
}

# constraints before parasitics, so that the board load is timed with them
read_sdc $::env(VIEWS_SDC)

# The chip's parasitics come first, since reading them would replace the
# networks of the nets that cross a lane's edge. The flat way reads copies
# with the coupling at the boundary nodes grounded (lane_views.py).
read_spef $::env(VIEWS_CHIP_SPEF)
if {$way eq "flat"} {
    foreach lane $lanes {
        read_spef -path $lane $::env(VIEWS_LANE_SPEF)
    }
}
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated

sta::find_requireds

proc slack_of {pin side} {
    set value [get_property $pin slack_$side]
    if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e9} {
        return ""
    }
    return $value
}

proc worst {pins side} {
    set slack ""
    set where ""
    foreach pin $pins {
        set value [slack_of $pin $side]
        if {$value ne "" && ($slack eq "" || $value < $slack)} {
            set slack $value
            set where [get_full_name $pin]
        }
    }
    return [list $slack $where]
}

proc logic_value {pin} {
    set value [sta::pin_sim_logic_value $pin]
    return [expr {$value eq "X" || $value eq "" ? "-" : $value}]
}

# Each row gives the slacks and the pins they were read at. The flat way reads
# the leaf pins across the lane's edge, lane-side loads for an input and
# chip-side loads for an output.
set handle [open $result w]
foreach lane $lanes {
    foreach entry $ports {
        lassign $entry port direction
        set name $lane/$port
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no pin $name"
        }
        if {$way eq "view"} {
            set pins [list $pin]
        } elseif {$direction eq "input"} {
            # The lane's own net behind the pin, since a chip net can enter a
            # lane through two pins (a scan input and a data input).
            set inner [sta::find_net $name]
            if {$inner eq "NULL" || $inner eq ""} {
                error "no net $name inside the lane"
            }
            set pins {}
            set iterator [$inner pin_iterator]
            while {[$iterator has_next]} {
                set other [$iterator next]
                if {[$other is_leaf] && [$other is_load]} {
                    lappend pins $other
                }
            }
            $iterator finish
        } else {
            set pins {}
            set iterator [$pin connected_pin_iterator]
            while {[$iterator has_next]} {
                set other [$iterator next]
                if {![$other is_leaf] || ![$other is_load]} {
                    continue
                }
                if {![string equal -length [string length $lane/] $lane/ [get_full_name $other]]} {
                    lappend pins $other
                }
            }
            $iterator finish
        }
        lassign [worst $pins max] setup setup_at
        lassign [worst $pins min] hold hold_at
        set value [logic_value $pin]
        foreach other $pins {
            if {$value eq "-"} {
                set value [logic_value $other]
            }
        }
        # total capacitance of the chip net at the pin, in pF
        set net [get_nets -quiet -of_objects $pin]
        set capacitance -
        if {[llength $net] == 1} {
            set capacitance [format %.6f [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]]
        }
        puts $handle [join [list pin $lane $port $direction [llength $pins] $value \
            [expr {$setup eq "" ? "-" : $setup}] [expr {$setup_at eq "" ? "-" : $setup_at}] \
            [expr {$hold eq "" ? "-" : $hold}] [expr {$hold_at eq "" ? "-" : $hold_at}] $capacitance] "\t"]
    }

    # extracted clock edge at the lane's clock pin
    if {$way eq "view"} {
        set clock [sta::find_pin $lane/clk]
        puts $handle [join [list slew $lane [get_property $clock slew_max_rise] \
            [get_property $clock slew_max_fall]] "\t"]
    }
}
puts $handle "end"
close $handle
