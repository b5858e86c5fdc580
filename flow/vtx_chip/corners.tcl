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
}
