source flow/vtx_lane/corners.tcl

read_db $build/place.odb
read_sdc constraints/vtx_lane.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The chains are stitched after the ports are buffered, so each scan input
# gets its buffer here, at its pin, before the tree legalizes the new cells.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    if {![regexp {^scan_in\[(\d+)\]$} $name -> chain]} continue
    set port_net [$bterm getNet]
    set chain_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $chain_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $chain_net
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [$pin xMin] [expr {[$core yMax] - [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
}

# Liberty's fanout limit of 8 holds on the clock nets too, so leaf clusters
# take at most 8 flops and the trunk is buffered every 100 um.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -repair_clock_nets -dont_use_dummy_load
report_cts

# The port delays count from the mean arrival at the registers, which exists
# only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/vtx_lane.sdc

# gated leaves and register tree
set_propagated_clock [all_clocks]
source flow/lib/gated_tree.tcl
rebuild_gated_leaves sg13g2_buf_4 300
resize_leaf_buffers sg13g2_buf_4
balance_register_trees sg13g2_buf_4 0.12 0.06

# clock entry buffer
# The clock wire from the pin to the tree's root runs about 400 um, which a
# timing view cannot show at the pin. A buffer beside the pin leaves the pin
# one buffer input, which the view states exactly, and the wire behind it.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set entry_master [[ord::get_db] findMaster sg13g2_buf_8]
set entry [odb::dbInst_create $block $entry_master clk_entry]
set entry_net [odb::dbNet_create $block clk_entry_net]
$entry_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $entry_net
}
[$entry findITerm A] connect $clock_net
[$entry findITerm X] connect $entry_net
set pin [$clock_port getBBox]
set core [$block getCoreArea]
$entry setLocation [$pin xMin] [expr {[$core yMax] - [$entry_master getHeight]}]
$entry setPlacementStatus PLACED

global_connect
detailed_placement
estimate_parasitics -placement
puts "after the tree:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# setup, then hold at the fast corner
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $build/reports/cts_hold.rpt
report_clock_skew -digits 3
foreach corner {slow fast} {
    puts "corner $corner:"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/cts.odb
