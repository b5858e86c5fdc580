# The lane instances are linked from the lane's own netlist, not its timing
# view, so paths through them are timed on their cells and wires. One mode and
# one corner per session, run by tests/flat_timing.py from the repository root.

set corner $::env(FLAT_CORNER)
set chip_netlist $::env(FLAT_CHIP_NETLIST)
set chip_spef $::env(FLAT_CHIP_SPEF)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef $::env(FLAT_LANE_SPEF)
set lanes [split [string trim $::env(FLAT_LANES)] "\n"]
set result $::env(FLAT_RESULT)
sta::set_thread_count $::env(FLAT_THREADS)

# libraries, without the lane's view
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

# both levels, linked flat
read_liberty $::env(FLAT_STUBS)

read_verilog $lane_netlist
read_verilog $chip_netlist
link_design -no_black_boxes vtx_chip

set lane_cells 0
foreach lane $lanes {
    set inside [get_cells -quiet [string map {[ \\[ ] \\]} $lane]/*]
    if {[llength $inside] == 0} {
        error "lane instance $lane holds no cells"
    }
    incr lane_cells [llength $inside]
}
puts "flat: [llength $lanes] lane instances, $lane_cells cells inside them"

# constraints before parasitics, so that the board load is timed with them
read_sdc $::env(FLAT_SDC)

# Parasitics: the chip's first, since reading it would replace the networks
# of the nets that cross a lane's edge, and each lane's then joins them there.
# Both come as copies with the coupling at the boundary nodes grounded
# (flat_timing.py), because the timer drops it at a hierarchical pin.
if {$chip_spef ne ""} {
    read_spef $chip_spef
}
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}
if {$chip_spef ne ""} {
    set_propagated_clock [all_clocks]
    report_parasitic_annotation -report_unannotated
} else {
    # The synthesized top has no clock tree, so every clock stays ideal.
    report_parasitic_annotation
}

proc in_lane {name} {
    foreach lane $::lanes {
        if {[string first $lane/ [string map {\\ {}} $name]] == 0} {
            return 1
        }
    }
    return 0
}

# A bus bit is found by its plain name, and an instance named with brackets
# only once they are escaped.
proc named {command name} {
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
        foreach object [$command -quiet $pattern] {
            if {[get_full_name $object] eq $name} {
                return $object
            }
        }
    }
    return ""
}

# worst slack and failing endpoints of each path group
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
puts "path groups: $groups"
set handle [open $result w]
foreach side {max min} check {setup hold} {
    foreach group $groups {
        set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $worst] == 0} {
            puts $handle [join [list none $check $group] "\t"]
            continue
        }

        # each search frees the paths of the one before
        set path [lindex $worst 0]
        set fields [list $check $group [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

        # first pin of the data path inside a lane, startpoint included
        set points [get_property $path points]
        if {[llength $points] == 0} {
            error "$check path of group $group has no points"
        }
        set lane_pin -
        foreach point $points {
            set name [get_full_name [get_property $point pin]]
            if {[in_lane $name]} {
                set lane_pin $name
                break
            }
        }

        # A net of the path that also reaches a lane is loaded by the lane's
        # netlist here but by its view in sign-off, so the path is timed
        # differently although it never enters the lane. Both clock paths
        # count, so the pins are taken from the full report, which lists the
        # driver of every net.
        sta::set_report_path_format full_clock_expanded
        sta::redirect_string_begin
        sta::report_path_end $path
        set text [sta::redirect_string_end]
        set names [lsort -unique [lmap {line name} [regexp -all -inline -line {\s[\^v]\s+(\S+)\s+\(} $text] {set name}]]
        if {[lsearch -exact $names [lindex $fields 4]] < 0} {
            error "$check path of group $group: endpoint not in its report"
        }
        set lane_net -
        foreach name $names {
            # a port's net is met again at its pad's pin
            set pin [named get_pins $name]
            if {$pin eq "" && [named get_ports $name] ne ""} {
                continue
            }
            if {$pin eq ""} {
                error "pin $name of the $check path of group $group not found"
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 0} {
                continue
            }
            foreach other [get_pins -of_objects $net] {
                if {[in_lane [get_full_name $other]]} {
                    set lane_net [get_full_name $other]
                    break
                }
            }
            if {$lane_net ne "-"} {
                break
            }
        }

        set failing [find_timing_paths -path_group [list $group] -path_delay $side -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]
        puts $handle [join [list path {*}$fields [llength $failing] $lane_pin $lane_net] "\t"]
    }
}
puts $handle "end"
close $handle

report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
