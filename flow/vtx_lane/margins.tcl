# Setup and hold margins of the lane's inputs with its own OCV, for the check
# arcs of its views. The model writer sets the derates aside, and it counts
# the budget's driving cell into every check, which the chip then counts again
# behind its own driver. Here the derates stay, and each input is driven by
# the slew alone that the driving cell gave it in views.tcl.
source flow/lib/setup.tcl
set build [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/vtx_lane"}]
set stage [expr {[info exists ::env(LANE_VIEW_STAGE)] ? $::env(LANE_VIEW_STAGE) : "place"}]
set role [lindex [split $corner _] 0]

read_db $build/$stage.odb
set lane_views 1
if {$stage ne "place"} {
    set ::clock_tree_built 1
}

# the constraints without their driving cells
rename set_driving_cell set_driving_cell_of_sta
proc set_driving_cell {args} {}
read_sdc constraints/vtx_lane.sdc
rename set_driving_cell ""
rename set_driving_cell_of_sta set_driving_cell
source $platform/setRC.tcl
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    read_spef $build/views_$role.spef
}

# input slews and the clock's edge, as the views take them
set handle [open $build/vtx_lane_$role.slews]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name max_rise max_fall min_rise min_fall
    set port [get_ports $name]
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
}
close $handle
set handle [open $build/views_clock_slew.txt]
set clock_slews [read $handle]
close $handle
set_input_transition [dict get $clock_slews $role] [get_ports clk]

# inputs at the clock's edge, uncertainty and outputs set aside
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
unset_input_delay $data_inputs
set_input_delay 0 -clock clk $data_inputs
set_clock_uncertainty 0 [get_clocks clk]
set_false_path -to [all_outputs]

set period [get_property [get_clocks clk] period]
set handle [open $build/vtx_lane_$role.margins w]
foreach port $data_inputs {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
        # an edge that reaches no register reads a slack of zero
        if {![llength [find_timing_paths -${edge}_from $port -path_delay min_max]]} continue
        set setup_slack [get_property $pin slack_max_$edge]
        set hold_slack [get_property $pin slack_min_$edge]
        puts $handle [format "%s\t%s\t%.5f\t%.5f" [get_full_name $port] $edge \
            [expr {$period - $setup_slack}] [expr {-$hold_slack}]]
    }
}
close $handle
