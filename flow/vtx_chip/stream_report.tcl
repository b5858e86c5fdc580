# The stream outputs are timed against tx_clk at its pin. With both corners in
# one session that generated clock takes the slow latency at the fast corner
# too, so each corner is judged in a session of its own, as sign-off does.
set corner $::env(FLOW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set chip_build [expr {[info exists ::env(CHIP_BUILD)] ? $::env(CHIP_BUILD) : "build/vtx_chip"}]
set lane_build [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/vtx_lane"}]
set reports $chip_build/reports
file mkdir $reports

# one corner's views
switch $corner {
    slow {
        set cells sg13g2_stdcell_slow_1p08V_125C
        set pads sg13g2_io_slow_1p08V_3p0V_125C
        set memories slow_1p08V_125C
    }
    fast {
        set cells sg13g2_stdcell_fast_1p32V_m40C
        set pads sg13g2_io_fast_1p32V_3p6V_m40C
        set memories fast_1p32V_m55C
    }
    default {
        error "FLOW_CORNER must be slow or fast, not $corner"
    }
}
read_liberty $platform/lib/$cells.lib
read_liberty $io_dir/lib/$pads.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$memories.lib
}
read_liberty $lane_build/vtx_lane_$corner.lib

read_db $chip_build/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $chip_build/final_$corner.spef

# stream outputs
set stream_outputs [get_ports {tx_data[*] tx_valid}]
set report $reports/stream_$corner.rpt
report_checks -path_delay max -to $stream_outputs -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -to $stream_outputs -format full_clock_expanded -digits 3 >> $report
report_clock_latency -clock tx_clk -digits 3 >> $report

set handle [open $reports/stream_$corner.txt w]
foreach port $stream_outputs {
    set name [get_full_name $port]
    foreach kind {setup hold} property {slack_max slack_min} {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "$name has no $kind check at the $corner corner"
        }
        puts $handle "$corner $kind $name [format %.3f $slack]"
    }
}
close $handle
