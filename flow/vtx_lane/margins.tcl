# Setup and hold margins of the lane's inputs with its own OCV, for the check
# arcs of its views. The model writer sets the derates aside, and it counts
# the budget's driving cell into every check, which the chip then counts again
# behind its own driver. Here the derates stay, and each input is driven by
# a slew alone.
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

# clock's edge, as the views take it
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

# Each margin is timed at a range of slews at the input, since the chip's
# hold buffers give some lane pins over 1 ns of slew, and the lane's input
# buffers take several times their nominal delay there.
set slews {0.02 0.1 0.3 0.6 1.0 1.6}
set timed {}
foreach port $data_inputs {
    foreach edge {rise fall} {
        # an edge that reaches no register reads a slack of zero
        if {[llength [find_timing_paths -${edge}_from $port -path_delay min_max]]} {
            lappend timed [list $port $edge]
        }
    }
}
set period [get_property [get_clocks clk] period]
set handle [open $build/vtx_lane_$role.margins w]
foreach slew $slews {
    set_input_transition $slew $data_inputs
    foreach entry $timed {
        lassign $entry port edge
        set pin [sta::get_port_pin $port]
        puts $handle [format "%s\t%s\t%s\t%.5f\t%.5f" [get_full_name $port] $edge $slew \
            [expr {$period - [get_property $pin slack_max_$edge]}] [expr {-[get_property $pin slack_min_$edge]}]]
    }
}
close $handle
