source [file dirname [info script]]/corners.tcl
read_db $chip_build/cts.odb
read_routed_constraints
source $platform/setRC.tcl

# wire estimates fitted to extraction
# The platform's layer values read long Metal5 nets at about half of their
# extracted capacitance and every layer at five times its resistance (run C21,
# 15,572 routed nets), so repair here missed weak drivers on long nets that the
# extracted layout then showed 1.7 ns late. The values below follow the fit, with
# the extraction's corner factors of 1.12 and 0.88 on capacitance.
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer capacitance} {Metal2 1.69E-04 Metal3 1.54E-04 Metal4 1.41E-04 Metal5 1.56E-04} {
        set_layer_rc -corner $corner -layer $layer -resistance 4.4E-04 -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 2.0E-02
    }
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Signals stay on Metal2 to Metal5, under the TopMetal supply grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# antenna diodes at the lanes
# The lanes' abstracts carry no antenna values, so a net that crosses a lane's
# edge can break the rule in the layout while check_antennas passes. A diode
# goes beside every lane input and beside every gate that a lane output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master lane_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "vtx_lane"} continue
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] eq $lane || ![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "lane antenna diodes: $diodes"
global_connect
detailed_placement

# global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global route:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair works on the global route's estimates, which read long nets' slew
# lower than extraction at maximum RC does, so it keeps margins on both.
repair_design -slew_margin 40 -cap_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.2 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# antennas
repair_antennas -iterations 5
global_connect
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt

# judged here, before detailed routing
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/grt_hold.rpt
puts "global route, slow corner setup:"
report_checks -path_delay max -scenes slow -format slack_only -digits 3
puts "global route, fast corner hold:"
report_checks -path_delay min -scenes fast -format slack_only -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $chip_build/grt.odb

if {[info exists ::env(STOP_AT_GLOBAL_ROUTE)]} {
    exit
}

# Plain fill goes in before the router, which then routes clean around it.
# Decap cells are left out, because they break Metal1 spacing on this kit.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# detailed route, with antenna repair until the rules hold
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -iterations 5
    filler_placement $fillers
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets remain"
}
report_design_area
write_db $chip_build/route.odb
