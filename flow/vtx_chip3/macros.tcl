set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by master and instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Origins go on the site grid in x and on the manufacturing grid in y.
proc put_macro {inst x y} {
    set x [expr {$::core_left + floor(($x - $::core_left) / 0.48 + 1e-6) * 0.48}]
    set y [expr {round($y / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

set win0 [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *u_win0*]
set win1 [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist *u_win1*]
set trk [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *u_trk*]
set banks {}
foreach index {0 1 2 3} {
    lappend banks [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_bank${index}*]
}
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vtx_lane"} {
        lappend lanes $inst
    }
}

# Every SRAM keeps R0, so its pin row on the bottom edge faces the band of logic below it.

# strip A: station windows and track buffer along the top edge
# u_win0 and u_trk are flush with the core corners, u_win1 halves the space between them.
lassign [macro_size $win0] win_width win_height
lassign [macro_size $trk] trk_width trk_height
put_macro $win0 $core_left [expr {$core_top - $win_height}]
put_macro $trk [expr {$core_right - $trk_width}] [expr {$core_top - $trk_height}]
set gap_a [expr {($core_right - $core_left - 2 * $win_width - $trk_width) / 2}]
put_macro $win1 [expr {$core_left + $win_width + $gap_a}] [expr {$core_top - $win_height}]

# band 1: lanes above the IO row, flush with the right edge
# The third lane goes left of lane 0, as the free column feeds lanes 0 and 1 first.
set io_row [expr {24 * $row_height}]
set channel 40.0
set lane_width 590.0
set lane_height 290.0
if {[llength $lanes] > 0} {
    lassign [macro_size [lindex $lanes 0]] lane_width lane_height
}
# Names may carry escaped brackets, as in u_core.g_lane\[0\].u_lane.
set lane_order {}
foreach index {2 0 1} {
    foreach inst $lanes {
        if {[regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> found] && $found == $index} {
            lappend lane_order $inst
        }
    }
}
if {[llength $lane_order] != [llength $lanes]} {
    error "lanes found: [llength $lanes], of them named g_lane\[0..2\]: [llength $lane_order]"
}
set x [expr {$core_right - [llength $lanes] * $lane_width - ([llength $lanes] - 1) * $channel}]
foreach inst $lane_order {
    put_macro $inst $x [expr {$core_bottom + $io_row}]
    set x [expr {$x + $lane_width + $channel}]
}

# strip B: histogram banks from the left edge over the bank pipelines, leaving the free column
# The third lane takes the part of band 1 that holds the bank pipelines of the two-lane
# chip, so they move into a band of 70 rows under the banks, which also carries the third
# lane's pair bus to the free column. At 19 rows that band overflowed at global routing (run
# T1), and at 45 rows bank 2's pipeline spread over its bank and missed setup by 2.4 ns (T2).
set bank_pipelines [expr {70 * $row_height}]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set strip_b [expr {$core_bottom + ceil(($io_row + $lane_height + $bank_pipelines) / $row_height) * $row_height}]
set x $core_left
foreach inst $banks {
    put_macro $inst $x $strip_b
    set x [expr {$x + $bank_width + $channel}]
}
set band_2 [expr {$core_top - $win_height - $strip_b - $bank_height}]
set free_column [expr {$core_right - $x + $channel}]
puts [format "macros: strip B at %.2f um, band 2 %.2f um high, free column %.2f um wide" \
    [expr {$strip_b - $core_bottom}] $band_2 $free_column]
if {$band_2 < 150.0} {
    error "band 2 is only $band_2 um high"
}

# rows clear of the macros, none left narrower than 14 um
cut_rows -halo_width_x 5 -halo_width_y 5 -row_min_width 14

# keep-outs in front of the pin rows, under each SRAM and over each lane
# Each 10 um strip leaves Metal2 and Metal3 free for the pin escapes, while the read
# capture flops still sit within 20 um of their pins.
set pin_keepout 10.0
foreach inst [concat $win0 $win1 $trk $banks] {
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu - 5.0}]
    set right [expr {double([$box xMax]) / $dbu + 5.0}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    create_blockage -region [list $left [expr {$bottom - $pin_keepout}] $right $bottom]
}
foreach inst $lanes {
    set box [$inst getBBox]
    set top [expr {double([$box yMax]) / $dbu}]
    create_blockage -region [list [expr {double([$box xMin]) / $dbu - 5.0}] $top \
        [expr {double([$box xMax]) / $dbu + 5.0}] [expr {$top + $pin_keepout}]]
}

# channels between the banks carry the clusters up to the formers and the BIST branch,
# so they are kept thin in cells
foreach inst [lrange $banks 0 end-1] {
    set box [$inst getBBox]
    set left [expr {double([$box xMax]) / $dbu}]
    create_blockage -region [list $left [expr {double([$box yMin]) / $dbu}] [expr {$left + $channel}] \
        [expr {double([$box yMax]) / $dbu}]] -max_density 30
}
