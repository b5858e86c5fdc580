# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows inside the seal ring and bond pads
set seal_ring 70.0
set bond_pad 70.0
# The platform's pad view has no corner site, so one is made at the corner cell's size.
make_fake_io_site -name vtx_corner_site -width 180 -height 180
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site vtx_corner_site \
    -offset [expr {$seal_ring + $bond_pad}]

# pad order: bottom and top edges left to right, side edges bottom to top
set pads(IO_SOUTH) {
    u_pad_iovss_b0 u_pad_iovdd_b0 u_pad_rx_clk u_pad_rx_valid
    u_pad_rx_data_0 u_pad_rx_data_1 u_pad_rx_data_2 u_pad_rx_data_3 u_pad_rx_data_4 u_pad_rx_data_5
    u_pad_rx_data_6 u_pad_rx_data_7 u_pad_rx_data_8 u_pad_rx_data_9 u_pad_rx_data_10 u_pad_rx_data_11
    u_pad_iovdd_b1 u_pad_iovss_b1
    u_pad_tx_data_0 u_pad_tx_data_1 u_pad_tx_data_2 u_pad_tx_data_3 u_pad_tx_data_4 u_pad_tx_data_5
    u_pad_tx_data_6 u_pad_tx_data_7 u_pad_tx_valid u_pad_tx_clk
}
set pads(IO_WEST) {
    u_pad_vss_l0 u_pad_vdd_l0 u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_frame_ready
    u_pad_vdd_l1 u_pad_vss_l1
}
set pads(IO_NORTH) {
    u_pad_iovss_t0 u_pad_iovdd_t0 u_pad_vss_t0 u_pad_vdd_t0 u_pad_clk u_pad_vdd_t1 u_pad_vss_t1
    u_pad_iovdd_t1 u_pad_iovss_t1
}
set pads(IO_EAST) {
    u_pad_vss_r0 u_pad_vdd_r0 u_pad_vdd_r1 u_pad_vss_r1 u_pad_rst_n u_pad_test_mode u_pad_scan_en
}

# Each side is cut into equal slots of whole microns, one pad centred in each.
# The bottom row keeps the two-lane part's 120 um pitch, to which the hybrid's
# bond fingers are matched, and is centred on the wider die with fillers at its
# ends.
set bottom_pitch 120
# The location given to place_pad is the pad's left or lower edge.
set corner 180.0
set pad_ring_start [expr {$seal_ring + $bond_pad + $corner}]
foreach row {IO_SOUTH IO_WEST IO_NORTH IO_EAST} {
    if {$row eq "IO_SOUTH" || $row eq "IO_NORTH"} {
        set length [expr {$die_width - 2 * $pad_ring_start}]
    } else {
        set length [expr {$die_height - 2 * $pad_ring_start}]
    }
    set count [llength $pads($row)]
    set pitch [expr {int($length / $count)}]
    if {$row eq "IO_SOUTH"} {
        set pitch $bottom_pitch
    }
    set first [expr {$pad_ring_start + int(($length - $pitch * $count) / 2) + ($pitch - 80) / 2}]
    set pad_pitch($row) $pitch
    set index 0
    foreach name $pads($row) {
        place_pad -row $row -location [expr {$first + $index * $pitch}] $name
        incr index
    }
}
puts "pads: bottom pitch $pad_pitch(IO_SOUTH) um, left $pad_pitch(IO_WEST), top $pad_pitch(IO_NORTH), right $pad_pitch(IO_EAST)"

# corners and fillers
# Every gap between pads is filled, because some supply pads break the kit's rules
# where they abut another pad.
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_SOUTH IO_WEST IO_NORTH IO_EAST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# bond pads outside the pad cells, over each pad's pad pin
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] u_pad_*

remove_io_rows
global_connect
