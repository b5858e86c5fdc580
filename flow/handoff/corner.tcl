# One corner a session: with several corners loaded, write_timing_model gives
# every view the slow corner's delays.
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set work $out/work
set role [lindex [split $corner _] 0]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set folder [expr {$level eq "vtx_chip" ? $out : "$out/vtx_lane"}]

# libraries
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
if {$level eq "vtx_chip"} {
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $role].lib

    # the kit's fast SRAM views are characterized at -55 C, the nearest to -40 C
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $role]
    foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
    read_liberty $out/vtx_lane/vtx_lane_$role.lib
}
read_db $::env(HANDOFF_DB)

# The kit's rules are nominal, and the slow and fast corners take their
# capacitance times 1.12 and 0.88, as at sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $role]
adjust_rc -cc_factor $scale -gndc_factor $scale
set spef [expr {$role eq "typ" ? "$work/${level}_typ.spef" : "$folder/${level}_$role.spef"}]
write_spef $spef

# timing model of the functional mode on the extracted wires
if {$level eq "vtx_chip"} {
    set ::clock_tree_built 1
    read_sdc $out/vtx_chip_func.sdc
    read_spef $spef
    report_parasitic_annotation
    puts "worst setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

    # A clock generated on an output port would give that port arcs from
    # itself, which readers drop. Without it, the port's arcs start at the
    # master clock's pin, as the stream outputs' do.
    foreach clock [all_clocks] {
        set on_port [lmap pin [get_property $clock sources] { $pin is_top_level_port }]
        if {[$clock is_generated] && 1 in $on_port} {
            delete_generated_clock $clock
        }
    }
    write_timing_model -library_name vtx_chip_$role -cell_name vtx_chip $out/vtx_chip_$role.lib
}
