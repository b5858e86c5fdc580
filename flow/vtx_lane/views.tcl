# One corner a session: with several corners loaded, every view would get the
# slow corner's clock-to-output and hide hold at the top.
source flow/lib/setup.tcl
set build [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/vtx_lane"}]
set stage [expr {[info exists ::env(LANE_VIEW_STAGE)] ? $::env(LANE_VIEW_STAGE) : "place"}]
set role [lindex [split $corner _] 0]

read_db $build/$stage.odb
set lane_views 1
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc constraints/vtx_lane.sdc
source $platform/setRC.tcl
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    # The extracted values reach the timer only through a SPEF. The kit's rules
    # are nominal, and the slow and fast views take their capacitance times
    # 1.12 and 0.88, as sign-off does.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $role]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $build/views_$role.spef
    read_spef $build/views_$role.spef
}

# clock edge at the pin
# The chip drives each lane's clock pin from a buf_8 beside it, whose edge at
# about 12 fF of load takes these slews. The entry buffer's delay depends on
# them, and the chip's views check holds the layout to them.
set clock_slews {slow 0.040 typ 0.026 fast 0.018}
set_input_transition [dict get $clock_slews $role] [get_ports clk]
if {$role eq "slow"} {
    set handle [open $build/views_clock_slew.txt w]
    dict for {name slew} $clock_slews {
        puts $handle "$name $slew"
    }
    close $handle
}

write_timing_model -library_name vtx_lane_$role -cell_name vtx_lane $build/vtx_lane_$role.model.lib
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/vtx_lane.lef
}
