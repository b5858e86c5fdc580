# Stitch the scan flops into chains that sweep bands of rows, alternating
# direction. A caller may set scan_heads (one net for each chain), scan_enable (a
# net) and scan_band (the band height in um), which are the scan_in and scan_en
# ports and one row otherwise. A chain ends on scan_out[i] where that port
# exists, and is otherwise left in scan_tails for the caller.

set block [ord::get_db_block]
set port_nets {}
foreach bterm [$block getBTerms] {
    dict set port_nets [string map {\\ ""} [$bterm getName]] [$bterm getNet]
}
if {![info exists scan_heads]} {
    set scan_heads {}
    for {set chain 0} {[dict exists $port_nets "scan_in\[$chain\]"]} {incr chain} {
        lappend scan_heads [dict get $port_nets "scan_in\[$chain\]"]
    }
}
if {![info exists scan_enable]} {
    set scan_enable [dict get $port_nets scan_en]
}
set chains [llength $scan_heads]

# flops by band, and hardened blocks with chains of their own
set band 1
if {[info exists scan_band]} {
    set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
}
set flops {}
set blocks {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list [expr {$y / $band}] $x $inst]
    } elseif {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
        lappend blocks $inst
    }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

# serpentine order
set ordered {}
set row {}
set row_y ""
set reverse 0
foreach flop [concat $flops [list {end end end}]] {
    if {[lindex $flop 0] ne $row_y && [llength $row]} {
        if {$reverse} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set row {}
        set reverse [expr {!$reverse}]
    }
    set row_y [lindex $flop 0]
    lappend row [lindex $flop 2]
}

# Flops on a falling edge lead the first chain, so that no chain passes from a
# rising-edge flop to a falling-edge one, which would skip a shift cycle.
set falling {}
foreach cell [all_registers -fall_clock [all_clocks] -cells] {
    dict set falling [sta::sta_to_db_inst $cell] 1
}
set leading {}
set trailing {}
foreach inst $ordered {
    if {[dict exists $falling $inst]} {
        lappend leading $inst
    } else {
        lappend trailing $inst
    }
}
set ordered [concat $leading $trailing]

# Without blocks the last chains take the odd flops. A block's chains are cut
# that way, so with blocks the first chains take them.
set total [llength $ordered]
set round [expr {[llength $blocks] ? $chains - 1 : 0}]
set members {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {($chain * $total + $round) / $chains}]
    set last [expr {(($chain + 1) * $total + $round) / $chains - 1}]
    set chain_flops [lrange $ordered $first $last]

    # a block joins after the rising-edge flop nearest its scan_in pin
    set elements {}
    foreach inst $chain_flops {
        lappend elements [list flop $inst]
    }
    foreach inst $blocks {
        lassign [[$inst findITerm "scan_in\[$chain\]"] getAvgXY] found pin_x pin_y
        set best -1
        set best_distance ""
        for {set index 0} {$index < [llength $elements]} {incr index} {
            lassign [lindex $elements $index] kind flop
            if {$kind ne "flop" || [dict exists $falling $flop]} continue
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set elements [linsert $elements [expr {$best + 1}] [list block $inst]]
    }

    # A chain must not end on a synchronizer's first stage, whose output would
    # then fan out to the test output.
    for {set index [expr {[llength $elements] - 1}]} {$index > 0} {incr index -1} {
        lassign [lindex $elements $index] kind inst
        if {$kind ne "flop" || ![string match *stage1* [$inst getName]]} break
    }
    if {$index != [llength $elements] - 1} {
        set moved [lindex $elements $index]
        set elements [lreplace $elements $index $index]
        lappend elements $moved
    }
    lappend members $elements
}

# stitching
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set scan_tails {}
set scan_tail_insts {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set from [lindex $scan_heads $chain]
    set flop_count 0
    set block_count 0
    foreach element [lindex $members $chain] {
        lassign $element kind inst
        if {$kind eq "flop"} {
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $from
            set output [$inst findITerm Q]
            incr flop_count
        } else {
            set input [$inst findITerm "scan_in\[$chain\]"]
            $input disconnect
            $input connect $from
            set output [$inst findITerm "scan_out\[$chain\]"]
            incr block_count
        }
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_net_${chain}_[expr {$flop_count + $block_count}]"]
        }
        set from [$output getNet]
        set tail $inst
    }

    if {[dict exists $port_nets "scan_out\[$chain\]"]} {
        # the output was tied low in the RTL
        set port_net [dict get $port_nets "scan_out\[$chain\]"]
        foreach iterm [$port_net getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                odb::dbInst_destroy $driver
            }
        }
        set output [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        [$output findITerm A] connect $from
        [$output findITerm X] connect $port_net
        $output setLocation {*}[$tail getLocation]
        $output setPlacementStatus PLACED
    } else {
        lappend scan_tails $from
        lappend scan_tail_insts $tail
    }
    if {$block_count} {
        puts "scan chain $chain: $flop_count flops and $block_count block segments"
    } else {
        puts "scan chain $chain: $flop_count flops"
    }
}

# Clock gates that synthesis inferred have their test input tied low. It takes
# the scan enable, so that every gated flop shifts with the chain.
set test_enabled 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    set tied 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
                set tied 1
            }
        }
    }
    if {!$tied} continue
    $sce disconnect
    $sce connect $scan_enable
    incr test_enabled

    # a tie cell left without loads goes too
    if {[llength [$net getITerms]] == 1} {
        set tie [[$net getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "clock gates test-enabled from the scan enable: $test_enabled"
