# The tree of one clock is traced from its port through the pad, cell by cell,
# and every cell and sink is written with its place and its late and early
# arrival at one corner. Run by tests/clock_tree.py from the repository root.

set corner $::env(TREE_CORNER)
set clock_name $::env(TREE_CLOCK)
set result $::env(TREE_RESULT)
set_thread_count $::env(TREE_THREADS)

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
if {$corner eq "slow"} {
    set cell_corner slow_1p08V_125C
    set io_corner slow_1p08V_3p0V_125C
    set sram_corner slow_1p08V_125C
} elseif {$corner eq "fast"} {
    set cell_corner fast_1p32V_m40C
    set io_corner fast_1p32V_3p6V_m40C
    # the SRAM views are characterized at -55 C, the nearest to -40 C in the kit
    set sram_corner fast_1p32V_m55C
} else {
    error "unknown corner $corner"
}
read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $kit_lib/sg13g2_io/lib/sg13g2_io_${io_corner}.lib
foreach sram $srams {
    read_liberty $kit_lib/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}
foreach view [split [string trim $::env(TREE_BLOCK_LIBS)]] {
    read_liberty $view
}

# database, constraints and parasitics
read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
} elseif {$::env(TREE_ESTIMATE) eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
# Timing is brought up to date before the first property is read, which
# otherwise can meet a timing graph that the estimate has not rebuilt.
report_worst_slack -max -digits 3

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] != 1} {
    error "clock $clock_name not found"
}
set period [get_property $clock period]
set sources [get_property $clock sources]
if {[llength $sources] != 1} {
    error "clock $clock_name has [llength $sources] sources, one port expected"
}
set port_net [[$block findBTerm [get_full_name [lindex $sources 0]]] getNet]
if {$port_net eq "NULL"} {
    error "clock port [get_full_name [lindex $sources 0]] has no net"
}

# the input pad on the port's net is the root
set root NULL
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isInOut]} {
        set root [$iterm getInst]
    }
}
if {$root eq "NULL"} {
    error "no pad on the net of clock port [$port_net getName]"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc pin_of {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centre {inst} {
    global micron
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# routed length where the net has wires, else half the perimeter of its pins
proc net_length {net} {
    global micron
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        set length 0
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {![$shape isVia]} {
                    incr length [$shape getLength]
                }
            }
        }
        return [list [expr {$length / $micron}] routed]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return {0.0 none}
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $micron}] estimate]
}

proc carries_clock {pin} {
    global clock_name
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $clock_name} {
            return 1
        }
    }
    return 0
}

proc arrival {pin edge} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    foreach value [list $late $early] {
        if {![string is double -strict $value] || [string match -nocase *inf* $value] || abs($value) > 1e6} {
            return {}
        }
    }
    return [list $late $early]
}

