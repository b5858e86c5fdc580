source [file dirname [info script]]/../vtx_chip/corners.tcl
read_db $chip_build/final.odb
read_routed_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $chip_build/final_$corner.spef
}
source [file dirname [info script]]/place.tcl

# every net on a cell that the ECO added, with its extracted load and the worst
# slack through its driver in func
set nets [dict create]
foreach inst [$block getInsts] {
    if {![is_new $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set handle [open $reports/new_nets.txt w]
puts $handle [format "%-42s %5s %9s %9s %9s" net loads cap_ff setup_ns hold_ns]
foreach name [lsort [dict keys $nets]] {
    set net [dict get $nets $name]
    set sta_net [sta::find_net $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set cap [expr {([$sta_net wire_capacitance $slow max] + [$sta_net pin_capacitance $slow max]) * 1e15}]
    puts $handle [format "%-42s %5d %9.1f %9.3f %9.3f" $name [loads $net] $cap \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $handle
