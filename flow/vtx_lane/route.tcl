source flow/vtx_lane/corners.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/vtx_lane.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir $build/reports

# Signals stay on Metal2 to Metal5, below the TopMetal1 supply pins. The lower
# layers keep most of their room, which halves detailed routing here.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global route:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair works on the global route's estimates, which read the reset tree
# about 0.4 ns faster and long nets' slew up to a third lower than extraction at
# maximum RC does, so it keeps margins on both. Gated flops clock up to 0.16 ns
# ahead of the mean, which the reset's recovery margin covers too.
repair_design -slew_margin 40 -cap_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.6 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt

# antennas
repair_antennas -iterations 5
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.rpt

# judged here, before detailed routing
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $build/reports/grt_hold.rpt
puts "global route, slow corner setup:"
report_checks -path_delay max -scenes slow -format slack_only -digits 3
puts "global route, fast corner hold:"
report_checks -path_delay min -scenes fast -format slack_only -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_guides $build/route.guide
write_db $build/grt.odb

# Plain fill goes in before the router, which then routes clean around it.
# Decap cells are left out, because they break Metal1 spacing on this kit.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# detailed route, with antenna repair until the rules hold
set route_args [list -output_drc $build/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -iterations 5
    filler_placement $fillers
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/route_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets remain"
}
report_design_area
write_db $build/route.odb
