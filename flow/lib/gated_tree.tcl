# clock trees below and beside the inferred clock gates

proc clock_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc inferred_gate {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match *u_icg [$inst getName]]}]
}

# buffers and sink pins below a clock net
proc clock_fanout {net} {
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[clock_buffer $inst]} {
            lassign [clock_fanout [[$inst getFirstOutput] getNet]] below_buffers below_sinks
            lappend buffers $inst {*}$below_buffers
            lappend sinks {*}$below_sinks
        } else {
            lappend sinks $iterm
        }
    }
    return [list $buffers $sinks]
}

# the net above a chain of buffers
proc clock_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The tree builder gives each gate's few flops an H-tree of its own, three
# buffers deep at most, so gated flops land up to 0.6 ns apart. Each inferred
# gate drives its flops through exactly one buffer instead. Flops spread over
# more than the span keep the tree builder's branch, since one buf_4 over a
# millimetre of wire broke the 150 ps clock slew (run C13).
proc rebuild_gated_leaves {master_name span} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set rebuilt 0
    set dropped 0
    set kept 0
    foreach gate [$block getInsts] {
        if {![inferred_gate $gate]} continue
        set gated_net [[$gate findITerm GCLK] getNet]
        lassign [clock_fanout $gated_net] buffers sinks
        if {![llength $sinks]} continue
        set xs {}
        set ys {}
        foreach sink $sinks {
            lassign [[$sink getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set extent [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) \
            / [$block getDbUnitsPerMicron]}]
        if {$extent > $span} {
            incr kept
            continue
        }
        foreach sink $sinks {
            $sink disconnect
        }
        foreach buffer $buffers {
            set net [[$buffer getFirstOutput] getNet]
            odb::dbInst_destroy $buffer
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr dropped
        }
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            lassign [[$sink getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set leaf [odb::dbInst_create $block $master "[$gate getName]_leaf"]
        set leaf_net [odb::dbNet_create $block "[$gate getName]_leaf_clk"]
        [$leaf findITerm A] connect $gated_net
        [$leaf findITerm X] connect $leaf_net
        foreach sink $sinks {
            $sink connect $leaf_net
        }
        $leaf setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
        $leaf setPlacementStatus PLACED
        incr rebuilt
    }
    puts "gated leaves: $rebuilt gates, each through one $master_name, $dropped tree buffers dropped, $kept spread gates kept"
}

# Leaf buffers drive at most eight clock pins nearby, which a buf_4 does within
# the slew limit at half a buf_8's internal power.
proc resize_leaf_buffers {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [clock_buffer [$iterm getInst]]} {
                set leaf 0
            }
        }
        if {$leaf} {
            $inst swapMaster $master
            incr resized
        }
    }
    puts "leaf clock buffers resized to $master_name: $resized"
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# register clock arrivals below a net: free ones, and those behind inferred gates
proc register_arrivals {net} {
    lassign [clock_fanout $net] buffers sinks
    set free {}
    set gated {}
    foreach sink $sinks {
        set inst [$sink getInst]
        if {[inferred_gate $inst]} {
            lassign [clock_fanout [[$inst findITerm GCLK] getNet]] below_buffers below_sinks
            foreach pin $below_sinks {
                if {[[$pin getInst] findITerm Q] ne "NULL"} {
                    lappend gated [get_property [get_pins [[$pin getInst] getName]/CLK] arrival_max_rise]
                }
            }
        } elseif {[$inst findITerm Q] ne "NULL" && [[$sink getMTerm] getName] eq "CLK"} {
            lappend free [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
    }
    return [list $free $gated]
}

# The gates hang on the macro tree, which the tree builder makes deeper than
# the register tree, so the gated flops arrive after the free ones. Buffers
# ahead of the register tree's root bring the free flops level with them.
proc balance_register_trees {master_name step tolerance} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    foreach net [$block getNets] {
        if {![string match *_regs [$net getName]]} continue
        set root [$net getFirstOutput]
        if {$root eq "NULL" || ![clock_buffer [$root getInst]]} continue
        set root [$root getInst]
        set upstream_driver [[[$root findITerm A] getNet] getFirstOutput]
        if {$upstream_driver ne "NULL" && [clock_buffer [$upstream_driver getInst]]} continue
        set source [clock_source [[$root findITerm A] getNet]]
        set added 0
        for {set round 0} {$round < 4} {incr round} {
            estimate_parasitics -placement
            lassign [register_arrivals $net] free {}
            lassign [register_arrivals $source] {} gated
            if {![llength $free] || ![llength $gated]} break
            set offset [expr {[median $gated] - [median $free]}]
            puts [format "%s: free %d, gated %d, gated median less free median %.3f ns" \
                [$net getName] [llength $free] [llength $gated] $offset]
            if {$offset < $tolerance || $offset > 2.0} break
            set count [expr {max(1, round($offset / $step))}]
            for {set index 0} {$index < $count} {incr index} {
                set input [$root findITerm A]
                set upstream [$input getNet]
                set delay [odb::dbInst_create $block $master "[$root getName]_delay_$added"]
                set delay_net [odb::dbNet_create $block "[$root getName]_delayed_$added"]
                [$delay findITerm A] connect $upstream
                [$delay findITerm X] connect $delay_net
                $input disconnect
                $input connect $delay_net
                $delay setLocation {*}[$root getLocation]
                $delay setPlacementStatus PLACED
                incr added
            }
        }
        puts "[$net getName]: $added delay buffers ahead of the root"
    }
}
