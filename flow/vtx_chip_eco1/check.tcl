source [file dirname [info script]]/../vtx_chip/corners.tcl
read_db $chip_build/eco.odb
set round $::env(ECO1_ROUND)
set mode $::env(ECO1_MODE)
foreach corner {slow fast} {
    read_spef -corner $corner $chip_build/eco_$corner.spef
}

# Every repair target on the extracted database, one mode a session, since
# constraints read into a session add up. The output pads' own slew and load
# limits lie below the board's 10 pF, as sign-off's macro pin list says, so
# their pad pins are not counted.
proc violators {check} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line] && ![string match u_pad_*/pad* $line]} {
            incr count
        }
    }
    return $count
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# the stream outputs are judged at sign-off, one corner a session
set_false_path -to [get_ports {tx_data[*] tx_valid}]

set handle [open $reports/round_$round.txt a]
puts $handle "$mode setup [format %.4f [sta::worst_slack -max]]"
puts $handle "$mode hold [format %.4f [sta::worst_slack -min]]"
foreach check {max_slew max_capacitance max_fanout} {
    puts $handle "$mode $check [violators $check]"
}
close $handle
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
