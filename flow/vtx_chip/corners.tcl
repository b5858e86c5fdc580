# Repair sees setup at the slow corner and hold at the fast one only with both
# libraries in the session.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set chip_build [expr {[info exists ::env(CHIP_BUILD)] ? $::env(CHIP_BUILD) : "build/vtx_chip"}]
set lane_build [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/vtx_lane"}]
set reports $chip_build/reports
file mkdir $reports

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_liberty -corner slow $lane_build/vtx_lane_slow.lib
read_liberty -corner fast $lane_build/vtx_lane_fast.lib

# constraints once the tree is built
# The stream outputs are timed against tx_clk at its pin, and with both corners
# loaded that clock's latency mixes them (a fast strobe against slow data). They
# are judged at sign-off, one corner a session, and are left out of repair here.
proc read_routed_constraints {} {
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    set_false_path -to [get_ports {tx_data[*] tx_valid}]
    lane_margins
}

# margins at the lane boundary
# The lanes' timing views leave out the slew at their clock pin and the OCV
# inside them, and read up to 0.35 ns too much hold and 0.22 ns too much setup
# against flat timing of both netlists (run C13). Repair holds 0.35 ns more
# hold uncertainty at the lanes' clock pins than the constraints' 0.05, and a
# late derate of 1.11 on the lanes' arcs in place of 1.05. Sign-off and the
# hand-off constraints carry neither.
proc lane_margins {} {
    set lanes 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "vtx_lane"} continue
        set cell [get_cells [$inst getName]]
        set pin [get_pins [$inst getName]/clk]
        if {[llength $cell] != 1 || [llength $pin] != 1} {
            error "lane [$inst getName] not found in the timer"
        }
        set_timing_derate -late -cell_delay 1.11 $cell
        set_clock_uncertainty -hold 0.40 $pin
        incr lanes
    }
    if {$lanes == 0} {
        error "no lane instance for the boundary margins"
    }
}
