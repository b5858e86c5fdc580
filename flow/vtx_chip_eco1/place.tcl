set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# query helpers
proc find_inst {pattern} {
    if {![info exists ::inst_names]} {
        set ::inst_names [dict create]
        foreach inst [$::block getInsts] {
            dict set ::inst_names [string map {\\ ""} [$inst getName]] $inst
        }
    }
    set found [dict values [dict filter $::inst_names key $pattern]]
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net's root through buffers, so that nets of one reset, scan enable or
# clock tree can be told apart from others.
proc root_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# The net of a buffer tree below (and including) a net, with a load nearest to
# a point: every net of the tree carries the same function.
proc nearest_copy {net x y} {
    set best $net
    set best_distance 1e30
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            lassign [center $inst] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $current
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $best
}

# A net of the same tree as a given one, with room for more loads under the
# fanout limit of 8, whose loads lie nearest to a point.
proc net_with_room {like x y added} {
    set root [root_net $like]
    set best ""
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        lassign [center $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance > 200 * $::dbu || $distance >= $best_distance} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[loads $net] + $added > 8} continue
            if {[root_net $net] ne $root} continue
            if {[$net getFirstOutput] eq "NULL"} continue
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net of [$root getName]'s tree with room for $added loads within 200 um"
    }
    return $best
}

# Fillers by row, for placing a new cell in free sites. A cell goes into the
# run of abutting fillers nearest to its target, and only the fillers under it
# are taken out. Leftover sites are filled again at once.
proc collect_fillers {} {
    set ::fillers [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::filler_masters} continue
        set box [$inst getBBox]
        dict lappend ::fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    foreach y [dict keys $::fillers] {
        dict set ::fillers $y [lsort -integer -index 0 [dict get $::fillers $y]]
    }
}

proc filler_runs {y} {
    set runs {}
    set start ""
    foreach entry [dict get $::fillers $y] {
        lassign $entry x0 x1 inst
        if {$start ne "" && $x0 == $end} {
            set end $x1
            lappend members $entry
            continue
        }
        if {$start ne ""} {
            lappend runs [list $start $end $members]
        }
        set start $x0
        set end $x1
        set members [list $entry]
    }
    if {$start ne ""} {
        lappend runs [list $start $end $members]
    }
    return $runs
}

proc add_filler {x y sites orient} {
    foreach master $::filler_masters {
        regexp {_(\d+)$} $master -> size
        while {$sites >= $size} {
            incr ::filler_count
            set name eco1_fill_$::filler_count
            while {[$::block findInst $name] ne "NULL"} {
                incr ::filler_count
                set name eco1_fill_$::filler_count
            }
            set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend ::fillers_added $name
            dict lappend ::fillers $y [list $x [expr {$x + $size * $::site_width}] $inst]
            set x [expr {$x + $size * $::site_width}]
            set sites [expr {$sites - $size}]
        }
    }
}

set filler_count 0
set fillers_added {}
set fillers_removed {}

proc place_in_fillers {inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    set best_cost 1e30
    set rows {}
    foreach row [$::block getRows] {
        lassign [$row getOrigin] row_x row_y
        lappend rows [list [expr {abs($row_y + $height / 2 - $y)}] $row]
    }
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy row
        lassign [$row getOrigin] row_x row_y
        if {$dy > $best_cost} break
        if {![dict exists $::fillers $row_y]} continue
        foreach run [filler_runs $row_y] {
            lassign $run start end members
            if {$end - $start < $width} continue
            set left [expr {$x - $width / 2}]
            set left [expr {max($start, min($end - $width, $left))}]
            set left [expr {$row_x + (($left - $row_x) / $::site_width) * $::site_width}]
            if {$left < $start} {
                incr left $::site_width
            }
            if {$left + $width > $end} continue
            # each filler left over beside the cell costs as much as 20 um
            set leftover [expr {($left > $start) + ($left + $width < $end)}]
            set cost [expr {abs($left + $width / 2 - $x) + $dy + $leftover * 20 * $::dbu}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $row $left $members]
            }
        }
    }
    if {$best eq ""} {
        error "no free sites for [$inst getName]"
    }
    lassign $best row left members
    lassign [$row getOrigin] row_x row_y
    set right [expr {$left + $width}]
    set cut_start ""
    set kept {}
    foreach entry [dict get $::fillers $row_y] {
        lassign $entry x0 x1 filler
        if {$x1 <= $left || $x0 >= $right} {
            lappend kept $entry
            continue
        }
        if {$cut_start eq ""} {
            set cut_start $x0
        }
        set cut_end $x1
        lappend ::fillers_removed [$filler getName]
        odb::dbInst_destroy $filler
    }
    dict set ::fillers $row_y $kept
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    add_filler $cut_start $row_y [expr {($left - $cut_start) / $::site_width}] [$row getOrient]
    add_filler $right $row_y [expr {($cut_end - $right) / $::site_width}] [$row getOrient]
    dict set ::fillers $row_y [lsort -integer -index 0 [dict get $::fillers $row_y]]
}

# marks the cells that the ECO adds, so that later rounds leave the base's alone
proc mark_new {inst} {
    odb::dbBoolProperty_create $inst eco1_new 1
}

proc is_new {inst} {
    return [expr {[odb::dbBoolProperty_find $inst eco1_new] ne "NULL"}]
}

# fitted wire values of the chip's route stage
proc fitted_layer_rc {} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        foreach {layer capacitance} {Metal2 1.69E-04 Metal3 1.54E-04 Metal4 1.41E-04 Metal5 1.56E-04} {
            set_layer_rc -corner $corner -layer $layer -resistance 4.4E-04 -capacitance [expr {$capacitance * $scale}]
        }
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -corner $corner -via $via -resistance 2.0E-02
        }
    }
}

set new_cells {}

proc new_cell {master name} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    mark_new $inst
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# Antennas: a rerouted net whose gate pin breaks a ratio gets a diode beside
# that pin in free sites, and is routed again, up to three times.
proc antenna_pins {report} {
    set pins {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst pin]} continue
        if {[string match *VIOLATED* $line]} {
            dict set pins "$inst/$pin" [list $net $inst]
        }
    }
    close $handle
    return [dict values $pins]
}

set diode_count 0
proc route_antennas {stage} {
    set report $::reports/${stage}_antennas.rpt
    set violations [check_antennas -report_file $report]
    for {set pass 1} {$pass <= 3 && $violations > 0} {incr pass} {
        global_route -start_incremental
        set nets [dict create]
        foreach entry [antenna_pins $report] {
            lassign $entry net_name inst_name
            set net [$::block findNet $net_name]
            set inst [$::block findInst $inst_name]
            incr ::diode_count
            set diode [new_cell sg13g2_antennanp eco1_diode_$::diode_count]
            connect $diode A $net
            place_in_fillers $diode {*}[center $inst]
            dict set nets $net_name $net
            puts "$stage: diode beside $inst_name on $net_name"
        }
        global_connect
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $::reports/${stage}_antenna_${pass}_drc.rpt -verbose 1
        set violations [check_antennas -report_file $report]
    }
    if {$violations > 0} {
        error "$stage: antenna violations remain after three passes, see $report"
    }
}
