source [file dirname [info script]]/corners.tcl
# the routed database to extract: route (default) or eco, for a further ECO round
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
read_db $chip_build/$from.odb

# Extraction drops the router's patches from the database, so it runs in a
# session of its own and leaves only the SPEF behind. The kit's rules are
# nominal, and the slow and fast corners take their capacitance times 1.12 and
# 0.88, as sign-off does. Each adjustment scales the nominal values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $chip_build/${from}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $chip_build/${from}_fast.spef

# worst extracted setup (slow) and hold (fast) of the functional constraints,
# which decide whether another ECO round follows
read_routed_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $chip_build/${from}_$corner.spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set handle [open $reports/${from}_slack.txt w]
puts $handle "setup [format %.4f $setup]"
puts $handle "hold [format %.4f $hold]"
close $handle
puts "extracted $from: setup [format %.4f $setup] ns, hold [format %.4f $hold] ns"

# worst setup path, for reading the cause of a miss
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