set handle [open $result w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $handle [join [list box die [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] "\t"]
puts $handle [join [list box core [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] \
    [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]] "\t"]
puts $handle [join [list clock $clock_name $period] "\t"]

# Breadth first from the pad. A node is a cell that passes the clock on; its
# inversion count decides which source edge a sink's rising pin belongs to.
set queue [list [list $root root 0]]
set seen {}
set blocked 0
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item inst parent inversions
    set out [output_iterm $inst]
    if {$out eq "NULL"} {
        error "clock cell [$inst getName] drives no net"
    }
    set out_pin [pin_of $out]
    set master [[$inst getMaster] getName]
    set edge [expr {$inversions % 2 ? "fall" : "rise"}]
    set times [arrival $out_pin $edge]
    if {$times eq {}} {
        error "no arrival at [get_full_name $out_pin]"
    }
    lassign [centre $inst] x y
    set net [$out getNet]
    lassign [net_length $net] length source
    set loads 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $out || ![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_master [$load getMaster]
        set name [$load getName]
        set pin [pin_of $iterm]
        incr loads
        if {[$load_master isBlock]} {
            set kind [expr {[string match RM_IHPSG13_* [$load_master getName]] ? "sram" : "block"}]
        } elseif {[regexp {gcp} [$load_master getName]]} {
            set kind gate
        } elseif {[llength $pin] && [get_property $pin is_register_clock]} {
            set kind register
        } else {
            set kind cell
        }
        if {$kind in {gate cell}} {
            set load_out [output_iterm $load]
            if {$load_out eq "NULL" || ![carries_clock [pin_of $load_out]]} {
                incr blocked
                continue
            }
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {$kind eq "gate"} {
                set offset [expr {$inversions % 2 ? $period / 2.0 : 0.0}]
                set gate_times [arrival $pin rise]
                if {$gate_times eq {}} {
                    error "no arrival at clock gate pin [get_full_name $pin]"
                }
                lassign $gate_times late early
                lassign [centre $load] gate_x gate_y
                set enable_slack [get_property [get_pins "[get_full_name [get_cells -of_objects $pin]]/GATE"] slack_max]
                if {$enable_slack eq "" || $enable_slack eq "INF"} {
                    error "no setup slack at the enable of clock gate $name"
                }
                puts $handle [join [list gate $name [$load_master getName] [format %.2f $gate_x] \
                    [format %.2f $gate_y] [$inst getName] [format %.4f [expr {$late - $offset}]] \
                    [format %.4f [expr {$early - $offset}]] [format %.4f $enable_slack]] "\t"]
            }
            set step [expr {[regexp {^sg13g2_inv} [$load_master getName]] ? 1 : 0}]
            lappend queue [list $load $inst [expr {$inversions + $step}]]
            continue
        }
        if {![carries_clock $pin]} {
            incr blocked
            continue
        }
        set sink_edge [expr {$inversions % 2 ? "fall" : "rise"}]
        set offset [expr {$inversions % 2 ? $period / 2.0 : 0.0}]
        set sink_times [arrival $pin rise]
        if {$sink_times eq {}} {
            error "no arrival at sink [get_full_name $pin]"
        }
        lassign $sink_times late early
        lassign [centre $load] sink_x sink_y
        if {$kind in {sram block}} {
            # the pin itself, not the macro's centre
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {$found} {
                set sink_x [expr {$pin_x / $micron}]
                set sink_y [expr {$pin_y / $micron}]
            }
        }
        puts $handle [join [list sink [get_full_name $pin] $kind [$load_master getName] \
            [format %.2f $sink_x] [format %.2f $sink_y] [$inst getName] $sink_edge \
            [format %.4f [expr {$late - $offset}]] [format %.4f [expr {$early - $offset}]]] "\t"]
    }
    lassign $times late early
    puts $handle [join [list node [$inst getName] $master [format %.2f $x] [format %.2f $y] \
        [expr {$parent eq "root" ? "-" : [$parent getName]}] $edge [format %.4f $late] \
        [format %.4f $early] [$net getName] $loads [format %.1f $length] $source] "\t"]
}
puts $handle [join [list blocked $blocked] "\t"]

# every SRAM clock pin in the design, with the clocks it carries
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_* $master]} continue
    foreach pin_name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        set pin [pin_of $iterm]
        if {![llength $pin]} {
            error "SRAM pin [$inst getName]/$pin_name not found in the timer"
        }
        set clocks {}
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
        puts $handle [join [list sram_pin [get_full_name $pin] $master \
            [expr {$net eq "NULL" ? "-" : [$net getName]}] \
            [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}]] "\t"]
    }
}

# scan enable source, the pad's output unless a net is named
if {$::env(TREE_SCAN_ENABLE_NET) ne ""} {
    set enable_net [$block findNet $::env(TREE_SCAN_ENABLE_NET)]
    if {$enable_net eq "NULL"} {
        error "scan enable net $::env(TREE_SCAN_ENABLE_NET) not found"
    }
    set enable_from "named net"
} else {
    set enable_pad [$block findInst u_pad_scan_en]
    if {$enable_pad eq "NULL"} {
        error "scan enable pad u_pad_scan_en not found"
    }
    set enable_net [[$enable_pad findITerm p2c] getNet]
    if {$enable_net eq "NULL"} {
        error "scan enable pad u_pad_scan_en drives no net"
    }
    set enable_from "u_pad_scan_en/p2c"
}
puts $handle [join [list scan_enable [$enable_net getName] $enable_from] "\t"]

# Every clock gate in the design, on this clock or not, is followed back from
# its test enable through buffers and delay cells to the scan enable net.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?lgcp_} $master]} continue
    set buffers 0
    set verdict enabled
    set detail -
    set test_pin [$inst findITerm SCE]
    if {$test_pin eq "NULL"} {
        set verdict "no test input"
        set net NULL
    } else {
        set net [$test_pin getNet]
    }
    while {$verdict eq "enabled"} {
        if {$net eq "NULL"} {
            set verdict unconnected
            break
        }
        if {[$net getId] == [$enable_net getId]} break
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend drivers $iterm
            }
        }
        if {[llength [$net getBTerms]] || [llength $drivers] != 1} {
            set verdict "driven by [llength $drivers] cells and [llength [$net getBTerms]] ports"
            set detail [$net getName]
            break
        }
        set driver [[lindex $drivers 0] getInst]
        set driver_master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate)} $driver_master]} {
            set verdict "driven by $driver_master"
            set detail [$driver getName]
            break
        }
        incr buffers
        if {$buffers > 64} {
            set verdict "more than 64 buffers deep"
            set detail [$net getName]
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    puts $handle [join [list enable [$inst getName] $master $verdict $buffers $detail] "\t"]
}
puts $handle "end"
close $handle
puts "clock tree of $clock_name: [expr {[dict size $seen] + 1}] cells written to $result"
