# A port register takes its D input from an input port, or drives an output
# port, through at most two logic cells, where buffers, inverters, delay cells
# and pads do not count. One mode and one corner per session, run by
# tests/port_skew.py from the repository root.

set corner $::env(SKEW_CORNER)
set result $::env(SKEW_RESULT)
set_thread_count $::env(SKEW_THREADS)

# libraries of the corner
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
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
read_liberty $platform_lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $kit_lib/sg13g2_io/lib/sg13g2_io_${io_corner}.lib
foreach sram $srams {
    read_liberty $kit_lib/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}
foreach view [split [string trim $::env(SKEW_BLOCK_LIBS)]] {
    read_liberty $view
}

# database and constraints
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
if {$::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# cells that add no logic level
proc is_free {cell} {
    set master [get_property $cell ref_name]
    return [regexp {^sg13g2_(buf|inv|dlygate|IOPad|antenna)} $master]
}

# macros, hardened blocks and clock gates end a path
proc is_end {cell} {
    set master [get_property $cell ref_name]
    return [expr {![string match sg13g2_* $master] || [regexp {gcp} $master]}]
}

# a pin held by case analysis
proc is_constant {pin} {
    return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# the leaf pins on the net of a pin or port
proc connected {pin} {
    set pins {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_leaf]} {
            lappend pins $other
        }
    }
    $iterator finish
    return $pins
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set max_levels 2

# input ports forward to D pins
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_sources [get_full_name $source] 1
    }
}
set found {}
foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {[dict exists $clock_sources $port_name]} continue
    set visited {}
    set queue [list [list [sta::get_port_pin $port] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item driver level
        foreach pin [connected $driver] {
            set pin_name [get_full_name $pin]
            if {![$pin is_load] || [dict exists $visited $pin_name] || [is_constant $pin]} continue
            dict set visited $pin_name 1
            set cell [$pin instance]
            set cell_name [get_full_name $cell]
            if {[dict exists $registers $cell_name]} {
                if {[get_property $pin lib_pin_name] eq "D"} {
                    dict set found [list $port_name $cell_name] in
                }
                continue
            }
            if {[is_end $cell]} continue
            set next [expr {[is_free $cell] ? $level : $level + 1}]
            if {$next > $max_levels} continue
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend queue [list $output $next]
            }
        }
    }
}

# output ports back to register outputs
foreach port [all_outputs] {
    set port_name [get_full_name $port]
    set visited {}
    set queue [list [list [sta::get_port_pin $port] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item load level
        foreach pin [connected $load] {
            set pin_name [get_full_name $pin]
            if {![$pin is_driver] || [dict exists $visited $pin_name] || [is_constant $pin]} continue
            dict set visited $pin_name 1
            set cell [$pin instance]
            set cell_name [get_full_name $cell]
            if {[dict exists $registers $cell_name]} {
                dict set found [list $port_name $cell_name] out
                continue
            }
            if {[is_end $cell]} continue
            set next [expr {[is_free $cell] ? $level : $level + 1}]
            if {$next > $max_levels} continue
            foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {![is_constant $input]} {
                    lappend queue [list $input $next]
                }
            }
        }
    }
}

# Latency of the clock edge that a register samples on. Every register of the
# kit samples on a rising CLK pin, so the rising arrival less the source edge
# time is the insertion delay, also behind a clock inverter.
set falling {}
foreach cell [all_registers -fall_clock [all_clocks] -cells] {
    dict set falling [get_full_name $cell] 1
}
set handle [open $result w]
dict for {key direction} $found {
    lassign $key port_name cell_name
    set cell [get_cells $cell_name]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
        error "$cell_name has [llength $clock_pins] register clock pins"
    }
    set clock_pin [lindex $clock_pins 0]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] == 0} {
        puts $handle [join [list register $port_name $direction $cell_name none 0 0] "\t"]
        continue
    }
    foreach clock $clocks {
        set edge [sta::time_sta_ui [$clock time [expr {[dict exists $falling $cell_name] ? "fall" : "rise"}]]]
        set late [expr {[get_property $clock_pin arrival_max_rise] - $edge}]
        set early [expr {[get_property $clock_pin arrival_min_rise] - $edge}]
        puts $handle [join [list register $port_name $direction $cell_name [get_name $clock] \
            [format %.4f $early] [format %.4f $late]] "\t"]
    }
}

# core utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set micron [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts $handle [join [list area core [expr {$core_area / $micron}]] "\t"]
puts $handle [join [list area cells [expr {$cell_area / $micron}]] "\t"]
puts $handle [join [list area macros [expr {$macro_area / $micron}]] "\t"]
puts $handle [join [list area fill [expr {$fill_area / $micron}]] "\t"]
puts $handle "end"
close $handle
puts "port registers: [dict size $found] port and register pairs"
