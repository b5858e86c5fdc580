# The constraints are read as sign-off reads them, and written back with every
# port and reference register resolved. Both corners are loaded, so that the
# lane's reference registers suit the slow and the fast corner alike.
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
source flow/$level/corners.tcl
read_db $::env(HANDOFF_DB)

# parasitics, which the lane's mean clock arrivals depend on
if {$level eq "vtx_lane"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $out/vtx_lane/vtx_lane_$corner.spef
    }
}

set ::clock_tree_built 1
read_sdc $out/work/${level}_$mode.tagged.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
write_sdc -no_timestamp -digits 6 $out/work/${level}_$mode.raw.sdc
