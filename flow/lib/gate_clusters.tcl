# Each inferred clock gate is split into copies that drive at most eight nearby
# flops, so that a gate stands where a leaf buffer would and every gated flop
# sits one gate below the tree. Groups are halved across their longer side
# until they fit. Gates written in the RTL are left as they are.

proc gate_cluster_split {flops limit} {
    if {[llength $flops] <= $limit} {
        return [list $flops]
    }
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach flop $flops {
        lappend keyed [list [lindex [$flop getLocation] $axis] $flop]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low {}
    set high {}
    foreach item [lrange $keyed 0 [expr {$half - 1}]] { lappend low [lindex $item 1] }
    foreach item [lrange $keyed $half end] { lappend high [lindex $item 1] }
    return [concat [gate_cluster_split $low $limit] [gate_cluster_split $high $limit]]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master && ![string match *u_icg [$inst getName]]} {
        lappend gates $inst
    }
}
set gate_copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] ne $gate && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops [$iterm getInst]
        }
    }
    set clusters [gate_cluster_split $flops 8]
    set copy 0
    foreach cluster $clusters {
        set sum_x 0
        set sum_y 0
        foreach flop $cluster {
            lassign [$flop getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        if {$copy == 0} {
            $gate setLocation $x $y
            incr copy
            continue
        }
        set name "[$gate getName]_copy$copy"
        set clone [odb::dbInst_create $block $gate_master $name]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        [$clone findITerm GCLK] connect $net
        foreach flop $cluster {
            set clock_pin [$flop findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr copy
        incr gate_copies
    }
}
puts "clock gates split: [llength $gates] inferred gates, $gate_copies copies added"
