source flow/lib/setup.tcl
set build [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/vtx_lane"}]

read_db $build/pdn.odb
read_sdc constraints/vtx_lane.sdc
source $platform/setRC.tcl

# cells that only the RTL places, and those the platform keeps out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# routing layers, with room on the crowded lower layers
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# port buffers keep the pins off the internal loads
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_4

# global placement
if {[catch {global_placement -timing_driven -density 0.65 -skip_io} message]} {
    puts "timing-driven placement failed ($message), placing for wire length"
    global_placement -density 0.65 -skip_io
}

# scan chains, stitched by location
source flow/lib/scan_stitch.tcl
source flow/lib/gate_clusters.tcl

# port buffers beside their pins
# The views state a pin exactly only where it meets one buffer, with the
# lane's own wire behind that buffer. Left to the placer, the buffer of
# scan_out[0] sat 650 um of wire from its pin, which the views lump into the
# pin. Scan outputs drive the chip's wire like the data outputs, so they get
# the same buf_4.
set block [ord::get_db_block]
set core [$block getCoreArea]
set output_master [[ord::get_db] findMaster sg13g2_buf_4]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output|scan_out_buffer_)[0-9]+$} [$inst getName]]} continue
        if {[string match scan_out_buffer_* [$inst getName]]} {
            $inst swapMaster $output_master
        }
        set master [$inst getMaster]
        set pin [$bterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "port buffers beside their pins: $moved"

# electrical and setup repair at the slow corner
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
puts "before setup repair:"
report_worst_slack -max -digits 3
report_tns -digits 3
repair_timing -setup -skip_last_gasp

# legal placement, with the new buffers on the supplies
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# reports at the slow corner, ideal clock
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build/reports/place_hold.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/place.odb
