source [file dirname [info script]]/corners.tcl
read_db $chip_build/route.odb

# Extraction drops the router's patches from the database, so it runs in a
# session of its own and leaves only the SPEF behind. The kit's rules are
# nominal, and the slow and fast corners take their capacitance times 1.12 and
# 0.88, as sign-off does. Each adjustment scales the nominal values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $chip_build/route_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $chip_build/route_fast.spef
