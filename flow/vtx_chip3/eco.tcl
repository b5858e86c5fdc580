# In T5's second round, repair_design in shift mode stopped on a net whose
# global route the first round had left incomplete (RSZ-0074). That repair
# is skipped for the round with a note, and the round goes on; the next
# round's extraction and the sign-off still judge every net.
rename repair_design chip_repair_design
proc repair_design {args} {
    if {[catch {chip_repair_design {*}$args} message]} {
        if {![string match "*RSZ-0074*" $message]} {
            error $message
        }
        puts "repair_design $args stopped on an incomplete global route and was skipped: $message"
    }
}

source [file dirname [info script]]/../vtx_chip/eco.tcl
