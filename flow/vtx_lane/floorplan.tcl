source flow/lib/setup.tcl
set build [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/vtx_lane"}]

read_verilog $build/synth.v
link_design vtx_lane
read_sdc constraints/vtx_lane.sdc
source $platform/setRC.tcl

# tie cells, then abc's buffers
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# The scan flops go in before the power grid, because scan_replace crashes on
# this kit once the grid is built.
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# outline from the cell area at the planned utilization, twice as wide as high
set utilization 0.52
set row_height 3.78
set site_width 0.48
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {ceil(sqrt($core_area / 2.0) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
# The outline is frozen at the one that these rules gave the lane without clock
# gates (206,341 um2 of cells), since the chip's floorplan and pad ring follow it.
set core_width 889.92
set core_height 446.04
if {[info exists ::env(LANE_CORE)]} {
    lassign $::env(LANE_CORE) core_width core_height
}
set margin 7.56
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "lane outline: cell area %.0f um2, core %.2f x %.2f um" $cell_area $core_width $core_height]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source $platform/tapcell.tcl

# Pins go on the north edge, which faces the crossbar row and, above it, the
# free column that brings the pairs down. Results leave at the west end toward
# the banks, tracks enter at the east end under the column.
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}
set die_width [expr {$core_width + 2 * $margin}]
set west [expr {0.3 * $die_width}]
set east [expr {0.45 * $die_width}]
set_io_pin_constraint -pin_names [concat [port_names out_*] [port_names scan_*]] \
    -region top:0-$west
set_io_pin_constraint -pin_names [concat [port_names cfg_*] [port_names clk] [port_names rst_n]] \
    -region top:$west-$east
set_io_pin_constraint -pin_names [concat [port_names in_*]] \
    -region top:$east-$die_width
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

report_design_area
write_db $build/floorplan.odb
