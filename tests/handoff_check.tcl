# One level, mode and corner of the hand-off views, read back by OpenSTA and
# timed as at sign-off. Run by tests/handoff_check.py.
foreach library [split $::env(CHECK_LIBERTY) ","] {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# constraints before parasitics, so that the board load is timed with them
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_parasitic_annotation -report_unannotated

set sources {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend sources [get_full_name $pin]
    }
}
puts "clock sources: [join $sources { }]"
puts "check_setup:"
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
puts "unconstrained paths:"
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
puts "worst setup [format %.6f [worst_slack -max]]"
puts "worst hold [format %.6f [worst_slack -min]]"
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
