source [file dirname [info script]]/corners.tcl
read_db $chip_build/eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
global_connect
check_placement -verbose

# Database, DEF and netlist are written before extraction, which drops the
# router's patches.
write_db $chip_build/final.odb
write_def $chip_build/final.def
write_verilog $chip_build/final.v
write_sdc -no_timestamp $chip_build/final.sdc

# extracted timing at both corners, with the capacitance times 1.12 and 0.88
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $chip_build/final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $chip_build/final_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $chip_build/final_fast.spef
foreach corner {slow fast} {
    read_spef -corner $corner $chip_build/final_$corner.spef
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/final_hold.rpt
foreach corner {slow fast} {
    puts "extracted, $corner corner setup:"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    puts "extracted, $corner corner hold:"
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
