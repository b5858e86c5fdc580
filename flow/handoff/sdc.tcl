# The constraints are read as sign-off reads them, and written back with every
# port and reference register resolved.
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]

# The lane's port delays refer to the register nearest the mean clock arrival
# of every loaded corner. Sign-off loads one corner a session, so the lane's
# SDC is written once per corner, each in a session of its own corner alone.
if {$corner ne ""} {
    set role [lindex [split $corner _] 0]
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
    read_db $::env(HANDOFF_DB)
    read_spef $out/$level/${level}_$role.spef
    set name ${level}_${mode}_$role
} else {
    source flow/$level/corners.tcl
    read_db $::env(HANDOFF_DB)
    set name ${level}_$mode
}

set ::clock_tree_built 1
read_sdc $out/work/${level}_$mode.tagged.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
write_sdc -no_timestamp -digits 6 $out/work/$name.raw.sdc
